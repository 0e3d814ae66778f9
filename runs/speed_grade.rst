The 1.3 GHz speed grade
=======================

Release 1.5 signs one layout off at two grades: 1.1534 GHz (867 ps, the block's configuration)
and 1.3 GHz (769 ps, ``signoff/terceira_enc_1300.toml``). Synthesis, placement, repair, the
routed repair and the SLVT to LVT swap all close at 769 ps, and the 867 ps grade passes on the same
layout. Power figures rest on the typical-only SRAM views and the stated macro power (13.4 mW at
867 ps, 15.11 mW at 769 ps), so every power figure here is an estimate.

Baseline at 769 ps
------------------

Release 1.4's RTL was synthesized with release 1.4's settings and the period at 769 ps, then
placed and repaired at 769 ps with SLVT free up to the 35% share (``make synth place``, then
``make place-classes`` and ``make cts-classes``, which count the setup ends under a margin by the
specification's classes of path). The timing at placement uses ideal clocks and wires estimated
from the placement. After the tree the clocks are propagated.

.. list-table:: Worst setup slack by class at SS, release 1.4's RTL at 769 ps
   :header-rows: 1

   * - Class
     - Placement, ends under 40 ps
     - Placement, worst
     - After the tree, ends under 40 ps
     - After the tree, worst
   * - Combined scale times value into R1 and R2
     - 71
     - +23.1 ps
     - 87
     - +24.0 ps
   * - R5 into word assembly and the FIFO entries
     - 0
     - above +40 ps
     - 18
     - +25.9 ps
   * - M2 products into the M3 adder tree
     - 21
     - +22.0 ps
     - 36
     - +24.0 ps
   * - Attention layer sums
     - 21
     - +24.6 ps
     - 26
     - +24.3 ps
   * - Activation register into M1
     - 1
     - +36.3 ps
     - 32
     - +23.8 ps
   * - Parameter store into attention, partial sums into requantization
     - 8
     - +30.2 ps
     - 20
     - +24.0 ps
   * - ``wr_ready`` into the FIFO level
     - 0
     - above +40 ps
     - 1
     - +18.4 ps
   * - Other register pairs (weights into M1 among them)
     - 36
     - +24.4 ps
     - 61
     - +22.7 ps

Every class closes at placement by sizing and SLVT, with at least 22 ps to spare, so no class
gets a new register. The worst path at placement overall is +22.0 ps (M2 products into M3), and
after the tree +18.4 ps at ``wr_ready``. The specification's table of failing classes came from
release 1.4's layout, which synthesis and repair had closed for 867 ps and whose swap had moved
3,075 cells with 40 ps of slack back to LVT.

The same netlist, routed and repaired at 769 ps and swapped to LVT at a 40 ps margin, passed
sign-off's timing at 769 ps (``--only timing``): setup +31.4 ps at SS, hold +8.3 ps at FF, 36 of
36 slack items. The project's own checks at 769 ps gave the write port's input (``wr_ready``)
+42.9 ps and the stall's reach +77.3 ps, against the -50 ps and -27 ps that the specification
estimated from release 1.4's layout.

.. list-table:: Synthesis and power of the baseline
   :header-rows: 1

   * - Figure
     - Baseline at 769 ps
     - Release 1.4
   * - Synthesized cells
     - 38,703
     - 38,912
   * - Synthesized cell area (cap 6,611.8 um2)
     - 6,259.0 um2
     - 6,274.8 um2
   * - Utilization of the netlist
     - 52.59%
     - 52.65%
   * - SLVT share after the tree
     - 14.3%
     - not recorded
   * - Power after the tree, workload, 769 ps
     - 44.19 mW (goal 45.45)
     - not measured
   * - Power after the tree, workload, 867 ps
     - 39.76 mW (goal 40.9)
     - not measured
   * - Sign-off power routed, workload, 769 ps
     - 43.73 mW
     - 44.47 mW, estimated by scaling
   * - Sign-off power routed, workload, 867 ps
     - 39.33 mW
     - 39.64 mW
   * - SLVT share routed, after the swap
     - 8.3%
     - 2.7%

The area cap is release 1.4's synthesized area plus the 337 um2 that the floorplan band of 53%
plus or minus one point leaves. Synthesis at 769 ps used 15.8 um2 less than at 867 ps. Power after
the tree comes from ``make cts-power`` with the activity of sign-off's gate-level run of the
tree-built DEF at each grade (``signoff run CONFIG --only power`` with ``final`` on that DEF), and
the routed figures from sign-off's ``power`` check.

The output FIFO and the stall
-----------------------------

No class needed a register, so the only RTL change of release 1.5 is the one that the
specification asks for at the write port and the stall (section Stall), with the stall terms
taken out of the registers behind the unit clock gates. It is not a fix of a failing class: on
the baseline the write port's input had +42.9 ps and the stall's reach +77.3 ps at 769 ps. The
change gives the stall room at the far regions and takes the port's pop off the almost-full flag.

- The FIFO's level, read pointer and a new occupied flag have their next values for a pop and for
  none formed from registers and the push, and ``wr_ready`` selects between them. The pop stays on
  the raw ``wr_ready``.
- The almost-full flag is registered from the level and the push, without the pop, and it and the
  ready register are copied once for each of nine regions. Each region's stall is one gate from
  its pair and enters its enables last. The placement stands the nine ready copies in a column
  10 um west of the ``wr_ready`` pin (``flow/ready_copies.tcl``), and the floorplan check holds
  each within 100 um of the pin.
- The registers behind the activation, array, partial-sum, requantization, pool-sum and
  stored-flag gates no longer hold on the stall, since the gate's enable closes on it. The stall
  then reaches 476 ends at synthesis against 908, and synthesis infers 618 clock gates against
  660, since the enables that only repeated the stall are gone. Branch coverage rose from 97.34%
  to 98.67%.

.. list-table:: The change at 769 ps against the baseline
   :header-rows: 1

   * - Figure
     - Baseline
     - Release 1.5 RTL
   * - Registers, synthesized cells
     - 10,232, 38,703
     - 10,249, 39,037
   * - Synthesized cell area (cap 6,611.8 um2)
     - 6,259.0 um2
     - 6,280.6 um2 (+21.6)
   * - Worst class at placement, after the tree
     - +22.0 ps, +18.4 ps
     - +23.8 ps, +16.0 ps
   * - Write port input setup at SS, routed (``make check-ports``)
     - +42.9 ps
     - +38.0 ps
   * - Stall reach at SS, routed (``make check-stall``)
     - +77.3 ps from one register
     - +79.0 ps, worst of 18 copies
   * - Power after the tree, workload, 769 ps
     - 44.19 mW
     - 43.93 mW
   * - Power after the tree, workload, 867 ps
     - 39.76 mW
     - 39.52 mW

The change costs 17 registers and 21.6 um2 and saves 0.26 mW after the tree at 769 ps (0.24 mW at
867 ps). At 769 ps the clock power falls by 0.27 mW and the sequential power by 0.13 mW with the 42
clock gates and the stall loads that left, and the combinational power rises by 0.14 mW and the
leakage by 0.02 mW. These figures after the tree come from a development layout that stood the
``wr_ready`` input buffer beside its pin, which the release does not (see below). The write port's
input did not gain, since synthesis rebuilds the select into three to five gates from
``wr_ready`` to the level, read pointer and occupied flag instead of keeping one multiplexer. Its
budget still holds at both grades.

Closing at 769 ps
-----------------

The layout flow closes at 769 ps with release 1.4's settings and three changes to its scripts:

- The layout mode gives ``scan_en`` the whole core cycle. Sign-off times ``scan_en`` only in
  shift, with 4 ns of the tester's 10 ns, and the stream's budget of 350 ps that the layout mode
  gave it before left 64 ps of misses on its tree after the clock tree at 769 ps. Repair spent
  itself there, and the register classes missed by up to 25 ps after the tree in that run. With
  the whole cycle every class met after the tree (+18.4 ps).
- The routed repair keeps setup at its 25 ps margin while it repairs hold. Without the margin a
  hold buffer on one end of the attention's layer-2 sums took its setup slack from +25.9 ps to
  +5.9 ps.
- The Vt swap's test for a broken batch allows a hold below zero to stay where it was, within
  0.05 ps. The flow's sessions time several corners at once and read that same layer-2 end at
  -1.6 to -1.8 ps of hold at FF, where sign-off reads the design's worst hold at FF at +9.0 ps and
  a single-corner timer reads that end at +16.0 ps. The repair's setup margin keeps it from
  padding the end, and one run's swap was refused when re-timing moved the figure by a few
  thousandths of a ps.

The views check held the four models to flat timing within 2 ps, and at ``wr_ready``'s hold the
models came out 3.9 ps (SS) and 2.1 ps (FF) tighter. The models' writer times the inputs of one
gate that carry the same signal as switching together, and release 1.5's select gates take
``wr_ready`` on several inputs. Each model session now writes a reference with that off as well,
and the check holds the model to its reference (record Views check).

Failed on the way, and not kept
-------------------------------

- Standing the ``wr_ready`` input buffer beside its pin, on the guess that its 27 um port net made
  the model's hold tighter, made the gap 4.8 ps instead of 3.9 ps. It was taken back.
- The first routed run of the new RTL without the repair's setup margin ended at +5.9 ps of setup
  in the flow's report (sign-off read +28.5 ps on the run after the margin went in).
- No register was added for timing, so no class was moved or split, and the power budget of the
  1.3 GHz goal went only to the stall copies and the closure.

Release run
-----------

The release run (``make signoff`` on a clean checkout of 7bd6058, record Whole sign-off, release
1.5 run) built the same layout as the development runs of the change, and both whole sign-offs
ended with SIGNOFF PASS.

.. list-table:: Release 1.5 at both grades, SS for setup and power, FF for hold
   :header-rows: 1

   * - Figure
     - 1.3 GHz (769 ps)
     - 1.1534 GHz (867 ps)
     - Goal or limit
   * - Setup, ``func``
     - +28.5 ps
     - +126.5 ps
     - at least 0
   * - Hold, ``func`` and ``shift``
     - +9.0 ps
     - +9.0 ps
     - at least 0
   * - Power on the workload
     - 43.35 mW
     - 38.98 mW
     - 45.45 and 40.9 mW
   * - Power at the sensor's pace
     - not measured in this run (33.94 mW, section Power at the sensor's pace at 1.3 GHz)
     - 31.92 mW
     - 35.65 mW
   * - Leakage
     - 1.70 mW
     - 1.70 mW
     -
   * - Static drop, VDD and VSS
     - 1.00%, 0.91%
     - 0.90%, 0.82%
     - 2.5%
   * - ``wr_ready`` setup, stall reach
     - +38.0 ps, +79.0 ps
     - +136.0 ps, +177.0 ps
     - at least 0

The 1.3 GHz goal had 0.98 mW of room over the plan's estimate of release 1.4's netlist at 769 ps
(44.47 mW). Measured, that netlist synthesized and routed at 769 ps drew 43.73 mW (baseline), and
the release draws 43.35 mW, 2.10 mW under the goal, after the change saved 0.26 mW after the tree.
The release layout has 418 hold buffers against release 1.4's 596. SLVT ends at 7.9% of the cells after the swap, against 2.7% in release 1.4,
and leakage at 1.70 mW against 1.78. At 867 ps the same layout draws 38.98 mW against release
1.4's 39.64.


Power at the sensor's pace at 1.3 GHz
-------------------------------------

The paced bench offered one pixel every 110 ``clk`` cycles whatever the period, so at 769 ps it
would have offered pixels 13% faster than the sensor delivers them, and the paced power was
measured at 867 ps only. The sensor's pixel time is fixed at 95.367 ns (128 beams by 4,096 steps
at 20 revolutions a second). The bench now rounds it to whole cycles of the period that sign-off
passes to it, which gives 110 cycles at 867 ps and 124 at 769 ps. The vectors hold no pace, so
``tests/paced`` serves both grades. The 1.3 GHz grade has a paced configuration of its own,
``signoff/terceira_enc_paced_1300.toml``, with the grade's locked limits, a paced design file that
``make`` writes from ``design_1300.json`` as it writes the 867 ps one from ``design.json``, and the
goal of 35.65 mW. ``make paced-power`` measures both grades, or one with ``PACED_PERIODS``, and
its output folders carry the grade (``paced-769``, ``paced-idle-enabled-769``) and, with
``PACED_TAG``, an outline (``paced-square-769``). ``PACED_FINAL`` and ``PACED_NETLIST`` name the
layout.

The runs measured copies of release 1.5's routed block and synthesized netlist, taken from the
release build, with ``make paced-power-769`` and then ``make paced-power PACED_PERIODS=867``, each
with ``PACED_FINAL`` and ``PACED_NETLIST`` on those copies and its three runs side by side:

.. code-block:: text

   paced-power: 769 ps: paced: PASS power 4 of 4 items passed, 984 s, goal power_mw: pass 33.942 (at most 35.65) (build/signoff/paced-769)
   paced-power: 769 ps: idle_enabled: PASS power 4 of 4 items passed, 409 s, measured 19.801 mW, no goal (build/signoff/paced-idle-enabled-769)
   paced-power: 769 ps: idle_disabled: PASS power 4 of 4 items passed, 409 s, measured 19.801 mW, no goal (build/signoff/paced-idle-disabled-769)
   paced-power: 867 ps: paced: PASS power 4 of 4 items passed, 963 s, goal power_mw: pass 31.915 (at most 35.65) (build/signoff/paced-867)
   paced-power: 867 ps: idle_enabled: PASS power 4 of 4 items passed, 431 s, measured 17.801 mW, no goal (build/signoff/paced-idle-enabled-867)
   paced-power: 867 ps: idle_disabled: PASS power 4 of 4 items passed, 441 s, measured 17.801 mW, no goal (build/signoff/paced-idle-disabled-867)

The gate-level paced run at 769 ps checked all 16,384 words of its revolution against the model:

.. code-block:: text

        0.000 ns  sensor's pace: a pixel every 95.367 ns, 124 clk cycles
    10235.775 ns  stream starts at clk cycle 13312, one pixel every 124 cycles; budget 299504 cycles
   205431.045 ns  largest lag behind the pace: 259 cycles, at pixel 446 (step 3, beam 62)
   205431.045 ns  s_axis_tready low at most 382 cycles, after pixel 445 (step 3, beam 61), bound 389; 77 waits past the take
   224049.304 ns  all 16384 words checked, the first at cycle 61847 and the last at cycle 291352

.. list-table:: Release 1.5's layout at the sensor's pace, SS
   :header-rows: 1

   * - Figure
     - 1.3 GHz (769 ps)
     - 1.1534 GHz (867 ps)
     - Goal
   * - Paced run
     - 33.94 mW
     - 31.92 mW
     - 35.65 mW at either grade
   * - Macros
     - 24.63 mW
     - 22.92 mW
     -
   * - Clock network
     - 3.29 mW
     - 3.08 mW
     -
   * - Sequential, combinational
     - 3.79 mW, 2.23 mW
     - 3.69 mW, 2.22 mW
     -
   * - Leakage
     - 1.74 mW
     - 1.73 mW
     -
   * - Window counted
     - 46.76 to 205.43 us
     - 46.99 to 205.68 us
     -
   * - Enabled without a stream, and disabled
     - 19.80 mW
     - 17.80 mW
     - none

The paced run draws 2.03 mW more at 1.3 GHz, 1.71 mW of it the SRAMs' stated fixed power scaled by
867/769 and 0.21 mW the clock network, which toggles 13% more often over the same window. The same
pixels arrive in the same time, so the datapath's power barely moves. Idle rises by 2.00 mW for the
same two reasons. The 867 ps figures equal the release run's in every digit of the reports.

``make paced-config`` now runs three comparisons: each paced configuration against the block's
configuration at its grade, and the two paced configurations against each other, which holds the
goal, the power window and the paced bench equal across the grades. The comparisons no longer
leave the limits out, since each paced configuration includes its grade's. All three passed. They
failed, each as expected, on copies of the 1.3 GHz paced configuration with the modes at 867 ps
(modes against limits and design file), with the 867 ps limits (``include`` and the period), with
the 867 ps design file (the period), with the goal at 40.9 mW and with the window ending at
``cycles`` (the goal and ``power`` differ from the 867 ps paced configuration), with a design file
whose bench runs only ``+test=paced`` and with one that lacks an RTL file (design files differ
beyond the core period). ``make paced-config`` with the goal copy exited 2.

On the RTL, ``signoff run signoff/terceira_enc_paced_1300.toml --only lock,design,bench --out
build/signoff/paced-bench-1300`` passed ``design`` (14 of 14) and ``bench`` (7 of 7, 124 cycles a
pixel, at most 382 cycles of ``s_axis_tready`` low against 389). Its ``lock`` check failed, since
this checkout holds neither of the square outline's locked limits. At 867 ps the bench's logs on
the RTL equal those of the bench before the change, apart from the new line with the pace and the
simulator's run times.

Not checked: the runs measured one layout, the wide block. The square outline's layout was not
measured. Every figure rests on the typical-only SRAM views and their stated power. The paced run's
sign-off verdict is FAIL at both grades, since its goals check reports the locked goals whose
figures these runs do not make, and ``make paced-power`` judges the item ``power_mw`` alone, as it
did before. The pace at 769 ps is 124 cycles against 124.01, so pixels come 0.01% faster than the
sensor delivers them.

Power recovery of release 1.4
=============================

Release 1.4 lowers the block's power at the function, frequency, outline and pins of release 1.3.
Power is judged at two operating points at SS, each by sign-off's own ``power`` check on the
routed netlist with extracted wires: the bench workload (the block's configuration) and the
sensor's pace (the paced configuration, ``make paced-power``), with the paced bench's two idle
runs beside it. Macro power rests on the typical-only views and the stated fixed SRAM power of
13.4 mW, so every figure here is an estimate.

Baseline
--------

Release 1.3's routed layout, measured on main's RTL and testbench (the runs of the release 1.3
build, ``signoff/eco1-release`` for the workload and ``make paced-power`` with ``PACED_FINAL`` on
that build). The breakdowns by unit and kind are the generated pages
`Workload baseline <power_baseline_workload.rst>`_, `Paced baseline <power_baseline_paced.rst>`_
and `Idle baseline <power_baseline_idle.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run (release 1.3, SS, mW)
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - Workload
     - 45.45
     - 6.57
     - 6.40
     - 3.49
     - 28.99
     - 2.03
   * - Sensor's pace
     - 39.62
     - 5.94
     - 5.33
     - 2.40
     - 25.95
     - 2.05
   * - Idle, enabled or disabled
     - 25.54
     - 4.38
     - 2.87
     - 0.51
     - 17.79
     - 2.17

The largest items that a change can reach were the partial-sum regfiles' clock edges (9.0 mW on
the workload, 6.6 at the sensor's pace), the clock tree's buffers (5.8 and 5.3 mW, nearly all
BUFx12 leaves of 7 sinks), the parameter SRAM's free-running clock (3.2 mW at both points, and in
idle), the activation banks' clock edges (3.3 mW), and 1,737 registers on the free clock
(1.9 mW), half of them in the attention unit.

Changes
-------

Each change was measured after the clock tree at placement, with the wires that placement
estimates and the activity of a gate-level run of that netlist: sign-off's ``power`` check run on
the tree-built DEF gives the activity (its extraction then stops, as nothing is routed), and
``make cts-power`` sums the power at SS with the stated macro power added. The steps build on each
other, and a saving is against the step before.

.. list-table::
   :header-rows: 1

   * - Step
     - Workload (mW)
     - Saving
     - Sensor's pace (mW)
     - Saving
     - Cost
   * - Change 1 in the RTL, the tree of release 1.3 (12-sink leaves on BUFx12 and up)
     - 45.18
     -
     -
     -
     - 38,516 cells, 6,223.6 um2 (synthesis's medium build)
   * - Tree of 24-sink leaves on buffers from BUFx4f up (flow)
     - 42.86
     - 2.32
     -
     -
     - 794 tree buffers against 1,508; skew 28 ps against 24
   * - The same tree on the netlist built like release 1.2 (reference of the RTL changes)
     - 43.29
     -
     - 37.74
     -
     - 38,302 cells, 6,198.0 um2
   * - Parameter SRAM clock gate
     - 41.53
     - 1.76
     - 34.90
     - 2.84
     - one clock gate
   * - One clock gate a datapath unit (activation register, M1 to M3, P1, R1 to R5)
     - 40.26
     - 1.27
     - 33.40
     - 1.50
     - four clock gates; 38,585 cells, 6,212.6 um2
   * - Attention stage loads, pool and layer-1 sums, output stored-word flags
     - 40.09
     - 0.17
     - 32.82
     - 0.57
     - three clock gates; 38,912 cells, 6,274.8 um2 (+62.2)
   * - SLVT to LVT after routing (``make vt``), 3,075 cells
     - leakage 1.90 to 1.78
     - 0.13
     -
     -
     - none; SLVT share 9.8% to 2.7%

The parameter SRAM's gate is open on 29% of the workload's cycles, since every pass reads its
shadow weights and every group its requantization parameters, so it saves most at the sensor's
pace and all of the 3.2 mW in idle. The datapath gates close on 4 to 6% of the workload's cycles
and on about 40% at the sensor's pace. The attention change costs 327 cells and its enables' logic
adds 0.16 mW of combinational power, against 0.31 mW of sequential power saved on the workload;
it is kept, since it also saves 0.57 mW at the sensor's pace. The parameter gate's netlist came
out 2,400 cells larger in that step's synthesis (40,976 cells), which the later steps did not
repeat, so its workload saving is understated.

Function checks of each step
----------------------------

Sign-off's coverage and mutants ran on the RTL with change 1 folded in before the power work, and
after each of the three RTL changes. Sign-off refuses ``--release`` together with ``--only`` ("a
release runs every check"), so these runs are ``--only coverage,mutants``. The block's
configuration names no other bench, so they count the locked testbench alone, as a release does.
The release run's own coverage and mutants ran with ``--release``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lines
     - Branches
     - Mutants, all and control
     - Survivors
   * - Change 1 folded in (a38decf)
     - 99.50%
     - 98.84%
     - 29 of 30, 18 of 20
     - 12, 97, 99
   * - Parameter SRAM gate (82cf594)
     - 99.50%
     - 98.84%
     - 29 of 30, 18 of 20
     - 12, 97, 99
   * - Datapath unit gates (02463d0)
     - 99.50%
     - 97.68%
     - 29 of 30, 18 of 20
     - 12, 97, 99
   * - Attention and output gates (38a4329, the release RTL)
     - 99.51%
     - 97.34%
     - 29 of 30, 18 of 20
     - 12, 98, 100 (the same two lines as 97 and 99)

The survivors are those of release 1.2's draw (``signoff/pending``). The branches that the gates
leave unreached are the stall arms inside the gated blocks, which only a gate that ``scan_en``
holds open can reach.

Release 1.4
-----------

Sign-off's power on the routed layout at SS, in the release run (``make signoff`` on a clean
checkout of 8c09012, record `Whole sign-off <signoff.rst>`_), which gave the figures of the
development run of the same layout. The breakdowns by unit and kind against release 1.3 are the
generated pages `Workload <power_1.4_workload.rst>`_, `Sensor's pace <power_1.4_paced.rst>`_ and
`Idle <power_1.4_idle.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run (SS, mW)
     - Release 1.3
     - Release 1.4
     - Change
     - Target
   * - Workload
     - 45.45
     - 39.64
     - -12.8%
     - at most 40.9 (goal ``power_mw``)
   * - Sensor's pace
     - 39.62
     - 32.43
     - -18.1%
     - at most 35.65 (goal of the paced configuration)
   * - Idle, enabled or disabled
     - 25.54
     - 17.85
     - -30.1%
     -

By unit on the workload, the parameter store fell by 2.06 mW, the clock tree by 2.47, the
attention unit by 0.64 and the output port by 0.15. The partial-sum regfiles and activation banks
did not move, since their gates already opened per access. At the sensor's pace the parameter
store fell by 3.03 mW and the clock tree by 2.49, and idle by 3.10 and 2.41. Enabled and disabled
idle give the same power, since with no stream the enable bit starts nothing.

Not kept, and not tried
-----------------------

- Leaves of 32 sinks gave 4.12 mW of clock power against 3.99 for 24, and a slew aim of 40 ps
  gave 3.66 mW with 579 hold buffers against 323 and 32 ps of skew. Both were dropped at the
  tree.
- Accumulating three taps along the beam axis in lane registers before one read-modify-write, with
  a window of three activations, was not built. It addresses the largest item, the regfiles' 9.0
  mW, but three taps of active and shadow weights take about 1,280 flops (about 370 um2), which
  the floorplan check's band leaves no room for beside the gates (62 um2 of the 400 are used), and
  both targets are met without it. The minimum beam count, the read-to-write distance and the
  attention deadline therefore stand as the specification gives them.
- Operand isolation at the multipliers was not built, since the multiply stage has the least setup
  margin. The multipliers take every operand from a register.
- Synthesis built like release 1.2 keeps 144 to 200 of 207 operators as release 1.2 built them,
  depending on the RTL, and its effort choice moved between steps (effort 2 stood in the datapath
  gates' step). The release netlist is effort 3, and sign-off's ``equiv`` passes on it.

Open
----

- Every figure rests on the typical-only SRAM views and the stated macro power.
- The measurements at placement use each netlist's own activity, so part of a step's saving can be
  synthesis moving cells rather than the change (the parameter gate's step above).
- The paced bench runs one short revolution of 16 steps at five lanes with random pixel data, which
  toggles more than a range image.

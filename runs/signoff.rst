Whole sign-off
==============

Whole runs of the sign-off command were made on the routed five-lane layouts: two on the first
layouts, the release 1.0 runs on the layout of the hold repair by class, the release 1.1 runs on
the layout with the monitor route, the release 1.2 runs on the layout with the spare cells, and
the release 1.3 runs on that layout with change 1, each of the last four rebuilt by ``make
signoff`` from a clean checkout, and from release 1.6 the runs of the square outline beside the
block.

First run
---------

The first run read the layout of the Routing to GDS record. It failed four checks, all on
configuration and constraints, and passed the other 25 (three were not applicable).

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 177 crossings with no [[crossing]] entry: hresetn (asynchronous) to
           u_rst_sync_fabric.stage1 (hclk), rst_n (asynchronous) to u_rst_sync_core.stage1 (clk), ...
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for terceira_enc: run once with --record, and commit it

The fixes:

- ``htrans[0]`` is listed as an unread input with its reason: ``htrans[1]`` alone tells an active
  transfer from IDLE and BUSY, and the slave serves NONSEQ and SEQ alike.
- The handshake's request and acknowledge are listed as synchronizers, the held request fields
  and read data as qualified by them, each reset as entering its domains through its own
  synchronizers in mode ``func``, and the reset bypass of mode ``shift`` as other.
- The scan ports outside shift take the stream's budget of 350 ps in the constraints and in the
  sign-off configuration, where the limits gave them none.

With these, structure, crossings, sdc and slack passed on the same layout. The layout was then
rebuilt from the changed constraints, and hold at FF missed by 0.2 ps on ``scan_in[4]`` to a
scan input of the attention unit:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000196 ns (at least 0), scan_in[4] to u_attention.g_hidden[7].layer1_sum[21]$_DFFE_PP_/SI

The flow repaired hold to 10 ps in its own view, and routing moved the short path after repair.
With a repair margin of 20 ps the rebuilt layout passed slack in every mode and corner (setup
+22.0 ps at SS, hold +6.8 ps).

Second run
----------

The second run read the rebuilt layout (``make signoff`` stages from commit 5a717b3) and was
made with ``--record``, which wrote ``runs/signoff.csv``. It passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD pass 0.90984 % (at most 2.5), 5.73 mV at u_psum.u_lo.u_ram
           drop/VSS pass 0.83111 % (at most 2.5), 5.24 mV at u_psum.u_lo.u_ram
   PASS  coverage     lines 99.496 % (790 of 794), branches 98.815 % (417 of 422)
   PASS  mutants      all 29 of 30 caught, control 18 of 20 caught
   PASS  gatesim      24 of 24 items passed
   figures: bench_cycles_per_pixel=67.3 synth_cells=40293 die_area_um2=25719 core_area_um2=24989
            cell_area_um2=8516.7 wire_length_um=2.9735e+05 power_mw=46.246 period_ns=0.867
            setup_slack_ns=0.02201 hold_slack_ns=0.006839
   SIGNOFF PASS terceira_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS (ps)
     - +30.7
     - +22.0
   * - Hold slack, FF (ps)
     - +5.5
     - +6.8
   * - Placed cells (no fill, tap or decap)
     - 48,990
     - 54,019
   * - Standard cell area (um2)
     - 8,132
     - 8,517
   * - Utilization (cells, taps, macros over the core)
     - 60.4%
     - 62.0%
   * - Static drop, VDD
     - 0.91%
     - 0.91%
   * - Power on the workload, SS (mW)
     - 46.2
     - 46.2

The rebuilt layout has 5,029 more cells than the first, 4,470 of them hold buffers from the
higher repair margin (10,606 hold buffers in all, counted by instance name in the final DEF),
mostly on scan inputs and SRAM data inputs. Paths and power through the SRAMs rest on their typical-only views and are estimates;
the drop counts the SRAM power that the specification states. The drc check judged 56 of the
die's 276 windows, as the command draws them; the rest were not run.



Release run
-----------

The layout of the Hold repair by class record was first built by ``make signoff`` from a clean
checkout of commit 2f181fc. Every project check passed, and the whole sign-off failed only its
record check, since the figures had moved with the hold repair (cell area 8,516.7 to 7,650.4 um2,
excepted endpoints 706 to 710). The run with ``--record`` on that build wrote the
``runs/signoff.csv`` of commit e734948. The reports of those two runs were not kept.

A first release candidate, commit e734948, was built by ``make signoff`` on a clean checkout with
an empty build folder. The run rebuilt synthesis, equivalence, the layout with its repair stage on
the routed database, the hand-off views and the views check, and then ran the project's checks and
the whole sign-off. It took 45 minutes, exited 0 and ended with SIGNOFF PASS. Its figures equal
those of the 2f181fc build, since no input of the flow changed and the thread counts are fixed. Two
more whole runs on that build passed: one with ``--record``, which left ``runs/signoff.csv``
unchanged, and one with ``--release``. The views check was then given a tolerance derived in each
run (Terceira-ENC integration, Views check), which changed no input of the layout.

The release run is ``make signoff`` on a clean checkout of commit 78c1d69 with an empty build
folder, followed by ``--record`` and ``--release`` runs on its build. ``make signoff`` took 35
minutes, exited 0 and ended with SIGNOFF PASS. Every item of its sign-off report reads as in the
candidate's run, apart from the build folder's name. Lines of its log:

.. code-block:: text

   hold classes: 1095 hold buffers on 1275 endpoints
   run_fifo_bound: PASS
   floorplan and scan checks pass
   reset_x: PASS
   scan_shift: PASS, 8 chains, 10231 flops
   slvt_share: PASS, SLVT share 8.9% (limit 35%)
   stall reach: PASS 357 register data pins, 532 clock gate enables (11 of 11 macro gates),
     7832 registers frozen, worst slack +150.1 ps at u_psum.u_lo.u_write_gate.u_icg/ENA, 77 s
   port slack: PASS slow
   port slack: PASS fast
   handoff timing: slow largest: model looser by 1.06 ps (rst_n setup), tighter by 17.54 ps (hwdata hold)
   handoff timing: slow largest against the writer's flat timing: 1.06 ps (hresetn setup)
   handoff timing: fast largest: model looser by 1.20 ps (hresetn setup), tighter by 10.06 ps (hwdata hold)
   handoff timing: fast largest against the writer's flat timing: 1.19 ps (hresetn setup)
   handoff timing: PASS

and of its whole sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
           note: 51130 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD pass 0.90683 % (at most 2.5), 5.71 mV at u_psum.u_lo.u_ram
           drop/VSS pass 0.82905 % (at most 2.5), 5.22 mV at u_psum.u_lo.u_ram
   PASS  goals        3 of 3 items passed
           bench_cycles_per_pixel 67.3 (at most 110)
           die_area_um2/min 25719 (at least 25718)
           die_area_um2/max 25719 (at most 25720)
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_pixel=67.3 synth_cells=38581 die_area_um2=25719 core_area_um2=24989
            cell_area_um2=7650.4 wire_length_um=2.9039e+05 power_mw=45.621 period_ns=0.867
            setup_slack_ns=0.021823 hold_slack_ns=0.008485 timed_endpoints=54803 exceptions=9
            excepted_endpoints=710 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--record`` passed 28 checks, with record not applicable because it wrote
``runs/signoff.csv``, which came out unchanged. The release run, ``signoff run
signoff/terceira_enc.toml --release``, left no check open:

.. code-block:: text

   signoff 1.6d: terceira_enc (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 146 s
   PASS  drc          3 of 3 items passed, 642 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 888 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check left out.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +21.8
     - +176.2
     - +229.1
   * - Setup, shift
     - +678.8
     - +740.3
     - +774.0
   * - Hold, func and shift
     - +28.1
     - +14.8
     - +8.5
   * - Output hold, func and shift
     - +74.0
     - +47.4
     - +32.3

The worst setup path at SS runs inside the attention unit
(``u_attention.info2_kind[2]`` to ``u_attention.g_hidden[5].term[15]``), and the worst hold at FF
is a scan link in the requantization unit. Port skew at SS was 16.9 ps on ``clk`` (limit 43.35)
and 8.3 ps on ``hclk``, and the largest clock slew 17.5 ps at TT.

What was not run or not judged: the drc check ran the deck on 56 of the die's 276 windows, and
did not judge 51,130 markers in 13 rules that stock blocks also break. The router reported 10
markers among cells and supplies that it does not count (the first an M4 spacing), which only the
drc check's windows judge. Global routing ended with 5 gcell edges over the adjusted capacity,
each with free tracks. Paths and power through the SRAMs rest on their typical-only views, and
the drop counts the SRAM power that the specification states, so those figures are estimates.

Release 1.1 run
---------------

Release 1.1 adds the monitor route (record Monitor route). Its run is ``make signoff`` on a clean
checkout of commit d243465 with an empty build folder, which took 32 minutes. It rebuilt the
layout, wrote and checked the hand-off views (the monitor trial among them), passed every project
check, and ended its whole sign-off as follows:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  drc          3 of 3 items passed, 539 s
   PASS  ir           2 of 2 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=38581 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7678.8 wire_length_um=2.9816e+05 power_mw=45.74 period_ns=0.867
     setup_slack_ns=0.023014 hold_slack_ns=0.007493 timed_endpoints=54803 exceptions=9
     excepted_endpoints=710 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF, the netlist and the abstract equal those of the candidate layout whose run wrote
``runs/signoff.csv`` (record Monitor route) byte for byte, and the synthesized netlist equals
release 1.0's. On the same build the whole sign-off ended with SIGNOFF PASS twice more:

.. code-block:: text

   --record:  N/A   record       14 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS terceira_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` came out unchanged, and the release run's report gives the verdict PASS with the
release flag set and no check left out. The rows of ``signoff/pending`` are the project's own
(mutant survivors and the FIFO bound in mutant runs), and sign-off judges none of them.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +23.0
     - +165.1
     - +220.0
   * - Setup, shift
     - +672.8
     - +736.2
     - +773.0
   * - Hold, func and shift
     - +22.2
     - +13.3
     - +7.5
   * - Output hold, func and shift
     - +84.9
     - +56.0
     - +39.5

The worst setup path at SS still runs inside the attention unit
(``u_attention.info2_kind[2]`` to ``u_attention.g_hidden[5].term[15]``), and the worst hold at every
corner is now the scan input ``scan_in[7]`` into ``u_ahb.access_addr[4]``. Port skew at SS was
21.6 ps on ``clk`` (limit 43.35) and 3.8 ps on ``hclk``, and the largest clock slew 17.4 ps.

A first run of the same commit from a clean checkout outside the project's usual folder gave the
same figures, but found no locked limits to compare and marked ``lock`` not applicable (28 passed),
so it was repeated from the usual place.

What was not run or not judged: the drc check ran the deck on 56 of the die's 276 windows and did
not judge 51,300 markers in 13 rules that stock blocks also break. The router reported the same 10
uncounted M4 spacing markers at the keep-out's edge as release 1.0. Paths, power and drop through
the SRAMs rest on their typical-only views, so those figures are estimates.


Release 1.2 run
---------------

Release 1.2 adds the spare cells, the macro clock trunk, the fixed pins and the hold repair with
ideal port drivers (records Spare cells, Clock tree, Pin freeze and Views check). Its run is ``make
signoff`` on a clean checkout of commit b3f9546 with an empty build folder, which took 40 minutes.
It rebuilt the layout, wrote and checked the hand-off views, passed every project check, and ended
its whole sign-off as follows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  routing      6 of 6 items passed, 301 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  rtl          7 of 7 items passed, 888 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=38581 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7703.8 wire_length_um=2.9715e+05 power_mw=45.444 period_ns=0.867
     setup_slack_ns=0.029202 hold_slack_ns=0.00823 timed_endpoints=54803 exceptions=9
     excepted_endpoints=710 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the testbench and the test vectors, now locked, with their locked copies.
On the same build the whole sign-off ended with SIGNOFF PASS twice more:

.. code-block:: text

   --record:  N/A   record       14 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS terceira_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run wrote the figures of this build to ``runs/signoff.csv``, in place of release 1.1's,
and the release run's report gives the verdict PASS with the release flag set and no check left
out. The rows of ``signoff/pending`` are the project's own (mutant survivors and the FIFO bound in
mutant runs), and sign-off judges none of them.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +29.2
     - +158.9
     - +219.6
   * - Setup, shift
     - +665.9
     - +733.2
     - +769.4
   * - Hold, func and shift
     - +26.8
     - +14.1
     - +8.2
   * - Output hold, func and shift
     - +84.6
     - +54.8
     - +38.5

The worst setup path at SS runs inside the attention unit (``u_attention.g_pair[1].pair[0]`` to
``u_attention.sum3_low[17]``), and the worst hold at FF is a scan input in the output port's pending
buffer (``u_out_port.g_pending.pending[13][25]`` to ``pending[9][27]``). The register skew at SS is
25.7 ps, port skew at SS 11.2 ps on ``clk`` and 9.9 ps on ``hclk`` in mode ``func``, and the largest
clock slew 18.0 ps.

A first candidate, commit 5654342, also ended its ``make signoff`` with SIGNOFF PASS (setup +34.4 ps,
hold +8.1 ps, clock skew 33.0 ps, 889 hold buffers), but its pins had moved from release 1.1's (record
Pin freeze), so its ``--record`` run was stopped and the release was built again with the pins held.

What was not run or not judged: the drc check ran the deck on 56 of the die's 276 windows and did
not judge 51,127 markers in 15 rules that stock blocks also break. Paths, power and drop through the
SRAMs rest on their typical-only views, so those figures are estimates.


Release 1.0 rebuild
-------------------

Release 1.0 was rebuilt on a later machine from a clean checkout of 78c1d69 into a folder of its
own with an empty build folder: the layout stages, hand-off views and views check first, then
``make signoff`` for the project's checks and the whole sign-off. Every project check passed, and
the whole sign-off ended as the release run did:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=38581 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7650.4 wire_length_um=2.9039e+05 power_mw=45.621 period_ns=0.867
     setup_slack_ns=0.021823 hold_slack_ns=0.008485 timed_endpoints=54803 exceptions=9
     excepted_endpoints=710 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release 1.0 layout of the later commit e46dee5, whose changes are records and documentation,
was rebuilt the same way and gave the same figures. It served as release 1.0 in the comparison of
the Monitor route record.


Release 1.3 run
---------------

Release 1.3 adds STATUS bit 2 as a metal-only change on release 1.2's routed database (record
Change 1), with its own configuration, ``signoff/terceira_enc_eco1.toml``. Its run is ``make
signoff`` on a clean checkout of commit 80e19e8 with an empty build folder, which took 80 minutes.
It built release 1.2 and ended that whole sign-off with SIGNOFF PASS (29 passed, the figures of
the release 1.2 run), then built the change, passed every project check on the changed layout,
and ended the change's whole sign-off as follows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  frozen       16 of 16 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 854 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=38302 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7703.8 wire_length_um=2.9795e+05 power_mw=45.449 period_ns=0.867
     setup_slack_ns=0.029202 hold_slack_ns=0.00823 timed_endpoints=54808 exceptions=9
     excepted_endpoints=710 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked limits of the change and the testbench and vectors, locked as
released, with the project's copies. The frozen check found no change on the base layers, the
placement, the ports, pins, pin order and outline, or on V5 to M9, and one on the clock tree, the
flag's clock pin, which ``frozen.except`` lists. The goals held every cell count at 0 and the
rerouted nets at 37. The record check compared the figures with the change's rows of
``runs/signoff.csv``, written by a development run of the change (record Change 1).
On the same build the change's whole sign-off ended with SIGNOFF PASS twice more. The record run
renewed the change's rows of ``runs/signoff.csv``, and the release run's report gives the verdict
PASS with the release flag set and no check left out:

.. code-block:: text

   --record:  N/A   record       14 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS terceira_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --release: PASS  record       16 of 16 items passed, 0 s
              SIGNOFF PASS terceira_enc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every setup and hold slack is that of release 1.2, in every mode and corner, with the same worst
paths. The register skew at SS is 25.7 ps and the largest clock slew 20.1 ps, at the flag's clock
pin. What was not run or not judged is as in release 1.2's run: the drc check ran the deck on 56
of the die's 276 windows and did not judge 51,135 markers in 15 rules that stock blocks also
break, and paths, power and drop through the SRAMs rest on their typical-only views.


Release 1.4 run
---------------

Release 1.4 is a new build on all layers with change 1 in the RTL and lower power (record Power
recovery). A first clean checkout, of commit e2868ac, ended its whole sign-off with SIGNOFF PASS
(29 passed) and its power at the sensor's pace with both goals met, but ``make signoff`` failed:
the requantization clip bench of the saturation flag's directed tests was written before the
power gates and did not build against the gated requantization unit. CI would have shown the same
step failing; it had not been run on that commit. Commit 8adef74 builds the bench with the clock
gate, and the release run is ``make signoff`` on a clean checkout of commit 8c09012 with an empty
build folder, which took 55 minutes. Every own check passed, the views check and the monitor
trial passed, the abstract equalled release 1.3's, and the whole sign-off ended as follows:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  routing      6 of 6 items passed, 373 s
   PASS  drc          3 of 3 items passed, 519 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  rtl          7 of 7 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=38912 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7556.1 wire_length_um=3.0021e+05 power_mw=39.637 period_ns=0.867
     setup_slack_ns=0.030542 hold_slack_ns=0.008682 timed_endpoints=54944 exceptions=9
     excepted_endpoints=706 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, which development runs of the
same layout had written with ``--record`` and ``--only`` (all 14 figures). Power at the sensor's
pace then followed, each run in its own folder:

.. code-block:: text

   paced: PASS power 4 of 4 items passed, 848 s, goal power_mw: pass 32.433 (at most 35.65) (paced)
   idle_enabled: PASS power 4 of 4 items passed, 311 s, goal power_mw: pass 17.855 (at most 35.65) (paced-idle-enabled)
   idle_disabled: PASS power 4 of 4 items passed, 328 s, goal power_mw: pass 17.855 (at most 35.65) (paced-idle-disabled)

On the same build the whole sign-off ended with SIGNOFF PASS twice more. The record run wrote the
same figures into ``runs/signoff.csv``, and the release run's report gives the verdict PASS with
the release flag set and no check left out:

.. code-block:: text

   --record:  N/A   record       14 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS terceira_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
   --release: PASS  record       16 of 16 items passed, 0 s
              SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults

The worst setup path at SS ends in requantization's R1 bias adder (``value_high`` of lane 4), and
the adder tree's ends follow at +30.4 ps in the flow's routed report. What was not run or not
judged: the drc check ran the deck on 56 of the die's 276 windows and did not judge 50,179 markers
in 14 rules that stock blocks also break, and paths, power and drop through the SRAMs rest on
their typical-only views. Sign-off's ``rtl`` check proved 9,287 of 10,244 registers' next states
and compared the rest over 64 random runs of 20,000 cycles; ``make eq`` proves the whole netlist.


Release 1.5 run
---------------

Release 1.5 signs one layout off at two grades, 1.1534 GHz in the block's configuration and
1.3 GHz in ``signoff/terceira_enc_1300.toml`` (record The 1.3 GHz speed grade). The release run
is ``make signoff`` on a clean checkout of commit 7bd6058 with an empty build folder, which took
105 minutes. It built the layout at 769 ps, wrote the hand-off views and passed the views
check at both grades, the monitor trial and the abstract comparison with release 1.4, passed every
own check at both grades, and ended both whole sign-offs as follows (the 1.3 GHz run's lines are
those that differ in timing):

.. code-block:: text

   terceira_enc (867 ps):
   PASS  bench        16 of 16 items passed, 159 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  drc          3 of 3 items passed, 701 s
   PASS  power        4 of 4 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=39037 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7505.3 wire_length_um=2.9908e+05 power_mw=38.984 period_ns=0.867
     setup_slack_ns=0.12651 hold_slack_ns=0.009034 timed_endpoints=54903 exceptions=9
     excepted_endpoints=706 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   terceira_enc_1300 (769 ps):
   PASS  slack        36 of 36 items passed, 158 s
   PASS  power        4 of 4 items passed, 663 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=43.346 period_ns=0.769 setup_slack_ns=0.028509 hold_slack_ns=0.009034
     timed_endpoints=54903 exceptions=9 excepted_endpoints=706 max_delays_ns=0.769
   SIGNOFF PASS terceira_enc_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults

The record check compared each configuration's figures with ``runs/signoff.csv``, which
development runs of the same layout had written with ``--record``. The worst setup path at 769 ps
at SS runs from the attention unit's shift value into requantization's rounding register (lane
2), and the port registers' ``clk`` skew is 12.6 ps against 38.45 ps at 769 ps. Power at the
sensor's pace then followed:

.. code-block:: text

   paced: PASS power 4 of 4 items passed, 966 s, goal power_mw: pass 31.915 (at most 35.65) (paced)
   idle_enabled: PASS power 4 of 4 items passed, 469 s, measured 17.801 mW, no goal (paced-idle-enabled)
   idle_disabled: PASS power 4 of 4 items passed, 482 s, measured 17.801 mW, no goal (paced-idle-disabled)

On the same build both whole sign-offs ended with SIGNOFF PASS twice more, with ``--record`` and
with ``--release``:

.. code-block:: text

   terceira_enc --record:   N/A   record       14 figures were written to runs/signoff.csv, not compared
                            SIGNOFF PASS terceira_enc: 28 passed; not applicable: frozen, antenna,
                              rebuilt, levels, faults, record
   terceira_enc_1300 --record: N/A   record    14 figures were written to runs/signoff.csv, not compared
                            SIGNOFF PASS terceira_enc_1300: 28 passed; not applicable: frozen,
                              antenna, rebuilt, levels, faults, record
   terceira_enc --release:  PASS  record       16 of 16 items passed, 0 s
                            SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna,
                              rebuilt, levels, faults
   terceira_enc_1300 --release: PASS  record   16 of 16 items passed, 0 s
                            SIGNOFF PASS terceira_enc_1300: 29 passed; not applicable: frozen,
                              antenna, rebuilt, levels, faults

The record runs wrote the figures that ``runs/signoff.csv`` already held, so the file is unchanged.
Both release runs' reports give the verdict PASS with the release flag set and no check left out.

What was not run or not judged: the drc check ran the deck on 56 of the die's 276 windows and did
not judge 50,720 markers in rules that stock blocks also break, and paths, power and drop through
the SRAMs rest on their typical-only views. The paced bench runs at 867 ps only, so power at the
sensor's pace is not measured at 1.3 GHz.


Release 1.6 run
---------------

Release 1.6 adds the square outline beside the block, each signed off at both grades (record
Square outline). The release run is ``make signoff`` on a clean checkout of commit a2c705b with an
empty build folder, which took 146 minutes. It built both outlines side by side from one
netlist, wrote the hand-off views of each and passed their views checks at both grades, the
monitor trials, the abstract comparison of the block with release 1.4 and the monitor interface
check of both outlines, passed every own check of both outlines at both grades, and ended all four
whole sign-offs with SIGNOFF PASS. The block's routed DEF equals release 1.5's line for line but
its header, and its two sign-offs gave release 1.5's figures, so only the square's lines follow:

.. code-block:: text

   terceira_enc_sq (867 ps):
   PASS  macros       15 of 15 items passed, 128 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  drc          3 of 3 items passed, 554 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_pixel=67.3 synth_cells=39037 die_area_um2=25549 core_area_um2=24863
     cell_area_um2=7477 wire_length_um=2.9455e+05 power_mw=38.785 period_ns=0.867
     setup_slack_ns=0.12916 hold_slack_ns=0.009389 timed_endpoints=54903 exceptions=9
     excepted_endpoints=706 max_delays_ns=0.867
   SIGNOFF PASS terceira_enc_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   terceira_enc_sq_1300 (769 ps):
   PASS  slack        36 of 36 items passed, 218 s
   PASS  power        4 of 4 items passed, 726 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=43.126 period_ns=0.769 setup_slack_ns=0.031164 hold_slack_ns=0.009389
     timed_endpoints=54903 exceptions=9 excepted_endpoints=706 max_delays_ns=0.769
   SIGNOFF PASS terceira_enc_sq_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults

The record check compared the square's figures with the rows that its development runs had
written into ``runs/signoff.csv`` with ``--record`` on the same layout. The drc check ran the deck
on 52 of the square's 256 windows and did not judge 48,387 markers in rules that stock blocks also
break. Power at the sensor's pace then followed at both grades on both outlines:

.. code-block:: text

   block 867 ps: paced: PASS power 4 of 4 items passed, 1590 s, goal power_mw: pass 31.915 (at most 35.65)
   block 867 ps: idle_enabled and idle_disabled: PASS power, measured 17.801 mW, no goal
   block 769 ps: paced: PASS power 4 of 4 items passed, 1366 s, goal power_mw: pass 33.942 (at most 35.65)
   block 769 ps: idle_enabled and idle_disabled: PASS power, measured 19.801 mW, no goal
   square 867 ps: paced: PASS power 4 of 4 items passed, 1556 s, goal power_mw: pass 31.762 (at most 35.65)
   square 867 ps: idle_enabled and idle_disabled: PASS power, measured 17.688 mW, no goal
   square 769 ps: paced: PASS power 4 of 4 items passed, 1416 s, goal power_mw: pass 33.779 (at most 35.65)
   square 769 ps: idle_enabled and idle_disabled: PASS power, measured 19.679 mW, no goal

On the same build the four whole sign-offs ended with SIGNOFF PASS twice more, with ``--record``
and with ``--release``:

.. code-block:: text

   each --record:   N/A   record       14 figures were written to runs/signoff.csv, not compared
   terceira_enc, terceira_enc_1300, terceira_enc_sq and terceira_enc_sq_1300 --record:
                    SIGNOFF PASS ...: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                      faults, record
   each --release:  PASS  record       16 of 16 items passed, 0 s
   terceira_enc, terceira_enc_1300, terceira_enc_sq and terceira_enc_sq_1300 --release:
                    SIGNOFF PASS ...: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                      faults

The record runs wrote the figures that ``runs/signoff.csv`` already held, so the file is
unchanged. The release runs' reports give the verdict PASS with the release flag set and no check
left out.

What was not run or not judged: paths, power and drop through the SRAMs rest on their typical-only
views. The ``--record`` run of the block at 867 ps was first started four minutes before the
square's 769 ps sign-off of ``make signoff`` ended, and was stopped and run again after it.


Rebuild of release 1.4
----------------------

During the work on release 1.5, release 1.4 was rebuilt on this machine from a clean checkout of
8c09012 beside the project's, with ``make signoff`` and an empty build folder (81 minutes, beside
other runs). Every own check passed, the views check, the monitor trial and the abstract
comparison among them, and the power at the sensor's pace gave release 1.4's figures (32.433 mW,
idle 17.855 mW). The whole sign-off failed only its lock check, since that commit does not hold
the locked limits of the 1.3 GHz grade:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 65 locked files are missing or changed: signoff/terceira_enc_1300.limits.toml
   figures: bench_cycles_per_pixel=67.3 synth_cells=38912 die_area_um2=25719 core_area_um2=24989
     cell_area_um2=7556.1 wire_length_um=3.0021e+05 power_mw=39.637 period_ns=0.867
     setup_slack_ns=0.030542 hold_slack_ns=0.008682 timed_endpoints=54944 exceptions=9
     excepted_endpoints=706 max_delays_ns=0.867
   SIGNOFF FAIL terceira_enc (not signed off): 28 passed; failed: lock; not applicable: frozen,
     antenna, rebuilt, levels, faults

The figures equal those of the release 1.4 run.


Rebuild of release 1.3
----------------------

During the work on release 1.4, release 1.3 was rebuilt on this machine from a clean checkout of
80e19e8 beside the project's, with ``make signoff`` and an empty build folder. It built release
1.2 and change 1, and every own check of both layouts passed. Each whole sign-off failed only its
lock check, since the testbench and vectors now locked are release 1.3's patched ones, which that
commit keeps as patches:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
   SIGNOFF FAIL terceira_enc (not signed off): 28 passed; failed: lock; not applicable: frozen,
     antenna, rebuilt, levels, faults
   FAIL  lock         2 of 3 items passed, 0 s
   SIGNOFF FAIL terceira_enc_eco1 (not signed off): 29 passed; failed: lock; not applicable:
     antenna, rebuilt, levels, faults

The figures equal those of the release 1.3 run: 45.444 and 45.449 mW, setup +29.2 ps at SS and
hold +8.2 ps at FF, 38,581 and 38,302 synthesized cells, wire 297,151 and 297,954 um, and the
change's abstract equals ``tests/abstract/release_1.3.lef`` block by block.


Rebuilds of releases 1.0 and 1.1
--------------------------------

During the work on release 1.2 both earlier releases were rebuilt on this machine, each from a
clean checkout of its commit beside the project's with an empty build folder: synthesis and the
layout first, then the other steps of its ``make signoff`` (equivalence, pictures, hand-off views
and views check, hold classes, output FIFO bound, placed-design audit, floorplan checks and the
project's checks), all of which passed, and then the whole sign-off on that build:

.. code-block:: text

   78c1d69 (release 1.0):
   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 56 locked files are missing or changed: tb/tb_terceira_enc.sv
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=7650.4 wire_length_um=2.9039e+05 power_mw=45.621 period_ns=0.867
     setup_slack_ns=0.021823 hold_slack_ns=0.008485 timed_endpoints=54803 ...
   SIGNOFF FAIL terceira_enc (not signed off): 28 passed; failed: lock; not applicable: frozen,
     antenna, rebuilt, levels, faults

   d243465 (release 1.1):
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=7678.8 wire_length_um=2.9816e+05 power_mw=45.74 period_ns=0.867
     setup_slack_ns=0.023014 hold_slack_ns=0.007493 timed_endpoints=54803 ...
   SIGNOFF PASS terceira_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both builds gave the figures of their release runs, and ``make hold-classes`` gave 1,095 and 1,606
hold buffers. The testbench is now locked as release 1.1 and later have it, with the run
``reset_release`` that release 1.1 added, so release 1.0's testbench differs from the locked copy
and its lock check fails. Every other check passed on release 1.0's build.

Review draws
------------

After the release, the drc and mutants checks were run again on the release build with other
draws (``--only drc --seed N`` for seeds 2 to 6, ``--only mutants --seed 2``). These runs are
reviews, not sign-off.

Each drc draw ran the deck on 56 of the die's 276 windows and passed, with 49,941 to 52,495
markers in 14 or 15 rules that stock blocks also break, which are not judged. How far the six
draws (the release's and these five) overlap was not counted.

The mutants draw passed the bars (29 of 30 caught, 3 proved equivalent; control 17 of 20, 1 set
aside) and left four survivors that sign-off's own draw did not make:

.. code-block:: text

   survivor 3 (all): rtl/enc_ahb_slave.v:81: 'current_state == STATE_CHECK' stuck at 1,
     in the logic of u_ahb.access_data
   survivor 96 (control): rtl/enc_param_store.v:70: u_param_store.read_any stuck at 1 as the
     condition of 'pm_rdata <= ram_rdata;', in the logic of u_param_store.pm_rdata
   survivor 100 (control): rtl/enc_stream_in.v:179: 'checked & rev_enable & !seam_step &
     !slot_ready & free_found' stuck at 1 ..., in the logic of u_stream_in.slot_full
   survivor 109 (control): rtl/terceira_enc.v:161: 'a0_valid | act_busy | mac_busy' stuck at 0,
     in the logic of u_sequencer.pipe_empty

The first three remove a load condition of a register that is read only while a qualifier holds
(the AHB write data through the data phase, the parameter read data with its valid tag, the full
flag of a slot that is taken again before it is read), so they are probably equivalent; this was
not proven. The fourth widens the known pipeline-empty survivor from the A0 register to the
activation and multiply stages. Release 1.1 catches survivors 3 and 100 with new checks and lists
96 and 109 as open (record Mutant survivors).

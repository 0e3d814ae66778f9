Terceira-ENC design review
==========================

Before design work the Terceira-ENC architecture was checked against the Terceira-ENC requirements
by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the
budgets. Every fault below was shown with a failing case, and the architecture was fixed for each.
The last column names the testbench run (``+test=NAME``), script, sign-off check or run record
that checks the fix. The testbench is built at five lanes, and tests/run_lanes.sh runs its
workload at three and four. The sign-off results are those of the whole sign-off runs of the routed
design described in the Whole sign-off record; its release run ends with SIGNOFF PASS, with
setup +21.8 ps at the slow corner and hold +8.5 ps at the fast corner. Paths through the SRAMs rest
on their typical-only timing views, so their slack is an estimate. The fixes of the second table replace
those of the first where both touch the same logic.


Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall freezes the activation register one edge after a bank read. The bank's enable
       falls at that edge, its model drives X, and the activation register loads X when the stall
       ends. Partial-sum reads, shadow-weight rows and parameter rows fail the same way.
     - serious
     - A macro with a read in flight never sees an edge with its read enable low. The final form
       gates the macro clock with the stall (second table, case 1).
     - ``+test=stalls``, ``+test=workload``, and sign-off's gate-level simulation check, which
       ran every testbench run on the synthesized and the final netlist and passed
   * - R2
     - The kit's SRAM models OR a write into the old word, so from the seventh step a reused
       line-buffer slot returns old OR new data. The regfile model has single-port pins while its
       LEF and Liberty are 1R1W.
     - serious
     - Own macro models from the Liberty pins, with overwrite, the old word on the output after a
       write edge or a read and write of one address, and X after an edge with the read enable
       low. Sign-off uses them.
     - tests/run_macro_models.sh, every testbench run, which uses these models, and sign-off's
       gate-level simulation check, which ran every testbench run on the synthesized and the
       final netlist and passed
   * - R3
     - At three and five lanes a word's four channels come from two groups up to 1,152 cycles
       apart, and the write port has no byte strobes.
     - serious
     - A 128-entry pending-channel buffer in the output port, built only when ``LANES`` is not 4
       and counted in the cells.
     - every testbench run at five lanes, tests/run_lanes.sh at three lanes
   * - R4
     - An AHB read of a register during a 10 us core reset holds ``hreadyout`` low for about 3,600
       ``hclk`` cycles and stops the fabric.
     - serious
     - ``rst_n`` gets a synchronizer in the ``hclk`` domain. While it shows reset the slave raises
       no request and answers with the two-cycle ERROR. ``hreadyout`` is low for one handshake at
       most.
     - ``+test=reset_core``
   * - R5
     - ``hresetn`` falls just after a request rises. The request's address and data clear at the
       next ``hclk`` edge while the core samples them, and the core writes 0 to CTRL.
     - serious
     - The request hold registers have no reset, no new request is raised until the acknowledge
       reads low, and the minimum ``hresetn`` length covers a full handshake.
     - ``+test=reset_fabric``, with a reset in every cycle of a write and the next access in
       each of the four cycles after release
   * - R6
     - At 4 beams the gate of the next step is due 32 cycles after the step starts, while the
       single-port parameter SRAM must deliver 32 attention rows and 16 shadow-weight rows.
     - serious
     - The first attention layer accumulates group by group, the sequencer waits for the gate
       before a tap-8 pass, and the minimum beam count (8) is derived from the partial-sum
       distance, the weight loader's reads and the attention wait.
     - ``+test=minbeams`` (B = 8), the partial-sum assertion in every run
   * - R7
     - Bias, a 25 x 16 multiply, the gate multiply, shift, round and clamp need about 2,400 ps of
       logic, against about 710 ps a stage in three stages.
     - serious
     - The scale times the gate is formed once per channel and step, so one multiply a beam
       remains, in five stages.
     - the placed timing of the Placement at five lanes record (+21.7 ps worst setup slack) and
       the routed sign-off slack of the Whole sign-off record (+21.8 ps setup at the slow corner,
       +8.5 ps hold at the fast corner)
   * - R8
     - ``scan_en`` held by case analysis in both modes blocks timing through every clock gate, so
       shift hold is never repaired.
     - serious
     - In scan shift only ``test_mode`` is held. ``scan_en`` is a timed input with its own buffer
       tree.
     - sign-off's slack check in mode shift at the fast corner, which passed, and the scan shift
       simulation (scripts/scan_shift.py), which passes on the routed netlist through seven
       chains of 1,415 to 1,416 flops on ``clk`` and one of 324 on ``hclk``
   * - R9
     - A reset asserted while a pixel or a word is offered can complete the transfer in that cycle.
     - minor
     - ``s_axis_tready`` and ``wr_valid`` are gated by the core's synchronized reset, so no
       transfer completes while the logic behind the port is in reset.
     - ``+test=reset_core``, ``+test=reset_release``, ``+test=test_mode`` (a word waiting when
       the reset falls)
   * - R10
     - A change of dilation or beam count between two revolutions reaches the first revolution's
       seam outputs, which are computed after the second has started.
     - minor
     - Enable, dilation, beam count and length are latched at the first pixel into a context
       that stays with the revolution.
     - ``+test=config_change``
   * - R11
     - The stall budget assumed 45 ps clock to output and 80 ps of earlier gate clock.
     - minor
     - With 90 ps and up to 200 ps, about 475 ps remain after derate for up to 240 um of wire.
     - the placed timing of the Placement at five lanes record (+132 ps from the ready and level
       registers), the routed sign-off slack, and the stall reach check on the routed layout
       (+150.1 ps, Stall reach record)
   * - R12
     - One activation register driving every lane leaves about 25 ps for the multiplier in M1.
     - minor
     - One register copy a lane, and the multiply split over M1 and M2.
     - the placed timing of the Placement at five lanes record, where the setup repair closed a
       13.3 ps miss into M1, and the routed sign-off slack
   * - R13
     - The first outline of 220 by 110 um holds 13,882 um2 of cells and macros at 57.4%.
     - minor
     - The outline is computed from the measured cell area, a die exactly twice as wide as high at
       53% over the core.
     - scripts/check_floorplan.py, which passed on both placements of the Placement at five
       lanes record
   * - R14
     - The seam and stream figures were wrong at three lanes.
     - minor
     - Corrected. Two line-buffer slots are free when the seam starts, so the stream never pauses,
       and its writes use 1.6% of the bank cycles at the compute pace of five lanes.
     - ``+test=workload`` (67.3 cycles a pixel), tests/run_lanes.sh (101.2 at three lanes, 74.5
       at four)
   * - R15
     - The pattern ``h*`` in the port limits also matched ``hclk`` and ``hresetn``, and the static
       drop was judged at the typical corner.
     - minor
     - The AHB ports are listed by name, and the drop is judged at the slow corner.
     - the early sign-off constraint checks of the First synthesis record, and sign-off's ir
       check at the slow corner, which passed
   * - R16
     - A planned size of 100,000 cells lets synthesis reach 150,000 unnoticed.
     - minor
     - None. The limit is twice the estimate because synthesis settings alone move the count by
       half. The lane count is set at first synthesis to come nearest 50,000 placed cells, which
       gave five lanes (38,364 synthesized, about 46,000 expected after placement).
     - the First synthesis record, and the Whole sign-off record (43,742 placed cells)


Changed architecture
--------------------

The fixes above changed the stall, the reset and the word assembly. The changed architecture was
checked the same way and showed these faults. The last row comes from the routed layout's records,
after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A bank keeps its read enable during a stall, but the frozen address at its pins is already
       that of the next beat. The stalled edge reads that beat's word over the one waiting for the
       activation register, so one word is lost and the next is used twice.
     - serious
     - The bank and regfile clocks are gated with the stall while a read is in flight, so the
       macro sees no edge and keeps its output.
     - ``+test=stalls``, ``+test=workload``
   * - 2
     - The reset synchronizer asserted its output asynchronously into synchronous resets. A reset
       arriving just before a ``clk`` edge reaches some flops of a counter before the edge and
       others after it, on a path that no timing check covers.
     - serious
     - Assertion and release both pass through the two flops of each domain's synchronizer.
     - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_release`` (releases at random
       phases of both clocks), and ``+test=test_mode`` for the bypass in test mode
   * - 3
     - With the parameter store frozen by the stall, an AHB parameter access during a long low
       ``wr_ready`` waits for the write port and holds ``hreadyout`` low without limit.
     - serious
     - The parameter store, the weight loader and the attention engine are kept outside the
       stall.
     - ``+test=stalls``, which holds ``wr_ready`` low for 5,000 cycles with the output FIFO
       full while 62 AHB accesses, parameter rows among them, complete within the
       ``hreadyout`` bound
   * - 4
     - At five lanes group 3 completes words 3 and 4 in the same beat, two FIFO pushes in one
       cycle.
     - serious
     - The pending buffer stores the upper word whole with a flag for its beam, and the next
       group's tap-0 pass sends it, beam by beam.
     - every testbench run at five lanes, tests/test_model.py (five-lane word order)
   * - 5
     - An early ``s_axis_tuser`` leaves the sequencer waiting for steps that never arrive, while
       the stream slave holds the new revolution's first pixel for a slot that only those outputs
       would free.
     - serious
     - The early start aborts the revolution. The pipeline drains, a flush clears the sequencer,
       slots, contexts and attention state, and the held pixel starts the next revolution.
     - ``+test=framing``, ``+test=aborts`` (early starts in a line-buffer step and in the seam
       steps, at random pauses of the source)
   * - 6
     - The output FIFO has four entries, but under the stall rule its level reaches three only by a
       push without a pop, so with the registered ready low, and the stall then holds every push
       until a pop. The fourth entry never holds a word.
     - minor
     - The FIFO has three entries. The stall rule is unchanged.
     - ``make fifo-bound``, which fails on a push into a full FIFO and fires on a copy whose stall
       waits for a level of four (Output FIFO depth record)


Monitor route
-------------

Release 1.1 gives the monitor keep-out a route to the north edge and supply pins (Floorplan, in the
specification). That change was checked the same way, from the requirements and the specification
alone, and showed these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The monitor's 1 mW (1.59 mA a rail at 0.63 V) is no load in sign-off's drop analysis, and
       the block's drop at the monitor's pins has no limit. The drops of the block and of the
       monitor's own grid add, so a block within 2.5% can leave the monitor's cells beyond it.
     - serious
     - The monitor supply check draws 1 mW at the ten strap pins and holds the block's drop there
       to 2.0%, which leaves 0.5% to the monitor's grid. The block's worst drop with that load is
       held to 2.5% as well.
     - ``make check-monitor-supply`` in ``make signoff`` (Monitor route record)
   * - M2
     - The abstract's writer covers each occupied layer with one obstruction over the outline, so
       the keep-out and the route are closed on M5, and the straps over the keep-out are written as
       obstructions, not as ports of VDD and VSS. The top can then reach neither.
     - serious
     - The straps over the keep-out are pins of the block in the database, so the abstract writes
       them as ports. The obstructions are cut at every blockage of the block, the keep-out on M1
       to M5 and the route on M5.
     - the views check in ``make handoff`` (route clear of the block, LEF open there, pins equal to
       the DEF's), the monitor trial, and the floorplan check in CI
   * - M3
     - "Five straps of each net" holds only for some offsets of the M5 straps, since a sixth pair
       can fall inside the keep-out or across its east edge. No strap or track coordinates are
       given to the monitor's designer.
     - minor
     - The integration notes list each strap pin with its net and x, the keep-out's edges and the
       route's tracks. The floorplan check requires M5 pins of both nets over the keep-out.
     - integration notes (Connecting the monitor), ``make place-check``
   * - M4
     - The stated reason for the north edge, that the south edge carries the AHB, clock and test
       ports, does not hold at the route's x, since those ports start about 10 um further east.
     - minor
     - The reason is the measured M5 wiring of the release 1.0 layout on each side of the keep-out
       (103 um north against 364 um south in the route's gap).
     - the specification (Floorplan), Monitor route record

Release 1.2
-----------

The review of release 1.1 found one fault in its hand-off views, and two gaps that keep its base
layers from carrying later changes. Release 1.2 fixes all three.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In mode ``shift`` at FF, with the ports driven ideally, ``hresetn`` misses its 0 ps hold
       budget by 0.3 ps in both timers and in the hand-off model. The flow repaired hold only under
       the SDC's driving cells, which delay the data by about 12 ps, while the models are written
       without them.
     - serious
     - The repair stage on the routed database also times modes ``func`` and ``shift`` without
       the driving cells at both corners and repairs the misses found there.
     - the views check in ``make handoff`` (every input of the four models holds with an ideal
       driver; Views check record)
   * - R2
     - The block has no spare cells, so a functional fix after the base layers needs a whole new
       layout.
     - serious
     - 33 clusters of 20 spare cells are fixed in the rows ahead of placement, within 20 um of
       every point of the rows, with tied inputs and open outputs, off the scan chains and out of
       repair.
     - ``make spare-report`` in ``make checks`` and CI; the floorplan, scan shift, SLVT and hold
       class checks count the spares apart (Spare cells record)
   * - R3
     - The macro clocks branch off the register tree at whichever buffer the tree builder puts two
       levels below the port. In release 1.1 that buffer moved 16 um, the macro clocks arrived 6 to
       17 ps later at FF, and hold buffers rose from 1,095 to 1,606.
     - minor
     - A trunk of fixed buffers planned from the macros and the clock port clocks every macro and
       macro gate, and the register tree is built without them.
     - ``make clock-arrival`` and ``make hold-classes`` in ``make signoff`` (Clock tree record,
       Macro clock trunk)


Change 1
--------

Release 1.3 adds the saturation flag as a metal-only change on the base layers of release 1.2
(Terceira-ENC specification, Saturation flag). The review of the change's plan found three cases,
and the change carries the fix of each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The flag's clock leaf is chosen for functional skew and the flop then joins the nearest
       chain, so its chain neighbours sit on other leaves. At FF an SDFHx1 gives about 27 ps from
       clock to output against 6.8 ps of SI hold and 8 ps of uncertainty, and links between
       leaves were measured down to -14.2 ps. Only spare inverters and one buffer a cluster are
       left for delay. On the ``hclk`` chain, hold between the two clocks is not timed in shift,
       so a miss would go unreported.
     - serious
     - The layout stage first picks a live ``clk`` leaf, then puts the flop between two
       consecutive flops of that leaf's own segment of a ``clk`` chain, and times both new links
       in shift at FF before routing.
     - ``make eco-place-timing`` and ``make eco-timing`` (both links in shift at FF), sign-off's
       slack in shift at FF on the changed layout, and the scan shift simulation through the
       changed chain in ``make eco-checks`` (Change 1 record)
   * - C2
     - At three and five lanes a word's channels come from two groups, and computed channels wait
       in the pending buffer. An abort flushes them, so a clip in channel 17 sets the flag while no
       sent word holds a clipped value.
     - serious
     - The flag is defined on values computed at R5, and the specification gives the range that an
       abort allows, at most one word a beam.
     - the patched testbench's abort run at three, four and five lanes with clips before and after
       the abort (Change 1 record)
   * - C3
     - Release 1.2's own checks reject a used spare. The scan shift check fails on a spare flop on
       a chain, the floorplan and placement checks count one flop too many, the spare report fails
       on a spare input off its tie, and the hold class check fails on a hold buffer on a path
       into a spare, so the changed chain would never be simulated.
     - serious
     - The layout stage writes the list of the spares that it used, under their own names, and
       every own check reads it. Used spares count as design cells, the changed chain is one flop
       longer with one more inversion, and the remaining spares are judged for reach and mix.
     - every own check passing on the changed layout in ``make signoff``, and failing on lists
       that omit a used spare (``make eco-spare-faults`` on the changed layout, ``make
       spare-use-faults`` on a test layout; records Change 1 and Spares used by a change)

Change 2
--------

Release 1.4 lowers the block's power on all layers, with change 1 taken into the RTL
(Terceira-ENC specification, Clocks, resets and scan). The review of the plan found five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Operand isolation or a per-beat selection at the multiplier inputs adds about 30 ps to the
       multiply stage, the stage with the least setup margin, and saves little, since the
       products already load only on a valid beat that is not stalled.
     - serious
     - No operand isolation. The multipliers take every operand from a register, and the M1 to M3
       stage sits behind a clock gate of its own instead.
     - sign-off's setup at SS on the routed layout (+30.5 ps in the development run); in the
       flow's routed report the adder tree's ends are at +30.4 ps and more, and no M1 or M2 end is
       among the 20 worst (Power recovery record)
   * - P2
     - Gates that close when no pass runs also stop the synchronous resets, so the pipeline's
       valid registers keep random values after a core reset while idle.
     - serious
     - Each datapath unit's gate opens while the synchronized core reset is asserted and while a
       valid beat enters or sits in the unit, and the output port, weight loader, attention unit
       and parameter store are not behind these gates.
     - the four-state reset check (``make check-reset-x``) and sign-off's ``gatesim`` from random
       starts and from all ones, on the synthesized and the routed netlist
   * - P3
     - With three taps accumulated a beam, words leave every third cycle in a group's last pass,
       which the locked saturation and stalls runs are not timed for.
     - serious
     - The pass order is unchanged: release 1.4 does not accumulate taps in registers, so a
       group's last pass sends one word a cycle.
     - the locked saturation and stalls runs at three, four and five lanes (sign-off ``bench``,
       ``make lanes``)
   * - P4
     - A rise of 10% in cell area does not fit the fixed outline, and three taps of active and
       shadow weights alone add about 370 um2.
     - serious
     - The area cap is the floorplan check's band, about 400 um2 of synthesized cells. Release 1.4
       adds no register for power and 77 um2 of cells.
     - the floorplan check (``make final-check``, utilization of the netlist 52.65%) and
       sign-off's ``size``
   * - P5
     - Tests outside the locked testbench do not count at a release, and a mutant that holds a
       new power enable on changes no output.
     - minor
     - Coverage and mutants ran on the RTL with change 1 folded in before the power work and after
       each of the three RTL changes, on the locked testbench alone. Every draw passed the bars,
       with the three survivors that stand since release 1.2 and no new one.
     - sign-off's ``coverage`` and ``mutants`` in the release run with ``--release``, and the runs
       of each step (Power recovery record)


Change 3
--------

Release 1.5 adds a 1.3 GHz grade on one layout, signed off at 769 ps beside the 867 ps grade
(Terceira-ENC specification, Speed grades and Stall). The review of the plan found six cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A FIFO pop taken from a registered ``wr_ready`` sends a word twice and loses the next.
     - serious
     - The pop stays on the raw ``wr_ready``. The level, read pointer and occupied flag have their
       next values for a pop and for none formed from registers and the push, and ``wr_ready``
       selects between them.
     - the locked workload and stalls runs at three to five lanes (sign-off ``bench``, ``make
       lanes``), ``make fifo-bound``, and the write port's input budget at both grades in ``make
       check-ports``
   * - V2
     - Copies of the ready register alone do not restore the stall's reach, since the almost-full
       flag stays one register that takes the pop from the port.
     - serious
     - The almost-full flag is registered from the level and the push, without the pop, which
       gives the same stall. Both registers are copied once for each of nine regions, the ready
       copies stand within 100 um of the ``wr_ready`` pin, and each region's stall is one gate
       and the last input of its enables. The stall's latency is unchanged.
     - ``make check-stall`` at both grades (every copy timed, pairs checked), the floorplan check
       (``make final-check``: copies within 100 um of the pin by wire), ``make fifo-bound`` and
       sign-off's setup at 769 ps
   * - V3
     - The 1.3 GHz configuration's benches would run at 867 ps.
     - serious
     - ``signoff/terceira_enc_1300.toml`` names ``design_1300.json``, whose first clock is ``clk``
       at 0.769 ns. The project's benches with a fixed period take it from ``CORE_PERIOD_PS``.
     - sign-off's ``bench``, ``gatesim`` and ``power`` in the 1.3 GHz configuration (period items
       of the ``power`` check), and ``make grade-config`` (CI)
   * - V4
     - The 1.3 GHz power goal has about 1 mW of room, and the plan weighed new stages at the other
       grade.
     - serious
     - Power is measured at 769 ps at each step, after the tree and routed, and recorded at both
       grades. No class needed a new stage, so the budget went to the stall copies and the
       closure.
     - sign-off's ``power`` and goal ``power_mw`` in ``signoff/terceira_enc_1300.toml``, and the
       steps of the speed grade record
   * - V5
     - The failing classes were timed on a layout closed for 867 ps.
     - serious
     - Release 1.4's RTL was synthesized, placed and repaired at 769 ps first, and timed class by
       class. Every class closed at placement, so none took a register.
     - ``make place-classes`` and ``make cts-classes`` on that baseline (speed grade record,
       Baseline at 769 ps)
   * - V6
     - The floorplan band leaves 337 um2 of synthesized cells, and the plan set no area cap.
     - serious
     - The floorplan check's band of 53% plus or minus one point is the cap. Synthesis at 769 ps
       keeps release 1.4's settings.
     - the floorplan check (``make place-check`` in CI, ``make final-check``) and sign-off's
       ``size``


Change 4
--------

Release 1.6 lays release 1.5's netlist out again in a square outline, signed off at both grades
beside the block (Terceira-ENC specification, Square outline). The review of the plan found two
cases, W1 and W2, and the review of release 1.5 three, S1 to S3. Two more came up in the square's
first layout runs, W3 and W4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With 2 um halos the fourth north bank column reaches x = 80.0 um, past the keep-out's east
       edge, so a regfile placed just east of the keep-out overlaps bank 3, and the 23 um between
       the keep-out and the bank cannot take its 33.6 um height.
     - serious
     - The regfiles start east of whichever reaches further east, the keep-out or the banks'
       halos, at the block's place against the keep-out or a whole 10.8 um further east, so their
       pins meet the tracks as in the block (x = 84.452 um in the square, unchanged in the
       block). At 83.96 um the pin vias broke the spacing to the regfiles' supply bars.
     - sign-off's ``macros`` in ``terceira_enc_sq`` and ``terceira_enc_sq_1300``, the floorplan
       check (``make place-check OUTLINE=square`` in CI), sign-off's ``routing`` and ``drc`` (which
       failed at 83.96 um), and the bank multiplexer path's wire and slack at placement (``make
       place-timing``, square outline record)
   * - W2
     - With the block's M5 strap offset the square's straps fall 0.216 um further west against the
       keep-out: eleven strap pins, VDD straps over the block's VSS pins and the route four tracks
       west, so a monitor drawn for the block would short the supplies.
     - serious
     - The square's straps keep the block's phase against the keep-out (M5 offset 0.516 um).
     - ``make monitor-interface`` (the abstract's shapes over the keep-out and across the route,
       from the keep-out's corner, held to the block's), seen to fail on a square built with the
       block's offsets, and ``make monitor-interface-test`` in CI
   * - W3
     - With only the M5 phase kept, the M9 supply pins over the square's keep-out lie elsewhere
       than the block's (one VDD and two VSS against two VDD and one VSS).
     - minor
     - Every strap layer, M5 to M9, keeps the block's phase against the keep-out.
     - ``make monitor-interface`` on the square (failed on the first square layout with six M9
       differences, square outline record)
   * - W4
     - At half the height the square's keep-out sits 23.22 um higher than the block's, not a
       whole number of M4 tracks (0.048 um), so the monitor's M4 shapes fall off the tracks. The
       monitor trial's stand-in routed with five spacing violations.
     - serious
     - The keep-out's corner stands nearest its nominal place on a grid of 0.432 by 2.16 um in the
       block's phase, so the square's keep-out sits 0.54 um higher and moves by whole sites, row
       pairs and tracks. The block's keep-out is unchanged.
     - the monitor trial on the square (``make handoff OUTLINE=square``), the floorplan check
       (keep-out place) and ``make monitor-interface``
   * - S1
     - Power at the sensor's pace is not measured at 1.3 GHz.
     - minor
     - The paced bench takes the sensor's pixel time in whole cycles of the grade (124 at
       769 ps), with a paced configuration at 769 ps.
     - ``make paced-power`` at both grades on both outlines against 35.65 mW, and ``make
       paced-config`` (CI)
   * - S2
     - The interface's bounds on ``s_axis_tready`` low for a stall, the seam, an abort and a reset
       come from reading the RTL, and no test asserts them.
     - serious
     - The paced bench judges each low stretch by its cause, in a run that drives each cause, with
       a control one cycle under its closest stretch that must fail. The seam-store wait cannot
       occur and is shown as the take alone.
     - ``make tready-bounds`` at both grades (CI at 769 ps), table in the Terceira-ENC interface,
       Stream input
   * - S3
     - The flow's multi-corner sessions read one end at -1.6 ps of hold at FF where sign-off reads
       +9.0 ps.
     - minor
     - The cause is the router's default of timing a gate's inputs that carry one signal as
       switching together, in mode func only. The stage timing reports time each input alone and
       read +9.32 ps. The routed repair and the Vt swap keep the default, since the change would
       move the block's layout, and still pad that end.
     - the flow hold record, and ``make final-timing`` on both outlines

Terceira-ENC design review
==========================

Before design work the Terceira-ENC architecture was checked against the Terceira-ENC requirements
by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the
budgets. Every fault below was shown with a failing case, and the architecture was fixed for each.
The last column names the testbench run (``+test=NAME``), script or run record that checks the
fix, and says so where no check has run yet. The testbench is built at five lanes, and
tests/run_lanes.sh runs its workload at three and four. The fixes of the second table replace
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
     - ``+test=stalls``, ``+test=workload``
   * - R2
     - The kit's SRAM models OR a write into the old word, so from the seventh step a reused
       line-buffer slot returns old OR new data. The regfile model has single-port pins while its
       LEF and Liberty are 1R1W.
     - serious
     - Own macro models from the Liberty pins, with overwrite, the old word on the output after a
       write edge or a read and write of one address, and X after an edge with the read enable
       low. Sign-off uses them.
     - tests/run_macro_models.sh, and every testbench run, which uses these models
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
     - ``+test=reset_fabric``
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
     - no record yet of timing after placement. The First synthesis record gives estimates only.
   * - R8
     - ``scan_en`` held by case analysis in both modes blocks timing through every clock gate, so
       shift hold is never repaired.
     - serious
     - In scan shift only ``test_mode`` is held. ``scan_en`` is a timed input with its own buffer
       tree.
     - not run yet. Sign-off times the shift mode at the fast corner, and the scan shift
       simulation of every chain is still to be written.
   * - R9
     - A reset asserted while a pixel or a word is offered can complete the transfer in that cycle.
     - minor
     - ``s_axis_tready`` and ``wr_valid`` are gated by the core's synchronized reset, so no
       transfer completes while the logic behind the port is in reset.
     - ``+test=reset_core``, ``+test=reset_both``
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
     - no record yet of timing after placement
   * - R12
     - One activation register driving every lane leaves about 25 ps for the multiplier in M1.
     - minor
     - One register copy a lane, and the multiply split over M1 and M2.
     - no record yet of timing after placement. The First synthesis record estimates -30 ps into
       M1 at five lanes.
   * - R13
     - The first outline of 220 by 110 um holds 13,882 um2 of cells and macros at 57.4%.
     - minor
     - The outline is computed from the measured cell area, a die exactly twice as wide as high at
       53% over the core.
     - scripts/check_floorplan.py on the placed design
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
     - the early sign-off constraint checks of the First synthesis record. The drop check has not
       run yet.
   * - R16
     - A planned size of 100,000 cells lets synthesis reach 150,000 unnoticed.
     - minor
     - None. The limit is twice the estimate because synthesis settings alone move the count by
       half. The lane count is set at first synthesis to come nearest 50,000 placed cells, which
       gave five lanes (38,364 synthesized, about 46,000 expected after placement).
     - the First synthesis record


Changed architecture
--------------------

The fixes above changed the stall, the reset and the word assembly. The changed architecture was
checked the same way and showed these faults.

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
     - ``+test=reset_core``, ``+test=reset_fabric``, ``+test=reset_both``
   * - 3
     - With the parameter store frozen by the stall, an AHB parameter access during a long low
       ``wr_ready`` waits for the write port and holds ``hreadyout`` low without limit.
     - serious
     - The parameter store, the weight loader and the attention engine are kept outside the
       stall.
     - in part. ``+test=reset_core`` and ``+test=reset_fabric`` make parameter accesses while
       ``wr_ready`` drops for up to four cycles, under the ``hreadyout`` bound. No run holds
       ``wr_ready`` low for long.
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
     - ``+test=framing``

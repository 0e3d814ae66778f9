Whole sign-off
==============

Two whole runs of the sign-off command were made on the routed five-lane layout, one after the
other, with slack-only runs between them.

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


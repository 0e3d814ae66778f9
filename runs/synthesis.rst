First synthesis
===============

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) at three, four and five
lanes with ``make synth-lanes``. Each netlist was then proved equal to the RTL with
``make eq LANES=N``, and the constraints were held to the specification's limits by the early
sign-off run on the four-lane netlist.

Settings
--------

The constraints are read in mode ``func``: ``clk`` at 867 ps and ``hclk`` at 2.5 ns, with the
port budgets, uncertainties and derates of the specification. Cells come from the LVT
libraries, with a small SLVT set priced by its leakage, and the macros' typical views. Every
register keeps its RTL name and polarity, so that the sign-off RTL check can follow it. The
datapath enables, the stall among them, become clock gates on ``ICGx2_ASAP7_75t_L``.
``DFFHQx4`` and the other flops without a scan twin are not used.

Results
-------

Cells are standard cells without the ten macros. Slack is the layout estimate that synthesis
builds for, with wires, a clock tree and port buffers counted.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Inverters
     - SLVT
     - Cell area (um2)
     - Estimated slack (ps)
   * - 3
     - 27,425
     - 7,648
     - 510
     - 8
     - 5,489
     - 1.7%
     - 4,502
     - -18
   * - 4
     - 26,669
     - 5,752
     - 310
     - 8
     - 6,340
     - 2.5%
     - 4,020
     - -13
   * - 5
     - 38,364
     - 10,286
     - 618
     - 8
     - 7,884
     - 1.7%
     - 6,222
     - -32

The ten macros add 6,742 um2 at every lane count. Three lanes come out larger than four,
because the 128-entry pending-channel buffer adds 3,072 flops at three lanes and 4,096 at five.

Placed size
-----------

Placed counts are assumed to be 20% above the synthesized ones, the middle of the 10 to 25%
that buffering, the clock tree and hold repair usually add (scan replaces flops one for one).
Hold repair at the macro pins alone may take about 4,000 cells, five buffers on each of the
roughly 800 timed macro inputs, so the upper end of the range is the likelier one.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized
     - Placed at +10%
     - Placed at +20%
     - Placed at +25%
   * - 3
     - 27,425
     - 30,200
     - 32,900
     - 34,300
   * - 4
     - 26,669
     - 29,300
     - 32,000
     - 33,300
   * - 5
     - 38,364
     - 42,200
     - 46,000
     - 48,000

Five lanes come nearest 50,000 placed cells over the whole range. Four lanes stay about a third
below the estimate. The lane count is not changed by this record.

Worst paths
-----------

The worst paths by the layout estimate are the write port outputs, from the FIFO read pointer
through the four-entry read multiplexer to ``wr_addr`` and ``wr_data``. Synthesis counts port
budgets from the clock source, so an output loses the estimated tree depth (149 ps at four
lanes). Sign-off counts them from the mean clock arrival at the registers and gives that time
back, so these misses are not expected after the clock tree.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slack (ps)
     - Start
     - End
   * - 3
     - -18
     - ``u_out_port.read_pointer[0]``
     - ``wr_addr[18]``
   * - 3
     - -17
     - ``u_mac_array.active[82]``
     - ``u_mac_array.g_lane[1].low_product[2][10]``
   * - 4
     - -13
     - ``u_out_port.read_pointer[0]``
     - ``wr_addr[15]``
   * - 4
     - +16
     - ``u_attention.info2_channel[0]``
     - ``u_attention.g_hidden[3].term[15]``
   * - 5
     - -32
     - ``u_out_port.read_pointer[1]``
     - ``wr_data[26]``
   * - 5
     - -30
     - ``u_act_store.a1_act[49]``
     - ``u_mac_array.g_lane[0].low_product[6][10]``

The second row of each lane count is the worst path between registers. At three and five lanes
it ends in the first multiplier stage (M1). At four lanes it is the attention layer's
hidden-unit product.

A timing of the netlist alone, with ideal clocks and wires by fan-out, reads worse: -534 ps at
three lanes and -263 ps at five, from ``u_requant.r5_beat[19]`` to the pending-channel buffer
(``u_out_port.g_pending.pending[0][*]``), whose 128-entry write nets are left unbuffered for the
layout to build, and -51 ps at four lanes, from ``u_attention.g_lane[1].cs_value[10]`` to
``u_requant.g_lane[1].value_high[31]`` (the requantization product).

Checks
------

* Equivalence with the RTL passed at three, four and five lanes, with ``scan_en`` held at 0.
  The RTL reads past the end of three tables (``source_bank`` and ``source_half`` in the
  sequencer, ``pooled`` in the attention unit), which simulation gives as x. The proof lets
  those x take any value. A five-lane proof on an earlier revision of the sequencer ended
  without an answer after 12 minutes; the current RTL proves in about two minutes.
* At three and five lanes synthesis warns that a four-state run of the netlist from power-up
  can show x where the RTL has a value. The logic is right for 0 and 1.
* The early sign-off run on the four-lane netlist passed the sdc, constrained and exceptions
  checks in both modes. A first version of the constraints failed exceptions on a false path to
  ``scan_out``, which is tied low until the chains are stitched. The scan outputs now have a
  budget in every mode instead.

Not checked here: timing after placement and the clock tree, hold, and the SLVT share after
repair. All slack figures rest on the macros' typical-only views with a 10% derate, so they are
estimates.

Placement at five lanes
=======================

The five-lane netlist of the current RTL was placed on the 226.8 by 113.4 um outline, with
every flop swapped for its scan twin, the eight chains stitched, and the 618 clock gates in.
Timing was read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and the layout mode of
the constraints.

.. list-table:: Netlist
   :header-rows: 1

   * - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Synthesis estimate (ps)
   * - 40,293
     - 10,286
     - 618
     - 6,356
     - -30

First run
---------

The first placement missed the 867 ps clock by 94 ps, against the 43 ps (5% of the period)
that a placement may miss. Four endpoints failed:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit and stage
   * - -93.5
     - ``u_attention.info2_channel[0]``
     - ``u_attention.g_hidden[5].term[9]``
     - attention, layer-1 product of hidden unit 5
   * - -13.3
     - ``u_mac_array.active[153]``
     - ``u_mac_array.g_lane[2].low_product[3][10]``
     - array, first multiplier stage (M1)
   * - -4.2
     - not recorded
     - ``u_attention.g_hidden[1].term[14]``
     - attention, layer-1 product of hidden unit 1
   * - -2.2
     - not recorded
     - ``u_attention.layer2_sum[19]``
     - attention, layer-2 adder chain

The worst path is not a long path. Its last full adder drives the gate in front of the register
across 20 um, because placement pulled that gate toward its other inputs:

.. code-block:: text

   Fanout  Cap    Slew   Delay    Time   Description
        1   4.87  232.66  190.14  801.32 v _55301_/SN (FAx1_ASAP7_75t_R)
        1   3.09  108.70   88.85  890.16 ^ _55302_/Y (OAI22x1_ASAP7_75t_R)
                                  -93.52  slack (VIOLATED)

The adder sat at (175.3, 15.1) um and the gate at (155.8, 12.4) um, so 3.8 fF of the 4.9 fF
load is wire. The net is within the cell's load and slew limits, so the repair of slew and
load that placement runs left it alone. The other three misses are within 14 ps. Only the endpoints of the last two were kept from
this run, which the next placement replaced. The
pending-channel buffer of the output port, whose write nets have 128 loads, was not among the
failing paths: its write nets were buffered, and its worst entry had 190 ps to spare.

Fix
---

A setup repair now closes the placement stage, after detailed placement and before the
placed database is written (flow/place_repair.tcl). It aims at 5 ps of slack, repairs setup
only, since hold waits for the clock tree, and legalizes again. It repaired the five failing
endpoints. On the way it took out 478 buffers and put in 290, and resized 5,094 gates, 4,209
of them to another threshold voltage (mostly RVT, where slack allowed).

Placement was run a second time on the floorplan with a strip of rows above the north banks
(see the clock tree record). Without the repair that placement met timing by 0.5 ps, so the
94 ps miss of the first run was the placement of one gate. The remaining near misses are the
array's first multiplier stage and the attention layer-1 products.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Instances
     - Utilization
     - SLVT
   * - First floorplan, no repair
     - -93.5
     - -113.3
     - 44,588
     - 56.8%
     -
   * - First floorplan, with repair
     - +23.2
     - 0
     - 44,400
     - 56.8%
     - 6.1%
   * - Clock strip, no repair
     - +0.5
     - 0
     -
     -
     -
   * - Clock strip, with repair
     - +21.7
     - 0
     - 44,289
     - 56.8%
     - 12.5%

Instances count taps. Utilization counts cells, taps and macros over the core.

Known risks at this stage, with the final placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Into the pending-channel buffer
     - +190
   * - Attention layer-2 adder chain
     - +88
   * - Attention layer-1 products
     - +49
   * - Stall from the ready and level registers
     - +132

Not checked here: hold, which waits for the clock tree, and the port budgets, which count from
an ideal clock until the tree is built. The floorplan and scan check passed on both placements.

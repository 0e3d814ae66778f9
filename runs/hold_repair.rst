Hold repair by class
====================

The signed-off layout of commit 5a717b3 carried 10,606 hold buffers among its 54,019 placed
cells. 4,470 of them came from raising the flow's hold repair margin from 10 to 20 ps across
the whole design, after routing had moved one scan port path to -0.2 ps at FF. This record
counts the hold buffers by the class of endpoint that they serve, fixes each class at its cause,
and adds a repair stage on the routed database for what routing moves.

Count by class
--------------

``make hold-classes`` (``scripts/hold_classes.py``) follows every hold buffer back to its source
and forward through combinational cells to the register, macro or port pins that it serves. A
buffer that serves several classes counts in the first of the list: SRAM input, scan input,
scan or test port, other. On the signed-off layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Hold buffers
   * - Scan input (SI), fed by the previous flop of its chain
     - 7,852
     - 8,778
   * - SRAM input
     - 788
     - 1,311
   * - Scan and test ports (``scan_in``, ``scan_en``, ``test_mode``)
     - 8
     - 21
   * - Other (data inputs of registers)
     - 1,604
     - 496
   * - Total
     - 10,252
     - 10,606

Causes
------

The hold buffers were taken out of the signed-off database and the hold slack read again at
FF, with the same constraints and placement wires. The 10,286 scan inputs split by whether the
previous flop of the chain shares the clock leaf:

.. list-table::
   :header-rows: 1

   * - Chain link
     - Links
     - Worst hold at FF (ps)
     - Median (ps)
     - Under 5 ps
   * - Both flops on one clock leaf
     - 3,900
     - +14.8
     - +19.1
     - 0
   * - Flops on two leaves
     - 6,296
     - -14.2
     - +10.1
     - 1,042
   * - From a scan port
     - 90
     - -24.4
     - +34.5
     - 7

A link within a leaf needs no buffer at any margin below 14 ps, and a link between leaves
carries the skew between them. The chains had been stitched by location after the first global
placement, before the tree existed, so 6,191 of their links crossed between leaves. At a 20 ps
margin nearly every link, within a leaf or not, received a buffer.

The SRAM inputs hold for 50 ps after the macro clock, and the macro clock pins arrived 3 to
16 ps after the mean of the register clocks, since each macro clock hung on the tree at the
depth of the registers and the clock gates of the activation banks and the regfiles added their
own delay. The macro inputs had 185 to 397 ps of setup slack at SS.

The constraints carry the sign-off derates (5% on cells and nets, 10% on the SRAMs), so the
flow's hold view differs from sign-off's only by the wires. In the run of 5a717b3 sign-off read
the fast corner's worst hold 1.6 ps below the flow's own extraction.

Fixes
-----

- **Chain order along the clock tree.** Once the tree is built, each chain is reordered so
  that the flops of one leaf follow each other, and the leaves of one parent buffer and of one
  grandparent too (``flow/scan_reorder.tcl``, from the clock tree hook). Each group keeps the
  order of its flops' mean position in the old chain, and the last flop stays last, off a
  synchronizer's first stage. The steps between leaves fell from 6,191 to 1,660, for 32.6 mm of
  chain wire (distance between flops) against 16.1 mm before. The scan paths have the whole
  cycle, so the longer chain wires cost no timing. A first reorder by leaf alone left 643 links
  between leaves with buffers. On that layout no link between leaves of one parent needed a
  buffer (150 links), 5% of those between leaves of one grandparent did (30 of 570), and 71% of
  the rest (613 of 867), since the derate acts on the clock path that two leaves do not share.
  Ordering along the tree took the scan inputs from 766 buffers to 160.
- **Macro clocks ahead of the registers.** Every macro clock, and every clock gate of a macro,
  branches off the tree two buffers below the port through a buffer of its own, placed beside
  the tree net's nearest load (``MACRO_CLOCK_DEPTH``). The macros are then clocked 39 to 123 ps
  at SS before the register mean, the parameter SRAM earliest, since it has no clock gate. Read
  data takes 218 ps to leave a macro, so the capturing registers lose no hold, and the read
  paths gain setup. The macro inputs keep 106 ps of setup slack or more (the parameter SRAM's,
  whose data comes from the core registers).
- **Repair margin.** Hold is repaired to 5 ps ahead of routing instead of 20.
- **Repair on the routed database.** A new stage (``flow/eco_repair.tcl``, ``make eco``)
  extracts the routed wires, repairs setup to 10 ps and hold to 2 ps at both corners, places the
  new and resized cells with every other cell locked, routes their nets again and fills. The
  final stage then starts from its database.
- **Delay cells, tried and not kept.** Freeing the platform's delay cells HB1xp67 to HB4xp67
  would let one cell replace a chain of buffers; 316 chains of two to five buffers hold 845 of
  the remaining buffers. With the cells freed, placement's repair took HB1xp67 as its smallest
  buffer for 438 port and repair buffers, and the chain reorder then stopped at one on
  ``scan_in[1]``. Freeing them for hold repair alone would need the repair split by kind, which
  the flow's global route stage does not allow, so they stay barred.

Layout runs
-----------

Each run is the five-lane design with the three-entry output FIFO, from the same netlist, with
the flow's own timing on extracted wires. The SRAM paths rest on typical-only views, so their
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Scan input
     - SRAM input
     - Ports
     - Other
     - Setup SS (ps)
     - Hold FF (ps)
   * - Signed-off layout (four-entry FIFO), margin 20 ps
     - 10,606
     - 8,778
     - 1,311
     - 21
     - 496
     - +24.4
     - +7.1
   * - Margin 5 ps, chains by leaf, repair after routing
     - 2,115
     - 745
     - 620
     - 22
     - 728
     - +14.9
     - +8.4
   * - As above, macro clocks taken two buffers above the leaves, no own buffer
     - 2,676
     - 839
     - 413
     - 18
     - 1,406
     - +13.4
     - +8.2
   * - Macro clocks one buffer above the leaves, through an own buffer
     - 2,134
     - 755
     - 396
     - 20
     - 963
     - +13.0
     - +8.7
   * - Macro clocks three buffers below the port, through an own buffer
     - 1,832
     - 766
     - 73
     - 21
     - 972
     - +12.7
     - +8.6
   * - Chains ordered along the tree (leaf, parent, grandparent)
     - 1,230
     - 160
     - 63
     - 23
     - 984
     - +11.6
     - +8.8
   * - Scan inputs through a port buffer of their own
     - 1,422
     - 198
     - 470
     - 2
     - 752
     - +20.2
     - +8.9
   * - Macro clocks two buffers below the port
     - 1,095
     - 211
     - 25
     - 0
     - 859
     - +14.7
     - +8.9

Sign-off's electrical check failed the run with chains ordered along the tree, because
``scan_in[7]`` then met its first flop with no buffer between: the scan inputs were unconnected
when placement buffered the ports, and the hold buffers had stood in for port buffers. The
stitch now gives each scan input a buffer of its own. That run placed the parameter SRAM's clock
branch 51 um from its pin, so the SRAM was clocked only 10 ps ahead of the core registers that
drive its data at FF, with a single inverter between them, and its 128 data inputs took 258
buffers. Branching every macro two buffers below the port instead of three took the SRAM inputs
from 470 buffers to 25.

Hanging the clock gates straight on a net near the root loaded that net with long wires, which
delayed every register below it by up to 15 ps and moved the buffers from the SRAM inputs to
register paths between the subtrees. With a buffer of its own placed beside the tree net, each
branch leaves the tree's delays as they were. From the parameter SRAM's leaf, one buffer above
the leaves is still a leaf net, so that macro kept its late clock until the branch point was
counted from the port; its 128 data inputs had taken 364 buffers.

The repair stage of the run before last found hold at -0.8 ps at FF on ``u_ahb.hrdata[26]``
(scan input) and setup at +9.2 ps at SS, and left +8.6 ps and +12.7 ps with 31 hold buffers and
one resized cell:

.. code-block:: text

   eco before: slow max worst slack 9.2 ps at u_attention.g_pair[2].pair[16]$_DFF_P_/D
   eco before: fast min worst slack -0.8 ps at u_ahb.hrdata[26]$_DFFE_PP_/SI
   eco: 37 new or resized cells
   eco: 76 nets to route again
   eco after: slow max worst slack 12.7 ps at u_attention.scaled_low[15]$_DFF_P_/D
   eco after: fast min worst slack 8.6 ps at u_out_port.g_pending.pending[30][15]$_DFFE_PP_/SI

Sign-off's slack, electrical, clocks, sdc, constrained and corners checks passed on that
layout (setup +19.7 ps, hold +8.2 ps). On the last run the repair stage found hold at +6.0 ps
on a reset synchronizer's first stage and added 13 cells.

Before and after
----------------

The release layout is the last run above, rebuilt by ``make signoff`` from a clean checkout of
commit e734948 and signed off there (Whole sign-off record, release run). The hold buffers are
counted by ``make hold-classes`` in that run. Setup through the SRAMs and power rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout of 5a717b3
     - Release layout of e734948
   * - Placed cells (no fill, tap or decap)
     - 54,019
     - 43,742
   * - Hold buffers
     - 10,606
     - 1,095
   * - Standard cell area (um2)
     - 8,516.7
     - 7,650.4
   * - Utilization (cells, taps and macros over the core)
     - 62.0%
     - 58.5%
   * - Power on the workload at SS (mW)
     - 46.2
     - 45.6
   * - Setup slack, func, SS / TT / FF (ps)
     - +22.0 / - / -
     - +21.8 / +176.2 / +229.1
   * - Setup slack, shift, SS (ps)
     - -
     - +678.8
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +37.2 / - / +6.8
     - +28.1 / +14.8 / +8.5
   * - DRC markers in the judged rules
     - 0
     - 0

The release layout's hold buffers fall by 90%, against the aim of half. Of the 1,095 left, 859
serve register data inputs (other), mostly short paths between subtrees of the clock tree, 211
serve scan inputs fed from a flop on another leaf (161 links), and 25 serve SRAM inputs. The
figures of 5a717b3 at TT and for shift setup were not kept in its record.

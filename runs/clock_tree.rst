Clock tree
==========

The core clock reaches 9,973 sinks: 10,286 flops, most of them behind 607 inferred clock gates,
the eleven gates of the activation banks and the partial-sum regfiles, and the parameter SRAM.
The fabric clock reaches 312 flops and one gate. The tree was built from the placed design of
the placement record, and setup and hold were repaired behind it at both corners, with the
constraints read again as a built tree.

Structure
---------

Before the tree is built (flow/pre_cts.tcl):

* Every clock gate is moved to its loads. A gate of an SRAM goes beside the SRAM's clock pin,
  any other to the middle of its registers. Placement had left the median gate 8 um and the
  bank gates 60 to 110 um from their loads.
* The parameter SRAM's clock pin, the one macro clock pin straight on the clock port, is taken
  off the clock net. After the tree it gets a buffer of its own beside the pin, fed from the
  net that feeds the nearest leaf buffer (flow/post_cts.tcl). The other SRAM clock pins hang on
  their gates, which are sinks of the register tree.
* Clock wires are estimated on M5. The tree is built of BUFx12, BUFx16f and BUFx24 (LVT), with
  leaves of at most twelve sinks.

With the routed layout the SRAM clock pins arrive between 262 and 275 ps at the slow corner,
against a mean of 259 ps at the registers, so the SRAMs are on the register tree.

Runs
----

The first tree met timing after repair, but the clock slew at the typical corner, estimated
from the placement, was over the 60 ps of the sign-off limits at 224 clock pins, up to 100 ps.
Two causes showed in the nets:

* The clock pins of banks 0 to 2 sit at the north end of their east edges, which face channels
  without rows. Their gates could not stand beside them, and 44 um of wire from the middle band
  took their clock slew to 86 ps at the slow corner. Bank 3 has rows to its east and was not affected.
* The buffers that feed clock gates drove up to 26 gate clock pins (2.3 fF each), 55 fF in
  all, where a leaf of registers drives about 15 fF. The sink limit of a cluster does not bind
  the level of the gates.

A cluster diameter of 20 um made the gate nets larger (worst 130 ps), and ten sinks a cluster
left them as they were (98 ps). Stronger buffers beside BUFx12 cut the pins over the limit from
224 to 90 but left the worst near 100 ps. Two changes fixed it:

* The floorplan leaves a strip of eight rows, 2 um above the halo, between the north banks and
  the core edge (see the floorplan script's bank placement). The bank gates now stand beside
  their pins, and the bank clock slew at the slow corner fell from 86 to 23 ps on the routed
  layout.
* The tree builder's slew aim, set among the tool settings, is 30 ps at the slow corner.
  Nets into the clock gates are then split as the register leaves are. The worst clock pin
  slew at the slow corner fell from 63 to 51 ps, for 10 ps more latency and the same skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency (ps)
     - Skew (ps)
     - Worst clock pin slew
     - Setup (ps)
     - Hold SS/FF (ps)
     - Hold buffers
   * - BUFx12 alone, first floorplan
     - 231 to 264
     - 33
     - 100 ps TT, 224 pins over 60
     - +16.9
     - +15.2 / +10.0
     - 4,498
   * - Three buffers, first floorplan
     - 215 to 248
     - 33
     - 103 ps TT, 90 pins over 60
     - -5.5 before repair
     -
     -
   * - Clock strip and slew aim
     - 236 to 260
     - 25
     - 42 ps TT, none over 60
     - +5.7
     - +27.3 / +10.0
     - 4,896

The slews of the first two rows come from a separate timing of the placed DEF, which prices
clock wires at the platform's thin-layer resistance and reads high. That of the last row was
measured the same way on the routed DEF with its extracted SPEF, at every clock pin of
registers, clock gates and SRAMs (10,916 pins): 42 ps at the typical corner and 48 ps at the
slow one. Latency and skew are the tree builder's own, at the slow corner. Setup and hold are
after the repair that follows the tree.

Sign-off counts the slew at the 10,286 register clock pins only, and its worst is 17.6 ps at
the typical corner.

Hold
----

About 3,950 endpoints missed the 10 ps hold margin after the tree, nearly all of them scan
inputs fed straight from the previous flop of a chain, and the 50 ps hold of the SRAM inputs.
Repair put in 4,896 buffers (10% of the cells) and raised the hold slack from -37 ps to the
margin at both corners. Global routing added 1,218 more, mostly at SRAM inputs (worst -8 ps at
``u_act_store.u_bank2.u_ram/wd_in[19]`` before that repair).

Not checked here: the skew between gated and free branches beyond the figures above, and the
clock slew in the shift mode, whose tree is the same.

Macro clock trunk (release 1.2)
-------------------------------

Up to release 1.1 the macro clocks branched off the register tree at the net of the second tree
buffer below the port, wherever the tree builder had put that buffer. In release 1.1 it moved
16 um south, the macro clocks arrived 6 to 17 ps later at FF, and hold buffers rose from 1,095 to
1,606 (record Monitor route). The branch point is now planned from the floorplan, where the
macros and the clock port are fixed.

Before the tree is built, every ungated macro clock pin and the clock pin of every gate that
clocks a macro leave the clock net, so the tree builder balances the registers alone. After the
tree, a trunk of fixed buffers clocks them:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Feeds
   * - ``macro_clock_root`` (BUFx24)
     - beside the ``clk`` port on the south edge
     - the hub
   * - ``macro_clock_hub`` (BUFx24)
     - on the core's centre line, halfway between the regfiles' east edge and the parameter
       memory's west edge (128.3, 56.4 um)
     - the three group buffers
   * - ``macro_clock_banks`` (BUFx24)
     - on the centre line below the banks' centroid (44.4, 56.4 um)
     - the gates of the seven banks
   * - ``macro_clock_east_north`` (BUFx16f)
     - at the centroid of the upper regfile's gates and the parameter memory's pin
     - those three pins
   * - ``macro_clock_east_south`` (BUFx16f)
     - at the centroid of the lower regfile's gates
     - those two pins

Every macro is three trunk buffers and at most one gate from the port. The trunk buffers stand
on free sites nearest to their planned points, fixed, and with their nets and the macro gates are
kept out of repair. The macro gates become ICGx8DC: the netlist's ICGx2 drove the 25 fF macro
clock pin with a slew of 87 ps at FF.

Runs on one netlist, each a whole layout; slack and skew from sign-off's timing group, hold
buffers from ``make hold-classes``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro clocks at FF (ps)
     - Register skew at SS (ps)
     - Setup at SS (ps)
     - Hold buffers (scan, SRAM, other)
   * - Release 1.1 (rebuilt)
     - 97.5 to 139.5
     - 48.2
     - +23.0
     - 1,606 (232, 200, 1,171)
   * - Trunk with four levels, ICGx2
     - 89.0 to 145.3
     - not run
     - not run
     - 1,557 (154, 825, 578)
   * - Trunk of three levels, ICGx4
     - 81.9 to 125.3
     - not run
     - not run
     - 1,085 (153, 345, 587)
   * - Trunk of three levels, ICGx8DC, setup repaired to 10 ps (commit caea8aa)
     - 82.4 to 122.9
     - 23.5
     - +33.1
     - 1,082 (158, 282, 642)
   * - Hold repaired to just under zero ahead of routing (commit e84e86a)
     - not measured
     - 23.5
     - +31.6
     - 896 (117, 274, 505)

The register skew fell because the gates of the macros are no longer sinks of the register tree:
the tree builder's own skew estimate went from 64.5 ps to 21.4 ps with no other change. Two
tries were dropped. A skew bound of 15 ps in the tree builder lengthened the register tree by
30 ps, so the parameter memory's read data reached its registers too early, and 399 buffers went
on those paths (1,176 in all). A hold margin of 2 ps ahead of routing took 1,143 buffers, since
the router pads ends that meet hold narrowly whenever the margin is above zero.

The macro clocks stay put when the placement moves. The same netlist placed at a density of 0.64
in place of 0.60 moved the macro clock pins by at most 1.5 ps at FF, and the spare cells and the
held pins of the release, which move all of the placement, by at most 1.6 ps (``make
clock-arrival``).

Against the earlier releases, ``make clock-arrival`` on the routed netlists of the release 1.0
and 1.1 layouts, each rebuilt from its commit on this machine, and in the release 1.2 run gives
the early arrivals at FF in mode ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Bank 0
     - 128.8
     - 139.5
     - 122.4
   * - Bank 1
     - 126.7
     - 134.1
     - 121.3
   * - Bank 2
     - 117.6
     - 127.0
     - 123.4
   * - Bank 3
     - 112.9
     - 113.0
     - 123.9
   * - Bank 4
     - 122.3
     - 122.8
     - 109.2
   * - Bank 5
     - 115.8
     - 121.0
     - 107.9
   * - Bank 6
     - 116.0
     - 122.4
     - 107.5
   * - Parameter memory
     - 83.2
     - 97.5
     - 82.5
   * - Upper regfile, read and write
     - 103.0, 102.7
     - 113.0, 113.5
     - 94.6, 94.7
   * - Lower regfile, read and write
     - 112.9, 117.0
     - 117.9, 117.8
     - 87.8, 88.0
   * - Registers of ``clk``: earliest, mean, latest
     - 134.4, 146.4, 160.3
     - 134.2, 148.8, 171.6
     - 130.4, 136.7, 148.5

The north banks now arrive about 15 ps after the south banks, whose gates lie nearer the banks'
buffer on the centre line. Every macro clock still arrives before the earliest register.

The arrivals of the dropped tries were read in a scratch timing session of the flow's database at
FF, and the others by ``make clock-arrival``, which times the routed netlist in OpenSTA. Not
checked here: other seeds of the global placement.

Routing to GDS
==============

The design of the clock tree record was routed globally, repaired on its global routes,
routed in detail on M2 to M7 with pins on M1, filled, and streamed to GDS. The whole flow from
the synthesized netlist to GDS takes under three minutes on eight threads, and a second run
from a clean folder gave the same netlist and the same slacks.

Global routing
--------------

Global routing needed no extra effort. The first routes overflowed 3,250 tracks, and the
rounds of rip-up that followed left none. The tightest area, at
(158.5, 17.1) um in the attention unit, is filled to 93% of what detailed routing can take.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 11.9%
   * - M3
     - 22.0%
   * - M4
     - 23.6%
   * - M5
     - 11.3%
   * - M6
     - 24.1%
   * - M7
     - 13.1%

Timing on the global routes met setup by 3.3 ps before repair, and the hold of 305 endpoints,
mostly SRAM data inputs, fell under the 10 ps margin (worst -8.1 ps at
``u_act_store.u_bank2.u_ram/wd_in[19]``). Repair sized gates, which raised the setup slack to
18.4 ps, and put in 1,218 hold buffers. With timing met and no overflow, detailed routing was
started.

Detailed routing and finish
---------------------------

Detailed routing ended clean after five passes (3,424, 759, 287, 102, 41, then 0 violations),
with 290,507 um of wire and 443,910 vias. The kit has no antenna rules, so the antenna check
found nothing to repair. Filler and decap cells took the 56,890 free places, and the GDS was
merged with the regfile macros left empty, since their library has no layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
   * - Global routes, before repair
     - +3.3
     - -8.1 at the worse corner
     -
     - 0
     -
   * - Global routes, after repair
     - +18.4
     - +29.5
     - +10.0
     - 0
     -
   * - Extracted, the flow's own timing
     - +24.4
     - +29.6
     - +7.1
     -
     - 0

Sign-off
--------

The slack, electrical and clocks checks of sign-off were run on the routed DEF and GDS, and
again on the DEF written from the final database, with the same figures. All three passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 489 s
   figures: period_ns=0.867 setup_slack_ns=0.030729 hold_slack_ns=0.005473

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold end
   * - SS
     - +30.7
     - +28.6
     - scan input of ``u_psum.p1_acc[88]``
   * - TT
     - +200.1
     - +15.2
     - scan input of ``u_ahb.hs_addr[6]``
   * - FF
     - +244.8
     - +5.5
     - ``u_act_store.u_bank0.u_ram/wd_in[59]``

The setup figures are those of mode func, the hold figures hold in both modes. The worst setup
path runs from ``u_mac_array.g_lane[1].product[4][1]`` to ``u_mac_array.m3_sum[36]``, the
array's adder tree (M2 to M3). Clock latency is 242 ps at the slow corner, skew 27 ps, the
registers at the ports lie within 18 ps of their mean (limit 43 ps), and the worst register
clock slew is 17.6 ps at the typical corner. Paths through the SRAMs rest on their typical-only
views with a 10% derate, so these figures are estimates.

.. list-table:: Routed design
   :header-rows: 1

   * - Cells
     - Flops
     - Clock buffers
     - Hold buffers
     - Cell area (um2)
     - Utilization
     - SLVT
   * - 48,990
     - 10,286
     - 1,604
     - 6,136
     - 8,132
     - 60.4%
     - 14.2%

Cells leave out 3,045 taps and the fill. Utilization counts cells, taps and the 6,882 um2 of
macros over the 24,989 um2 core. The final report of the flow reads a static drop of 1.1% on
each rail at its own power estimate.

What failed or went unchecked
-----------------------------

* The flow's own final DEF has no routing obstructions, since its last step deletes them, and
  the floorplan check failed its four keep-out items on it. The final DEF is now written again
  from the final database, which keeps them, and the check passes. A scan of the DEF finds no
  M1 to M4 signal wire in the keep-out.
* Hold at the fast corner has 5.5 ps left at a bank data input, so an ECO near the banks has
  little room.
* Decap cells were placed after detailed routing, and the routing, DRC, LVS, power and IR
  checks of sign-off were not run.
* Hold buffers are 12.5% of the cells, most of them on scan inputs and SRAM inputs.

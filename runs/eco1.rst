Change 1: saturation flag on the base layers of release 1.2
============================================================

Change 1 adds STATUS bit 2, the sticky saturation flag (Terceira-ENC specification, Saturation
flag), to the routed database of release 1.2 by wiring spare cells only. The RTL, model and
testbench changes are patches in ``eco/`` that ``make eco-src`` applies to a copy of the sources.
The layout change is four scripted stages on release 1.2's routed database, each with a database
of its own:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Make target
     - Work
   * - taps
     - ``eco-tap-table``, ``eco-taps``
     - nets of release 1.2's netlist whose function equals a term of the flag logic, each proved
       equal to its term (Change 1 taps and equivalence record)
   * - edit
     - ``eco-edit``
     - spares chosen and wired by query on release 1.2's database, the flag's clock leaf, chain
       link and scan enable chosen, ``build/eco1/edit.odb``, the list of used spares and the list
       of changed nets
   * - route
     - ``eco-route``
     - the changed nets routed on M2 to M5 in a session where every other net is held as a
       special net, and their wiring spliced into the edited DEF (``build/eco1/route.def``)
   * - final
     - ``eco-final``
     - database, netlist, extracted parasitics and GDS of the spliced DEF
       (``build/eco1/final``)

All figures below come from the release 1.3 run (Release 1.3 run in the Whole sign-off record)
unless a row says otherwise. Paths and power through the SRAMs rest on their typical-only views,
so those figures are estimates.

Logic
-----

The flag register holds the flag itself, so its QN is the flag's complement. The two latest
clip terms at SS (lanes 2 and 0, 879 and 850 ps) take the shortest path to the register.

::

  next  = rst & ~(set_n & (clear | flag_n))            AOI21, B from an inverter of rst
  set_n = ~((clip2 | clip0 | clip3 | clip1 | clip4) & load)
  load  = ~(r4_valid_n | r4_beat28_n | stall)          NOR3 of the R5 load's inputs
  read  = rdata2 | (startsel & w3 & flag)              AO32 on the D pin of hs_rdata[2]

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 28 14 58

   * - Spare
     - Place (um)
     - Use
   * - ``spare_22_AO32x1_0``
     - 155.8, 101.8
     - clip of lanes 2 and 0, with A3 joined to A2 for a constant 1
   * - ``spare_22_AOI22x1_0``
     - 154.5, 101.5
     - no clip in lanes 3 and 1
   * - ``spare_22_OAI22x1_0``
     - 154.3, 101.0
     - no clip in lane 4 (a NAND2 with joined inputs)
   * - ``spare_22_NAND2x1_0``
     - 155.7, 102.1
     - clip of lanes 1, 3 and 4
   * - ``spare_22_NOR3x1_0``
     - 154.4, 101.3
     - R5 load
   * - ``spare_22_OAI21x1_0``
     - 154.8, 101.8
     - no set
   * - ``spare_22_INVx1_0``
     - 154.6, 101.8
     - write data bit 2
   * - ``spare_22_AO32x1_1``
     - 155.3, 102.1
     - clear, or flag low
   * - ``spare_22_AOI21x1_0``
     - 156.2, 101.0
     - next state
   * - ``spare_22_INVx1_2``
     - 154.3, 101.5
     - core reset at its active low level
   * - ``spare_22_SDFHx1_0``
     - 154.8, 101.0
     - the flag register
   * - ``spare_22_INVx1_1``
     - 156.2, 101.8
     - flag, for the read multiplexer
   * - ``spare_14_AO32x1_0``
     - 127.8, 34.0
     - STATUS bit 2 read term, with B2 joined to B1

Cluster 22 is the one nearest the set terms' drivers, and cluster 14 the one nearest
``u_core_regs.hs_rdata[2]``. The stage writes this list to ``build/eco1/spares_used.txt``, and every
own check reads it.

.. list-table:: Taps
   :header-rows: 1
   :widths: 24 28 48

   * - Term
     - Net
     - Driver and place (um)
   * - nsign0 .. nsign4
     - ``net1296``, ``_06163_``, ``_06205_``, ``net1299``, ``_06289_``
     - buffers and QN of ``rounded[41]``, at 137.8, 85.5 to 186.8, 110.8
   * - sat0 .. sat4
     - ``_13836_``, ``_28335_``, ``_14017_``, ``_28545_``, ``_14224_``
     - 142.3, 85.5; 150.0, 102.5; 189.8, 97.6; 122.6, 107.6; 160.9, 106.2
   * - nvalid4, nbeat4, stall
     - ``_02179_``, ``_00031_``, ``net3868``
     - QN of ``r4_valid`` and ``r4_beat[28]``, ``rebuffer3868``
   * - nwd2, w3, regwr
     - ``_07164_``, ``_23018_``, ``_23019_``
     - QN of ``command_data[98]``, 145.7, 43.1; ``_53751_`` and ``_53752_``, 136.7, 28.8
   * - rst
     - ``net3825``
     - ``rebuffer3825``, 138.1, 55.4
   * - startsel, rdata2
     - ``_13598_``, ``_43527_``
     - ``_45653_``, 141.4, 26.6; ``_71260_``, 134.0, 28.5

The flag register takes its clock from ``clknet_leaf_73_clk``, a leaf of the ``clk`` tree with no
clock gate above it, 0.9 ps from the mean clock arrival of the 87 registers that the flag reads
and feeds. It sits between ``u_sequencer.group[3]`` and ``u_sequencer.group[2]``, two consecutive
flops of that leaf on chain 3, which becomes one flop longer (1,417) and, with one more QN,
inverting. Its scan
enable comes from ``net4370``, whose buffer lies 1.3 um away.

Nets and layers
---------------

37 nets change their connections, 14 of them new, and those are the 37 nets rerouted (goal
``nets_rerouted`` at most 37):

::

  _00031_ _01537_ _02179_ _06163_ _06205_ _06289_ _07164_ _13598_ _13836_ _14017_ _14224_
  _23018_ _23019_ _28335_ _28545_ _43527_ clknet_leaf_73_clk eco1_clip_one_n eco1_clip_pair
  eco1_clip_rest eco1_clip_two_n eco1_flag eco1_flag_n eco1_keep eco1_load eco1_next eco1_read
  eco1_reset eco1_set_n eco1_write_data net1296 net1299 net3825 net3868 net4370 spare_14_low
  spare_22_low

The other 48,570 nets keep their wires byte for byte in the DEF, which the splice checks. The
changed nets use M2 to M5 with the vias V1 to V4, and the router's pin-access patches on M1. The
layers that change are therefore M1 (patches only, no M1 wire length) to M5 and V1 to V4.
Sign-off's ``frozen`` check holds V5 to M9 unchanged, with base layers, placement, clock tree
(the flag's clock pin excepted), ports, pins, pin order and outline:

::

  PASS  frozen       16 of 16 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

The router ran in a session read from the edited DEF with every other net turned special, so
that their wires stood as fixed shapes, and routed the 37 nets in about 8 s with no violation
(``Number of violations = 0``). Sign-off's ``routing`` and ``drc`` checks then read the whole
spliced layout.

New paths
---------

.. list-table:: Slack of the new paths (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Path
     - Mode, corner, check
     - At placement (wires estimated)
     - Routed (extracted)
     - Sign-off
   * - set: clip terms to the flag register
     - func, SS, setup
     - +32.4
     - +42.1
     - within the register setup of +29.2
   * - clear: ``command_data[98]`` to the flag register
     - func, FF, hold
     - +77.2
     - +83.2
     - within the hold of +8.2
   * - scan in: ``u_sequencer.group[3]`` to the flag's SI
     - shift, FF, hold
     - +30.3
     - +32.4
     - within the hold of +8.2
   * - scan out: the flag to ``u_sequencer.group[2]``'s SI
     - shift, FF, hold
     - +38.3
     - +37.4
     - within the hold of +8.2
   * - read: the flag to ``hs_rdata[2]``
     - func, SS setup and FF hold
     - +414.1 and +139.0
     - +449.5 and +121.1
     - within the figures above

The placement and routed columns come from ``make eco-place-timing`` and ``make eco-timing``,
one session a mode and corner. Sign-off times the whole layout and reports each mode's and
corner's worst path, which none of the new paths is.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 1.3
     - Check
   * - Setup at SS, TT, FF, func
     - +29.2, +158.9, +219.6
     - +29.2, +158.8, +219.7
     - sign-off ``slack``
   * - Hold at SS, TT, FF, func and shift
     - +26.8, +14.1, +8.2
     - +26.8, +14.1, +8.2
     - sign-off ``slack``
   * - Register skew at SS
     - 25.7 ps
     - 25.7 ps
     - sign-off ``clocks``
   * - Port register skew at SS in func, ``clk`` and ``hclk``
     - 11.2, 9.9 ps
     - 11.1, 9.9 ps
     - sign-off ``clocks``
   * - Clock slew, worst
     - 18.0 ps
     - 20.1 ps (the flag's clock pin)
     - sign-off ``clocks``
   * - Power at SS
     - 45.44 mW
     - 45.45 mW
     - sign-off ``power`` (estimate)
   * - Static IR drop, VDD
     - 0.90%
     - 0.90%
     - sign-off ``ir`` (estimate)
   * - Placed cells, registers
     - 43,899, 10,231
     - 43,899, 10,232
     - sign-off ``placement``, ``size``
   * - Spares used and left
     - 0 and 660
     - 13 and 647
     - ``make spare-report``
   * - Wire length, vias
     - 297,151 um, 426,232
     - 297,954 um, 426,729
     - sign-off ``routing``
   * - Wire on M6 and M7
     - 48,715 and 19,320 um
     - 48,715 and 19,320 um
     - sign-off ``routing``
   * - DRC markers in the rules that stock blocks break
     - 51,127
     - 51,135
     - sign-off ``drc``
   * - Hold buffers
     - 795
     - 795
     - ``make hold-classes``
   * - Stream and write port outputs, setup at SS
     - +126.5, +110.9
     - +125.9, +110.2
     - ``make check-ports``
   * - Scan chains, flops on them
     - 8, 10,231
     - 8, 10,232
     - ``make check-scan-shift``

Sign-off's worst paths are those of release 1.2 in every mode and corner. The change adds five
timed endpoints (54,808 against 54,803) and one crossing point (1,524), and the patched RTL built
like release 1.2 has 38,302 cells against 38,581.

Failed on the way
-----------------

* The first tap table held nets with wires on M6 and M7: the R5 load (``_13418_``), write data bit
  2 (``_12768_``) and the inverted core reset (``net1588``). Rerouting any of them on M2 to M5
  would have changed M6 or M7. The finder now leaves out the 3,210 nets with wires above M5, and
  the change builds the R5 load from its three inputs with a spare NOR3 and inverts the write
  data bit's QN with a spare inverter.
* The nearest live ``clk`` leaf, ``clknet_leaf_148_clk`` at 11 um, has wires on M6 and M7. With a
  reach of 20 um no other leaf was left, so the reach is 25 um and ``clknet_leaf_73_clk`` stands.
* The first layout took constants from the clusters' TIEHI spares. Sign-off's ``frozen`` counted
  the two, unconnected in release 1.2, as added cells (``cells_added=2``). The AO32 gates now join
  two inputs instead.
* The spares are dont_touch, which the database refuses to connect (ODB-0369). The stage lifts it
  on the spares it takes and sets it again once they are wired.
* The core reset was first tapped at its AO22 (``_12625_``), which also starts the reset path of
  the stream and write port outputs. The new branch of about 100 um took their setup at SS to
  +15.7 and +9.6 ps. The change now taps the reset at its active level on ``net3825`` (461 ps of
  slack through it) and inverts it in cluster 22.
* The patched RTL was first synthesized with the release's script alone. Synthesis kept another
  of its two efforts than for release 1.2, and sign-off's ``equiv`` left 73 registers of the
  attention unit undecided. The patched copy is now built like release 1.2 (Change 1 taps and
  equivalence record).
* The first whole run of the change's configuration failed ``power`` and ``ir`` because the
  released testbench expects STATUS bit 2 at 0 and the routed netlist set it in the workload run.
  The patched testbench checks the flag against the model.
* The abstract of release 1.3 lists the supply pins in another order than release 1.2's, since
  the final database is read from the spliced DEF. ``make eco-abstract`` compares the two block by
  block, and passes: 235 pins and 51 obstruction shapes unchanged. It fails on a copy with one
  pin moved by 96 nm (``abstract: PIN haddr[7] differs``).

Not checked
-----------

* The tap finder takes the candidate nearest the other taps, and weighs neither slack nor load.
  The record above compares the port slack, and sign-off times the rest.
* The flag's spare flop has no reset. The core's resets are synchronous, so the reset is logic,
  and the four-state simulation of the RTL does not see the netlist's reset.
* The faults of the routed netlist's proof were run on a stand-in netlist from a development
  script (Change 1 taps and equivalence record), not on this layout.

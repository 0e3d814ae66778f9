Spare cells
===========

Release 1.2 gives the block spare cells for metal-only changes. 660 cells stand in 33 clusters of
20, fixed in the rows, so that every point of the rows lies within 20 um of a cluster. The rows
here are those outside the macros with their halos, the keep-out and the monitor route. Every
spare instance is named ``spare_<cluster>_<cell>_<index>``, so that checks and lists can tell
the spares from the design by name. The generated table of the clusters and of the reach of each
kind of cell is the Spare cell report. This record gives the choices behind it and the runs that
tested it.

Placement stage
---------------

The spares are created in the floorplan stage, right after the power grid, the taps, the monitor
route and the scan swap (``flow/spare_cells.tcl``, sourced at the end of ``flow/post_pdn.tcl``).
At that point no standard cell is placed, so the design's cells are placed around fixed spares and
none of them is ever moved for a spare. The taps and the route are known, so spares are kept off
both. The scan swap has already run and never sees them, and the spare flop is created as the
design's scan flop directly. Each spare and each of its nets carries dont_touch from the start, so
global placement, timing repair, the tree builder, hold repair and the repair on the routed
database leave them alone. At each stage the router's repair reported that it had left the 33
tie cells' outputs as they were. The spares are FIRM in the database, which the routed repair
keeps in place, and FIXED in the DEF.

The script starts one cluster on each tile of an 8 by 5 grid over the core (28.1 by 22.2 um) that
holds rows, at the point of the rows nearest the tile's centre. The cells of a cluster go to the
free sites nearest that point, wider cells first, within four rows up and down and 10 um across.
Clusters are then added where a sample of the rows is still out of reach, and dropped where the
others cover every sample near them. The script samples the rows every 1 um and holds the samples
to 19 um, so that the 0.5 um samples of the report stay within 20 um. On this layout no cluster
was added and three of the 36 tile clusters were dropped:

::

  Spare cells: 660 in 33 clusters (36 on the tile grid, 0 added, 3 dropped), every row sample within 18.6 um of a cluster

Distances are Euclidean, from a point on the middle line of a row to the centre of a cluster's
bounding box, or to the centre of a cell for the reach of each kind.

Mix
---

Every cluster holds the same mix, chosen from the cell mix of the release 1.1 routed netlist.
Logic is RVT like most of that netlist's logic. The flop, the clock gate, the clock buffer and
the tie cells are the design's own LVT masters.

.. list-table:: Mix of one cluster
   :header-rows: 1
   :widths: 20 8 72

   * - Cell
     - Count
     - Reason
   * - INVx1 (RVT)
     - 3
     - The netlist's most common cell (7,768 inverters), for polarity, for AND and OR from NAND and
       NOR, and for the select of a multiplexer
   * - NAND2x1, NOR2x1
     - 1 each
     - Two-input terms; with an inverter they stand for AND2 and OR2, of which the netlist has
       1,429 and 1,645
   * - NAND3x1, NOR3x1
     - 1 each
     - Three-input terms (AND3, OR3 and the wider gates of the control logic)
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - The netlist's AO21, OA21, AO22 and OA22 functions, about 1,700 cells, with an inverter
   * - XOR2x2, XNOR2x2
     - 1 each
     - The datapath's XOR2x2 and XNOR2x2 (466 cells), and the sum bit of its 4,452 full adders
   * - AO32x1
     - 2
     - The netlist's 2:1 multiplexer: 1,109 of the synthesized netlist's 2,745 AO32 gates have two
       inputs joined and an inverter on the select, since ASAP7 has no plain multiplexer
   * - BUFx12 (LVT)
     - 1
     - The clock tree's buffer (1,552 of its 1,646 buffers); also a strong data buffer
   * - SDFHx1 (LVT)
     - 1
     - The design's flop (10,180 of 10,231)
   * - ICGx2 (LVT)
     - 1
     - The design's clock gate (603 of 614); the design's gates are cells
   * - TIEHIx1 (LVT)
     - 1
     - A constant one for a change, output open
   * - TIELOx1 (LVT)
     - 1
     - The cluster's tie, which holds every spare input low

Full adders were left out, since a changed adder bit is built from the XOR and AO cells. The
total of 660 spares is 1.48% of the 44,611 placed cells, and their 88.0 um2 are 1.13% of the
cell area.

Each cluster's TIELO drives all 49 inputs of its cluster, the flop's D, SI, SE and CLK and the
clock gate's ENA, SE and CLK among them, so the flop's clock is held off. Outputs are left open,
except the clock gate's GCLK. It is given a net without loads, because the clock tree scripts
follow the output net of every clock gate and stop at a pin without one. No net joins a spare to
the design or to another cluster.

Counting apart
--------------

The project's checks that count cells give the spares apart, and fail where a spare has joined
the design:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Spares
   * - ``make spare-report``
     - New. Writes the Spare cell report; fails if a row point lies beyond the 20 um reach, if a
       cluster's mix is off or its cells span more than 10 um, or if a spare input is off its
       cluster's tie net, an output drives a net, or a net joins a spare to anything else. It
       stands in ``make checks``.
   * - ``make final-check``, ``make place-check``
     - Placed cells, clock gates and flops with the spares apart; fails on a spare on a chain
   * - ``make check-scan-shift``
     - Flops on the chains with the spare flops apart; fails on a spare flop on a chain
   * - ``make check-slvt-share``
     - Cells by flavour for the design and for the spares; judges the higher of the shares with
       and without the spares
   * - ``make hold-classes``
     - Instances with the spares apart; fails on a hold buffer on a spare's path
   * - ``make place-audit``
     - The router's ``check_setup`` counts a flop whose clock is tied low as an unclocked
       register, so the spare flops' clock pins are counted apart by name; any other unclocked
       register pin fails

The scan stitch leaves spare flops and clock gates off the chains and off the ``scan_en`` tree.
The first run of the place audit on the layout with spares failed in all three modes on
``Warning: There are 33 unclocked register/latch pins``, which led to the change of the audit
above. Sign-off's own ``constrained`` check counts no such pin, since its timer reads the tie
cell's output as a constant.

Failure of the new checks
-------------------------

``tests/spare_faults.py`` writes faulty copies of the routed layout, and each check was run on
its copy (exit 1 each):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Faulty copy
     - Result
   * - Cluster 1 removed (``drop-cluster --cluster 1``), spare report
     - ``FAIL row point (1.33 112.19) lies 42.29 um from the nearest cluster, more than 20 um``
   * - ``spare_5_SDFHx1_0`` put on chain 7 (``chain``), floorplan check
     - ``FAIL no spare on a chain, found ['spare_5_SDFHx1_0']`` and ``FAIL every flop is a scan
       flop on a chain (10232 of 10231, 0 plain)``
   * - The same copy, spare report
     - ``FAIL net spliced_spare joins spares of ['5'] to ['u_ahb.hrdata[20]$_DFFE_PP_']`` and
       three more
   * - The same copy, scan shift
     - ``FAIL: spare flops on the chains: ['spare_5_SDFHx1_0']``
   * - A hold buffer fed from ``spare_0_low`` (``hold``), hold classes
     - ``FAIL hold5402 lies on a path of the spare spare_0_TIELOx1_0``
   * - The routed DEF with ``--limit 9.25``, SLVT check
     - ``FAIL: SLVT share 9.3% is above 9.25%``, the design's share, where the share with the
       spares (9.2%) would have passed
   * - The placed database with the clock pin of ``u_act_store.a1_act[0]`` disconnected, place
       audit in mode ``func``
     - ``AUDIT FAIL: func unclocked register pin: u_act_store.a1_act[0]$_DFFE_PP_/CLK``, beside
       ``33 unclocked register pins of spare flops, 1 others``

Layout with spares
------------------

The whole layout was built again from the floorplan with the spares (``make final``, four
threads, about three minutes). The spares came through every stage unchanged: their 660 DEF
statements and their 66 nets read the same in the floorplan and the final DEF. Placement changes
as a whole once fixed cells stand in the rows, so the design's own figures below moved with the
new placement, not with the spares themselves.

.. list-table:: Release 1.1 and the layout with spares
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - With spares
   * - Placed cells (sign-off ``placement``)
     - 43,983
     - 44,611, of which 660 spares (1.48%)
   * - Cell area (um2)
     - 7,678.8
     - 7,766.2, of which 88.0 spares (1.13%)
   * - Routed utilization
     - 58.6%
     - 59.0%, of which 0.35 points spares
   * - Flops on the 8 chains, and spare flops
     - 10,231
     - 10,231, and 33 spare flops off the chains
   * - Clock gates
     - 614
     - 614, and 33 spares
   * - SLVT share
     - 8.5%
     - 9.3% of the design's cells, 9.2% with the spares (no spare is SLVT)
   * - Hold buffers
     - 1,606
     - 1,573
   * - Setup, func, SS / TT / FF (ps)
     - +23.0 / +165.1 / +220.0
     - +14.9 / +176.1 / +229.8
   * - Hold, func and shift, SS / TT / FF (ps)
     - +22.2 / +13.3 / +7.5
     - +23.3 / +14.9 / +8.0
   * - Timed endpoints (sign-off ``timing``)
     - 54,803
     - 54,803
   * - Power on the workload at SS (mW)
     - 45.74
     - 45.66, of which 0.0049 spares (leakage only)
   * - Leakage at SS (mW)
     - 2.000
     - 2.038, of which 0.0049 spares (0.24%)

Sign-off and hand-off on the layout with spares
-----------------------------------------------

Each group ran with ``signoff run signoff/terceira_enc.toml --only GROUPS``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Groups
     - Result
   * - ``size,structure,placement,grid,equiv,lvs``
     - All passed. ``structure`` found no constant output, unread input or undriven net, so no
       ``[[allow]]`` entry is needed for the spares. ``equiv`` proved the routed netlist equal to the
       synthesized one, with 10,231 registers' clocks compared: the spare flops, which drive
       nothing, are not among its points. ``lvs`` found no open on any of the 49,312 nets, the
       spares' tie nets among them.
   * - ``timing``
     - All eight checks passed, ``constrained`` among them with no register clock pin without a
       clock and no unconstrained endpoint: the spare flops' clocks are held by a constant. Setup
       +14.9 ps and hold +8.0 ps. The 54,803 timed endpoints are as many as in release 1.1 and
       as on the layout with 36 clusters, so no spare pin is an endpoint.
   * - ``rtl``
     - Passed, with 1,101 of 31,750 compare points resting on 20,000 random cycles as in release
       1.1 (1,097 there).
   * - ``routing,drc,macros,crossings``
     - All passed. ``routing`` found no open among the 49,310 signal nets, the spares' tie nets
       among them, no short and no router violation, and ``drc`` no marker in the judged rules
       (wire length 291,060 um against 298,163 in release 1.1).
   * - ``power,gatesim``
     - Both passed. ``gatesim`` ran its 12 tests on the synthesized and the routed netlist, from
       four start states each. In ``power`` the spares draw leakage alone, 4.9 uW of 45.66 mW.

``make check-scan-shift`` shifted a pattern through all eight chains of the routed netlist with
the spares (``scan_shift: PASS, 8 chains, 10231 flops``, after ``10231 of 10231 scan flops lie on
the chains, 33 spare flops apart``). ``make place-audit`` passed in all three modes once the
spares' clock pins were counted apart (``func: 33 unclocked register pins of spare flops, 0
others``).

The early checks on the placed design (``signoff run ... --early build/flow/place.def``) passed
``placement``, ``exceptions``, ``constrained`` and ``sdc``, with the same 54,803 timed endpoints.

An earlier layout with 36 clusters (before the dropping step) passed ``size``, ``structure``,
``placement``, ``equiv`` and ``timing`` too (setup +16.7 ps, hold +8.5 ps).

``make handoff`` wrote the views of the layout with spares, and its views check and the monitor
trial passed (``handoff timing: PASS``, ``monitor trial: PASS``). To see what the spares change in
the views, they were removed from a copy of the routed database and the abstract and the four
Liberty models written again from it with the same targets. The abstract came out identical. Each
model differs in one line, the area (14,508.340 um2 with the spares, 14,420.292 without). The
models carry no leakage figure.

Open
----

- The reach is Euclidean. A change is wired along the tracks, and in Manhattan distance the
  farthest point of the rows lies 26.32 um from a cluster's centre and 27.05 um from the nearest
  XOR2x2 (19.44 um Euclidean, the largest of any kind), measured once on the same samples.
- The reach is measured along the middle line of each row and to the centre of a cluster's box,
  not to the pin that a change would use.
- No metal-only change was tried on the spares, so no script yet rewires one.
- The design's figures above come from a placement that differs from release 1.1's as a whole
  (43,951 against 43,983 design cells, SLVT 9.3% against 8.5%). The release figures need a
  release run.
- The spares are told from the design by their name prefix alone. A tool that renamed a spare
  would count it as the design's, and the spare report would then find its cluster short.
- The clusters are placed by distance alone, without regard to congestion or pin access around
  them.
- Sign-off's ``ir`` and ``antenna`` checks and the function checks were not run on the layout
  with spares, nor a whole sign-off.
- The CI script runs the floorplan and scan check and the early checks on the placed design with
  spares, but not the spare report, which ``make checks`` runs on the routed layout.
- A changed flop or clock gate has to be clocked from a nearby leaf of the clock tree, which has
  no spare branch.

Runs
====

Each row is one run of the five-lane design at 867 ps, and from release 1.5 at 769 ps where the
row says so. Setup is the worst slack at the slow
corner, hold the worst slack at the slow and the fast corner, in ps. Area is the standard cell
area without taps, fill and macros, in um2. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - Router violations
     - Area
   * - Synthesis, estimate of the layout
     - netlist
     - -30
     - -
     - -
     - -
     - -
     - 6,356
   * - First floorplan, no placement repair
     - placement
     - -93.5
     - -113.3
     - -
     - -
     - -
     - 7,234
   * - First floorplan, placement repair
     - placement
     - +23.2
     - 0
     - -
     - -
     - -
     - 7,230
   * - First floorplan, BUFx12 tree
     - clock tree
     - +16.9
     - 0
     - +15.2 / +10.0
     - -
     - -
     - -
   * - Clock strip
     - placement
     - +21.7
     - 0
     - -
     - -
     - -
     - 7,233
   * - Clock strip, tree with slew aim
     - clock tree
     - +5.7
     - 0
     - +27.3 / +10.0
     - -
     - -
     - 7,999
   * - Clock strip, global routes
     - global route
     - +18.4
     - 0
     - +29.5 / +10.0
     - 0
     - -
     - 8,132
   * - Clock strip, extracted
     - GDS
     - +24.4
     - 0
     - +29.6 / +7.1
     - 0
     - 0
     - 8,132
   * - Sign-off slack, electrical and clocks
     - GDS
     - +30.7
     - 0
     - +28.6 / +5.5
     - -
     - -
     - 8,132

The runs are described in the records Placement at five lanes, Clock tree and Routing to
GDS.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - Router violations
     - Area
   * - First whole sign-off (hold repair margin 10 ps)
     - GDS
     - +30.7
     - 0
     - +28.6 / +5.5
     - 0
     - 0
     - 8,132
   * - Rebuilt with scan port budgets, margin 10 ps (slack only)
     - GDS
     - +23.7
     - 0
     - +19.2 / -0.2
     - 0
     - 0
     - -
   * - Second whole sign-off (margin 20 ps), SIGNOFF PASS
     - GDS
     - +22.0
     - 0
     - +37.2 / +6.8
     - 0
     - 0
     - 8,517
   * - Hold repair by class, clean checkout of 2f181fc, fails only record
     - GDS
     - +21.8
     - 0
     - +28.1 / +8.5
     - 0 (5 edges over the adjusted capacity)
     - 0
     - 7,650
   * - Release candidate, clean checkout of e734948, SIGNOFF PASS (also with --record and --release)
     - GDS
     - +21.8
     - 0
     - +28.1 / +8.5
     - 0 (5 edges over the adjusted capacity)
     - 0
     - 7,650
   * - Release run, clean checkout of 78c1d69, SIGNOFF PASS (also with --record and --release)
     - GDS
     - +21.8
     - 0
     - +28.1 / +8.5
     - 0 (5 edges over the adjusted capacity)
     - 0
     - 7,650

   * - Release 1.0 rebuild, clean checkout of 78c1d69, SIGNOFF PASS
     - GDS
     - +21.8
     - 0
     - +28.1 / +8.5
     - 0 (5 edges over the adjusted capacity)
     - 0
     - 7,650
   * - Monitor route, M5 blockage over the whole keep-out (flow's own timing)
     - GDS
     - +11.6
     - 0
     - +26.7 / +9.2
     - 0 (3 edges over the adjusted capacity)
     - 0 (10 strap shorts among the uncounted markers)
     - -
   * - Monitor route, blockage 0.024 um from the straps (flow's own timing)
     - GDS
     - +17.6
     - 0
     - +24.2 / +9.1
     - 0
     - 0 (10 strap spacing faults among the uncounted markers)
     - -
   * - Monitor route, blockage 0.072 um from the straps, whole sign-off fails only record
     - GDS
     - +23.0
     - 0
     - +22.2 / +7.5
     - 0 (3 edges over the adjusted capacity)
     - 0
     - 7,679
   * - Release 1.1 run, clean checkout of d243465, SIGNOFF PASS (also with --record and --release)
     - GDS
     - +23.0
     - 0
     - +22.2 / +7.5
     - 0 (3 edges over the adjusted capacity)
     - 0
     - 7,679
   * - Hold repair with ideal port drivers in func and shift on the release 1.1 build, sign-off's
       slack check only
     - GDS
     - +23.0
     - 0
     - +22.2 / +7.5
     - -
     - 0
     - 7,679
   * - Macro clock trunk, ICGx8DC, setup repaired to 10 ps (commit caea8aa), sign-off's timing
       group only
     - GDS
     - +33.1
     - 0
     - +23.4 / +8.1
     - -
     - 0
     - -
   * - Hold repaired to just under zero ahead of routing (commit e84e86a), sign-off's timing group
       only
     - GDS
     - +31.6
     - 0
     - +27.8 / +7.9
     - -
     - 0
     - -
   * - Release 1.2 candidate 5654342 with spare cells, pins moved, SIGNOFF PASS
     - GDS
     - +34.4
     - 0
     - +27.8 / +8.1
     - -
     - 0
     - 7,689
   * - Release 1.2 run, clean checkout of b3f9546, SIGNOFF PASS (also with --record and --release)
     - GDS
     - +29.2
     - 0
     - +26.8 / +8.2
     - -
     - 0
     - 7,704
   * - Change 1, first layout, core reset tapped at its AO22: whole sign-off with --record, 28
       passed, equiv undecided against the first synthesis of the patched RTL
     - GDS
     - +23.4
     - 0
     - +26.8 / +8.2
     - -
     - 0
     - 7,704
   * - Release 1.3 run, clean checkout of 80e19e8: release 1.2 and change 1, each SIGNOFF PASS
       (change 1 also with --record and --release)
     - GDS
     - +29.2
     - 0
     - +26.8 / +8.2
     - -
     - 0
     - 7,704
   * - Release 1.4, change 1 in the RTL and the tree of 24-sink leaves (2da2974): sign-off slack,
       clocks, electrical and power, 43.10 mW on the workload
     - GDS
     - +31.6
     - 0
     - +28.3 / +7.4
     - -
     - 0
     - -
   * - Release 1.4, the power gates and the swap to LVT (3915f2f): sign-off slack, clocks,
       electrical, equiv and power, 39.64 mW on the workload and 32.43 at the sensor's pace
     - GDS
     - +30.5
     - 0
     - +25.6 / +8.7
     - -
     - 0
     - 7,556
   * - Release 1.4, clean checkout of e2868ac: SIGNOFF PASS, but the requantization clip bench
       failed to build in the own checks
     - GDS
     - +30.5
     - 0
     - +25.6 / +8.7
     - -
     - 0
     - 7,556
   * - Release 1.4 run, clean checkout of 8c09012, SIGNOFF PASS (also with --record and --release)
     - GDS
     - +30.5
     - 0
     - +25.6 / +8.7
     - -
     - 0
     - 7,556
   * - Release 1.3 rebuilt from 80e19e8: release 1.2 and change 1, each failing only lock
     - GDS
     - +29.2
     - 0
     - +26.8 / +8.2
     - -
     - 0
     - 7,704
   * - Release 1.5 baseline: release 1.4's RTL synthesized, placed and repaired at 769 ps, then routed
     - GDS
     - +31.4 at 769 ps
     - 0
     - - / +8.3
     - -
     - 0
     - -
   * - Release 1.5 run, clean checkout of 7bd6058, SIGNOFF PASS at 769 ps and at 867 ps (also with --record and --release)
     - GDS
     - +28.5 at 769 ps, +126.5 at 867 ps
     - 0
     - +25.5 / +9.0
     - -
     - 0
     - 7,505
   * - Square, first layout, the block's M6 to M9 strap offsets; failed the monitor interface on M9
     - GDS
     - +29.4 at 769 ps (flow)
     - 0
     - +23.7 / +7.8 (flow)
     - 1 track
     - -
     - -
   * - Square, regfiles at 83.96 um; failed sign-off routing and drc at 769 ps
     - GDS
     - +28.4 at 769 ps
     - 0
     - - / +8.9
     - -
     - 0
     - 7,479
   * - Release 1.6 run of the square, clean checkout of a2c705b, SIGNOFF PASS at 769 ps and at 867 ps (also with --record and --release)
     - GDS
     - +31.2 at 769 ps, +129.2 at 867 ps
     - 0
     - +25.2 / +9.4
     - 2 tracks
     - 0
     - 7,477
   * - Release 1.6 run of the block, the same clean checkout, SIGNOFF PASS at both grades, equal to release 1.5's layout
     - GDS
     - +28.5 at 769 ps, +126.5 at 867 ps
     - 0
     - +25.5 / +9.0
     - -
     - 0
     - 7,505
   * - Release 1.4 rebuilt from 8c09012, failing only lock
     - GDS
     - +30.5
     - 0
     - +25.6 / +8.7
     - -
     - 0
     - 7,556

The whole runs are described in the record Whole sign-off, the layout runs of the hold repair in
the record Hold repair by class, and those of the monitor route in the record Monitor route. The
run with ideal port drivers is described in the record Views check, Inputs with an ideal driver,
and the runs of release 1.2 in the records Clock tree (Macro clock trunk), Pin freeze and Whole
sign-off. The runs of change 1 are described in the records Change 1 and Change 1 taps and
equivalence, those of release 1.4 in the records Power recovery and Whole sign-off, and those of release 1.5
in the records The 1.3 GHz speed grade and Whole sign-off. The square outline's runs are in the
record Square outline.

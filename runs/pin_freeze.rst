Pin freeze
==========

The floorplan places the signal pins in their edge regions, and the flow places them again after
the first global placement, by the cells that they connect. From release 1.0 to release 1.1 that
placement did not change, so neither did the pins. The spare cells of release 1.2 are fixed in the
rows before placement, so the first global placement moved, and with it 217 of the 233 signal
pins of the release 1.2 candidate (commit 5654342), all of them still on their edges:

.. list-table:: Pins of release 1.1 and of the candidate (um from the south-west corner)
   :header-rows: 1

   * - Ports
     - Release 1.1
     - Candidate 5654342
   * - ``clk``, ``hclk``
     - 143.148, 139.596
     - 140.076, 167.532
   * - ``haddr``, ``hwdata`` and the other AHB inputs and outputs but ``hrdata``
     - 135.276 to 144.684
     - 170.700 to 176.844
   * - ``hrdata``
     - 129.612 to 133.356
     - 121.740 to 129.132
   * - ``scan_out``
     - 118.764 to 122.124
     - 166.092 to 170.124
   * - ``s_axis_*`` (west edge)
     - 52.716 to 64.140
     - 45.132 to 64.140
   * - ``wr_*`` (east edge)
     - 50.124 to 75.180
     - 58.668 to 90.060

The SoC routes to the pins of the released abstract, so a release that changes only the base
layers must keep them. ``scripts/pin_freeze.py`` writes the signal pins of release 1.1's routed DEF
(commit d243465, rebuilt from a clean checkout) as fixed pin placements, each with its centre,
layer and size, into ``flow/pins.tcl``:

.. code-block:: text

   python3 scripts/pin_freeze.py --def RELEASE_1.1/build/flow/final/6_final.def \
     --source "release 1.1 (commit d243465)" --out flow/pins.tcl

The floorplan sources that file after its own pin placement, and the pin placement after the
first global placement leaves fixed pins alone. The floorplan check (``make place-check``, ``make
final-check`` and CI) holds every signal pin of the DEF to the file. It passed on the release 1.1
DEF and failed on the candidate's:

.. code-block:: text

   FAIL  233 signal pins at their fixed places (pins.tcl), 217 not: ['clk at (140.076, 0.042) on M5',
         'haddr[0] at (174.348, 0.042) on M5', 'haddr[10] at (171.852, 0.042) on M5', ...]

With the pins back in place the flow's layout gave 795 hold buffers, 43,239 placed cells of the
design and, in sign-off's timing group, setup +29.2 ps at SS, hold +8.2 ps at FF and a clock skew
of 25.7 ps, against 889, 42,931, +34.4, +8.1 and 33.0 on the candidate. The figures of the release
come from its release run (record Whole sign-off).

Not checked here: a pin that the SoC would want moved. The file holds release 1.1's places until a
later release writes it afresh.

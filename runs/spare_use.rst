Spares used by a change
=======================

A metal-only change wires some of the 660 spare cells into the design. Release 1.2's checks tell
the spares from the design by their name prefix, and fail wherever a spare is joined to the
design, so on a changed layout they fail on exactly the cells the change meant to use. They now
take the list of used spares that the change's layout stage writes, one cell a line, with the
instance, its master and a free note, and lines starting with ``#`` as comments:

::

  # Spare cells used by change 1
  spare_22_SDFHx1_0 SDFHx1_ASAP7_75t_L saturated flag
  spare_22_AO32x1_0 AO32x1_ASAP7_75t_R clip of lanes 2 and 0

You give the list to a script by ``--spares-used FILE`` and to its make target by
``SPARES_USED=FILE``. Without it every check behaves exactly as in release 1.2.

Checks with the list
--------------------

Every check first reads the list and fails on a line without a master, on a cell listed twice, on
a cell that is not in the layout, on one that is not a spare, and on a master that differs from
the layout's. It then looks at every spare's pins. A spare that is not listed must still sit
alone: each input on a net driven by its own cluster's tie cell and nothing else, and each output
open or on a net without loads (the tie cell's net may reach only spares of its cluster). A
listed spare must be wired, or be a tie cell that holds a listed spare's input. Any other case
fails, so a list that leaves out a used spare fails every check, not only those that would meet
the spare on their own path.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - With the list
   * - ``make check-scan-shift``
     - Used spare flops are scan flops of the design. A spare flop on a chain fails unless it is
       listed, and a listed one off the chains fails. The shift runs on the changed netlist, and
       the expected output of each chain follows its traced length and inversions, so the chain
       that takes the flag register is one flop longer and inverts once more.
   * - ``make final-check``
     - Placed cells, clock gates and flops count the used spares with the design, every flop of
       the design (the used spare flops among them) must lie on a chain, and no unused spare may.
       ``FINAL_CHECK_DEF`` names another routed DEF.
   * - ``make spare-report``
     - The mix and the 10 um span are judged on every cell of a cluster, since a metal-only
       change removes none. The 20 um reach is judged on the clusters that keep a spare besides
       their tie. The report adds a section with the spares used and left by kind, each kind's
       reach from the cells left, and the list itself. The reach of a kind is reported, not
       bounded, as in release 1.2.
   * - ``make hold-classes``
     - Used spares are design instances, and a hold buffer may lie on their paths.
       ``HOLD_NETLIST`` and ``HOLD_REPORT`` name another netlist and report.
   * - ``make check-slvt-share``
     - Used spares are counted with the design's cells. The check reads the DEF's nets for the
       list's checks.

``make place-check`` runs the floorplan check on the placed design, which a metal-only change
leaves as it was, so it takes no list.

Test layout
-----------

``tests/spare_use.py`` writes a changed copy of the routed DEF and netlist of release 1.2 and its
list. It puts ``spare_21_SDFHx1_0`` between two consecutive flops of chain 3 on a leaf of ``clk``
(``u_core_regs.command_data[95]`` and ``[92]``, leaf ``clknet_leaf_1__11508_``), with its SE on
their scan enable leaf. Its SI takes the first flop's QN and its QN feeds the second flop's SI.
``spare_21_AO32x1_0`` makes its next state from two design nets, the cluster's TIEHIx1 as a
constant one, the flop through ``spare_21_INVx1_0``, and ``spare_22_OAI21x1_0``, whose B input
stays on cluster 22's tie net. The five spares span two clusters, and no net is routed.

``make spare-use-faults`` runs ``tests/spare_use_faults.py``: it writes that layout, runs the five
checks on release 1.2 without a list, on the changed layout with and without its list and with six
faulty lists, on a second copy whose flag register keeps its SI on the tie net, off the chains,
and then on the faulty copies of release 1.2 from ``tests/spare_faults.py`` without a list. It
prints each run and fails on any outcome other than the expected one, or on a failure that does
not name the faulty cell. Its 56 runs went as expected (``spare use faults: PASS, 56 runs as
expected``) in 14 minutes, most of them in the two shift simulations.

Runs
----

Every changed check was run on the routed layout of release 1.2 without a list, on the test
layout with and without its list, and on change 1's routed layout (``build/eco1/final``) with
and without the list that its layout stage wrote. Each run below is one script run, with the
arguments of its make target.

.. list-table:: Release 1.2 without a list
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result, the same lines as before the change of the scripts
   * - Scan shift
     - ``scan_shift: PASS, 8 chains, 10231 flops``, chains of 1,415 to 1,416 and 324 flops
   * - Final and placed floorplan check
     - ``floorplan and scan checks pass``, 43,239 of the design and 660 spares, 10,231 of 10,231
       flops on the chains and 33 spare flops apart
   * - Spare report
     - ``spare cells: PASS, 660 spares in 33 clusters, every row point within 18.84 um of a
       cluster``, and a report identical to the Spare cell report
   * - Hold classes
     - 795 hold buffers on 713 endpoints, none on a spare's path, and a table identical to the
       release run's
   * - SLVT share
     - ``SLVT share 9.4% of the design's cells, 9.3% with the spares``

.. list-table:: Test layout and change 1
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Test layout, 5 spares used
     - Change 1, 12 spares used
   * - Scan shift with the list
     - PASS, 10,232 of 10,232 flops, chain 3 of 1,417 flops and inverting (1,416 and not
       inverting in release 1.2), 1,433 bits returned on every chain
     - PASS, the same chain figures, with ``spare_22_SDFHx1_0`` on chain 3
   * - Floorplan with the list
     - PASS, 43,244 of the design with 5 used spares and 655 spares
     - PASS, 43,251 of the design with 12 used spares and 648 spares
   * - Spare report with the list
     - PASS, 655 left, all 33 clusters keep spares, 18.84 um
     - PASS, 648 left, all 33 clusters keep spares, 18.84 um
   * - Hold classes with the list
     - 795 buffers, none on the path of a spare left
     - 795 buffers, none on the path of a spare left
   * - SLVT share with the list
     - 9.4% and 9.3%, design 43,244 cells
     - 9.4% and 9.3%, design 43,251 cells
   * - Without the list
     - Scan shift, floorplan and spare report fail on the spare flop and the wired spares (26
       failures in the report). Hold classes and SLVT share pass.
     - Scan shift and floorplan fail on ``spare_22_SDFHx1_0``, the spare report on 77 faults.
       Hold classes and SLVT share pass.

On change 1's unrouted edited DEF (``build/eco1/edit.def``) the floorplan check, the spare report
and the SLVT share passed with the list. In change 1's layout the kinds that it uses in cluster 22
reach farther from the cells left: AOI22x1 30.10 um, OAI22x1 30.04 um, AOI21x1 30.03 um, SDFHx1
29.98 um, NAND2x1 and NOR3x1 29.97 um, OAI21x1 29.96 um and AO32x1 29.41 um, against 18.48 to
19.28 um before. A second change near cluster 22 would need one of these kinds from a cluster
about 30 um away.

Faults
------

Each check failed on each faulty list, and each failure named the faulty cell:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Faulty list
     - Failure (the spare report's line; the other checks give the same cause)
   * - The flop left out
     - ``spare not in the list of used spares: spare_21_SDFHx1_0/CLK is on
       clknet_leaf_1__11508_, not on its cluster's tie net``, and the floorplan check also ``no
       unused spare on a chain, found ['spare_21_SDFHx1_0']``
   * - A gate left out
     - ``spare_22_OAI21x1_0/A1 is on _15636_, not on its cluster's tie net``
   * - A cell that does not exist
     - ``spare_21_NAND2x1_7 is listed as used but is not in the layout``
   * - A design flop
     - ``u_core_regs.command_data[95]$_DFFE_PP_ is listed as used but is not a spare``
   * - An unwired spare
     - ``spare_21_NAND2x1_0 is listed as used but is still alone on its cluster's tie net``
   * - Another master
     - ``spare_22_OAI21x1_0 is listed as AOI21x1_ASAP7_75t_R but is a OAI21x1_ASAP7_75t_R``

On the copy with the flag register off the chains, with its correct list, the scan shift failed
with ``used spare flops off the chains: ['spare_21_SDFHx1_0']`` and the floorplan check with
``every flop is a scan flop on a chain (10231 of 10232, 0 plain)``, while the other three passed.

Change 1's own list with ``spare_22_SDFHx1_0`` or ``spare_14_AO32x1_0`` left out failed all five
checks the same way (``spare_14_AO32x1_0/A1 is on _13598_, not on its cluster's tie net``).

The faulty copies of release 1.2 still fail without a list: the spare report without cluster 1
(``row point (1.33 112.19) lies 42.29 um from the nearest cluster``), the floorplan check, the
spare report and the scan shift with ``spare_5_SDFHx1_0`` on chain 7, the hold classes with a
hold buffer on ``spare_0_low``, and the SLVT share with a limit of 9.35%. The first run of the
test ended with four misses, since the copy with a spare on chain 7 could not be written on
release 1.2, whose chain inputs pass a hold buffer before the first flop. ``tests/spare_faults.py``
now follows the input through its buffers, and no longer rewrites the SPECIALNETS count with the
NETS count.

Open
----

- Without a list, the hold classes and the SLVT share still read no spare's nets, as in release
  1.2, and pass a layout with spares wired in. The scan shift, the floorplan check and the spare
  report fail on it.
- A used spare's own wiring is not judged. An input left open, or a flop clocked from a leaf of
  ``hclk``, passes these checks, since the shift bench drives both clocks together. Sign-off's
  structure, routing and timing checks are what see them.
- Each unlisted spare is reported with its first fault only.
- The scan shift follows whatever chains the netlist holds. It does not compare them with release
  1.2's. The test compares them (one chain one flop longer, with one more inversion), but for
  change 1 the comparison was read off the logs.
- Each kind's reach after a change is reported and not bounded. Change 1 leaves eight kinds beyond
  20 um, up to 30.10 um. A cluster counts for the cluster reach while it keeps any spare besides
  its tie, whatever kinds are left.
- The spares are still told apart by name, and the list is matched by name.
- The test layout is not routed. The checks of the DEF do not read wires, so routing of the new
  connections is tested only on change 1's own layout, by its own stage.
- ``make spare-use-faults`` needs release 1.2's routed layout and took 14 minutes, so it
  is not in CI.
- ``make final-check`` and ``make hold-classes`` depend on the release layout stages. They were
  run here as their scripts, with the targets' arguments, since this checkout's build has no
  stamps and make would have rebuilt the layout.

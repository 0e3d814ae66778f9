Placed netlist equivalence
==========================

CI runs the flow through placement, and placement changes the netlist after synthesis. The
flops are swapped for their scan twins after the power grid, the tied spare cells are added, the
eight chains are stitched after the first global placement (each flop's SI, its SE on
``scan_en`` and the chain order) and the placement repair resizes and buffers. The proof of the
synthesized netlist covers none of this, so the placed netlist is now written and proved in CI
for each outline that CI places.

Flow
----

``make place-netlist`` reads the placed database (``place.odb``) and writes
``build/flow/place.v``, or ``build/square/flow/place.v`` with ``OUTLINE=square``. It leaves out the
masters with no signal pin (taps here), as the final netlist does. The database is only read,
and no stage's inputs changed, so the placement and every later stage stay as released.
``make eq-place`` proves that netlist equal to the RTL with ``scan_en`` and ``test_mode`` held at
0, as sign-off's entry for the inserted logic holds them, and with the scan outputs taken off
both sides as in the proof of the synthesized netlist. It reuses that proof's hints.
``make eq-place-fault`` writes a copy with the D and SI nets of one scan flop swapped
(``scripts/scan_input_fault.py``) and passes only when the same proof ends as not equivalent.

Results
-------

Run in the working build on commit 923ca52, whose placement stages are release 1.6's (worst
placed slack +23.79 ps for the block and +22.24 ps for the square at 769 ps, as in the release
run). Each proof ran with 4 threads, the two outlines side by side.

.. list-table:: Proofs of the placed netlists
   :header-rows: 1

   * - Netlist
     - Scan flops
     - Taps left out
     - Verdict
     - Time
   * - Synthesized (``make eq``)
     - none (10,249 flops)
     - -
     - equivalent, scan_en at 0
     - 22 s
   * - Block, placed
     - 10,282
     - 3,045
     - equivalent, scan_en and test_mode at 0
     - 24 s
   * - Square, placed
     - 10,285
     - 3,426
     - equivalent, scan_en and test_mode at 0
     - 26 s
   * - Block, hreadyout flop on its scan input
     - 10,282
     - 3,045
     - not equivalent, difference at ``hreadyout``
     - 2 min 42 s
   * - Square, hreadyout flop on its scan input
     - 10,285
     - 3,426
     - not equivalent, difference at ``hreadyout``
     - 2 min 29 s

The placed netlists hold 33 (block) and 36 (square) scan flops more than synthesis wrote, one
spare flop in each spare cluster. The proof passes on both, and the broken copies differ from
the placed netlists in the two pins of one flop alone (``diff`` of the block's copy).

CI and the whole flow
---------------------

CI (``.ci/run`` in a fresh clone of commit 70381ef, empty HOME) passed 28 of 28 steps in 48
minutes, beside the run below. ``eq-place`` took 29 s for each outline and ``eq-place-fault``
183 s.

``make signoff`` on a clean clone of commit 70381ef with an empty build folder ran 184 minutes
and passed. Both outlines passed their own checks at both grades, ``eq-place`` among them
(equivalent for each). All four whole sign-offs ended with SIGNOFF PASS (29 passed each), and
every figure of them that ``runs/signoff.csv`` records equals release 1.6's apart from rounding.
Power at the sensor's pace and idle also equals release 1.6's:

.. code-block:: text

   paced-power: 769 ps: paced: PASS ... goal power_mw: pass 33.942 (at most 35.65) (build/signoff/paced-769)
   paced-power: 769 ps: paced: PASS ... goal power_mw: pass 33.779 (at most 35.65) (build/square/signoff/paced-769)

The pictures and spare cell reports that the run writes into ``runs/`` came out equal to the
committed ones, byte for byte.

Failed on the way
-----------------

- The first placed proof was refused (exit 3): the placement repair uses
  ``SDFHx2_ASAP7_75t_SL``, and the proof's library list held no SLVT sequential library. The list
  now holds it for every proof.
- The fault writer's first version broke the first flop in file order whose D and SI nets differ,
  ``u_act_store.a1_act[0]``. The proof of that copy ran 14 minutes 26 seconds and ended with no
  answer (exit 2, undecided), so ``make eq-place-fault`` failed, as
  it must on anything but exit 1, and ``make eq-place`` would have failed on that copy too. A
  fault deep in the datapath needs a long input sequence to reach a port. The writer now takes the
  first flop that drives an output port through buffers and inverters, whose fault the proof
  meets one cycle from the port.

Not covered
-----------

- The proof holds ``scan_en`` and ``test_mode`` at 0, so the chains, the scan multiplexers' scan
  side and the clock gates' test enables are not proved. The scan targets of ``make
  place-check`` and the scan shift through every chain of the routed design (``make
  check-scan-shift``) cover the chains.
- Only the default fault of each outline was run in full. ``make eq-place-fault`` runs in CI for
  the block alone.

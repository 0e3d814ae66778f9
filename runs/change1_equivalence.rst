Change 1 taps and equivalence
=============================

Change 1 adds the saturation flag (STATUS bit 2) as a metal-only change on release 1.2's routed
database. Its logic reads nets of the release 1.2 netlist whose function equals a term of the flag
logic, and the rest is built from spare cells. This record gives the taps, the proof of each tap,
the synthesis and equivalence of the patched RTL, and the proof of a changed routed netlist.

Taps
----

``make eco-tap-table`` writes the tap table ``build/eco1/taps.txt``, one line a term, as
``term net driver_instance``. The finder (``scripts/eco_taps.py``) gives a copy of the release
RTL's top each term as an output, by hierarchical reference, and lets Yosys cut
the copy at its registers and macros. It then draws 4,096 random values for every register,
input and macro output, half of them sign- or zero-extended from a random width so that clips
and compares see both outcomes, and simulates both the terms and every net of the routed netlist
(cell functions from the Liberty files, a flop's QN as the complement of its register). A net
whose 4,096 values equal a term's is a candidate, and the candidate whose driver lies nearest the
median of the chosen drivers is taken. The other candidates stay in the table as comments.

Two terms are matched in a special way. A sat term only has to agree with the clip where the
lane's value is not negative, so it is matched, and proved, as its product with the lane's nsign
tap. The hs_rdata[2] flop sits behind a clock gate, so rdata2 is defined as the value that the
flop loads, and 0 while it holds, which is what the netlist's D pin carries. The finder takes
that D pin where it is among the candidates.

.. list-table:: Taps of change 1 in the release 1.2 routed netlist
   :header-rows: 1

   * - Term
     - RTL (release 1.2)
     - Net
     - Driver
     - Candidates
     - Proof
   * - nvalid4, nbeat4, stall
     - ``~r4_valid``, ``~r4_beat[28]`` and ``stall`` of ``u_requant``, the R5 load's inputs
     - ``_02179_``, ``_00031_``, ``net3868``
     - QN of ``r4_valid`` and of ``r4_beat[28]``, ``rebuffer3868``
     - 1, 1, 2
     - proved, 12 to 15 s
   * - nsign0 .. nsign4
     - ``~g_lane[l].rounded[41]``
     - ``net1296``, ``_06163_``, ``_06205_``, ``net1299``, ``_06289_``
     - rebuffers of lanes 0 and 3, the QN of ``rounded[41]`` of lanes 1, 2 and 4
     - 2 each
     - proved, 11 to 14 s
   * - sat0 .. sat4
     - nsign and sat equal ``~shifted[41] & saturate``
     - ``_13836_``, ``_28335_``, ``_14017_``, ``_28545_``, ``_14224_``
     - ``_45889_``, ``_58887_``, ``_46070_``, ``_59097_``, ``_46269_``
     - 1 each
     - proved, 12 to 14 s
   * - nwd2
     - ``~u_core_regs.write_word[2]``
     - ``_07164_``
     - QN of ``command_data[98]``
     - 1
     - proved, 14 s
   * - w3
     - ``u_core_regs.word == 3``
     - ``_23018_``
     - ``_53751_``
     - 1
     - proved, 12 s
   * - regwr
     - ``u_core_regs.register_write``
     - ``_23019_``
     - ``_53752_``
     - 1
     - proved, 11 s
   * - rst
     - ``u_core_regs.rst_n``
     - ``net3825``
     - ``rebuffer3825`` (an inverter of the core reset tree)
     - 2
     - proved, 12 s
   * - startsel
     - state is START and no parameter access
     - ``_13598_``
     - ``_45653_``
     - 1
     - proved, 11 s
   * - rdata2
     - load value of ``hs_rdata[2]``, 0 while it holds
     - ``_43527_``
     - ``_71260_`` (D pin of ``hs_rdata[2]``)
     - 1
     - proved, 11 s

Every term has a single net, so none has to be built from spares. The finder ran in 10 s.

A tapped net is routed again, and the change keeps its wires below M6, so the finder leaves out
the 3,210 nets of release 1.2 with wires above M5. That rule changed four terms of the first
table. The R5 load (``_13418_``, the enable of R5's clock gates) runs on M6 and M7, so the
change builds it from its three inputs with a spare NOR3. The write data bit ``_12768_`` and the
reset nets ``net1585`` and ``net1588`` reach M6, so the change taps the QN of
``command_data[98]`` with a spare inverter, and the core reset at its active level with another.
The first layout tapped the core reset's own AO22 (``_12625_``), which also starts the reset path
of the stream and write port outputs. Its new 100 um branch took their setup at SS from +126.5
and +110.9 ps to +15.7 and +9.6 ps. The finder takes the candidate nearest the other taps and
does not weigh slack, so the term became the reset at its active level, whose nearest candidate
(``net3825``) has 461 ps of slack through it.

Proofs
------

``make eco-taps`` runs one equivalence job a tap. The release RTL's top gets the term as an
output and a copy of the routed netlist the tapped net (for a sat term, the AND of it and the
lane's nsign tap), and the checker proves the two whole designs equal with ``scan_en`` held at
0 and release 1.2's synthesis hints. A tap counts as proved only where the job exits 0, and the
target passes only where all are proved. The 19 jobs of the final table took 4 minutes and proved every tap, and
``build/eco1/taps/proofs.txt`` holds a line a tap. The checker's own lines from these runs are in
the tools README, section Change 1 lines.

``make eco-synth`` synthesizes the patched copy (``build/eco1/src``) into
``build/eco1/synth/LANES5``, the netlist that the change's sign-off configuration names, and
``make eco-eq`` proves it equal to the patched RTL. The first build used the release's script
alone. Synthesis keeps the better of two efforts, and on the patched RTL the other one stood and
built the attention unit's products differently, so that sign-off's ``equiv`` left 73 registers
of ``u_attention.g_hidden`` undecided after 805 s. The release RTL is now built again to write its
choices, checked byte for byte against release 1.2's netlist, and the patched copy is built like
it. The release's effort stood again, 200 of 207 operators were built as in release 1.2, and
``equiv`` passed in 80 s.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Slack estimate
     - Run time
   * - Release 1.2
     - 38,581
     - 10,231
     - -282.3 ps
     - -
   * - Patched RTL, first build
     - 38,516
     - 10,232
     - -290.2 ps
     - 33 s synthesis, 14 s proof
   * - Patched RTL, built like release 1.2
     - 38,312
     - 10,232
     - -282.6 ps
     - 31 s and 30 s synthesis, 10 s proof

``make eco-final-eq`` proves a changed routed netlist equal to the patched RTL. It reads
``build/eco1/final/6_final.v`` and ``build/eco1/spares_used.txt``, which the layout stage
writes, or the files that ``ECO_FINAL_NETLIST`` and ``ECO_SPARES`` name. The spare flop keeps
its own name, so the job pairs the spare that the list marks ``saturated flag`` with
``u_core_regs.saturated`` through its QN, inverted. The hints are release 1.2's synthesis stages
with the logic of the two changed registers (``saturated`` and ``hs_rdata[2]``) taken from the
stages of the patched RTL's synthesis. Neither set of stages serves alone: with the patched
RTL's stages the proof ended without an answer after 661 s, since that synthesis built the
attention products differently from release 1.2, and with release 1.2's stages unchanged after
510 s.

Before the layout stage existed, a development script wrote a stand-in for the changed netlist:
release 1.2's netlist with 12 spare cells of clusters 21 and 22 wired to the first table's taps,
with no placement or routing. The proof passed on it in 31 s, and the faults below were run on
it. The script was dropped once the layout stage wrote the real netlist.

On the layout stage's netlist (``build/eco1/final/6_final.v``, the spare flop
``spare_22_SDFHx1_0``) ``make eco-final-eq`` passed in 28 s, with the hints serving and the
checker's exit 0 (its lines are in the tools README, Change 1 lines).

Faults
------

Each check was run once on a bad input. Every such job ended without an answer (exit 2) when the
budget ran out, which fails the check as a difference would.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Result
   * - Tap table with the sat taps of lanes 1 and 2 swapped
     - the tap proofs (600 s budget)
     - sat1 and sat2 not proved after 503 s and 499 s, the other 15 proved, exit 1 (20 min 40 s)
   * - Stand-in with lane 1's sat tap moved to lane 2's net (``_14017_``)
     - ``make eco-final-eq``
     - exit 2 after 8 min 25 s, one point undecided: the D input of ``u_core_regs.saturated``
   * - Stand-in with no pairing line for the spare flop
     - the same job, 300 s budget
     - exit 2 after 4 min 18 s, one point undecided: the D input of ``u_core_regs.hs_rdata[2]``,
       which reads the flag
   * - Release 1.2's synthesized netlist against the patched RTL
     - the job of ``make eq`` (600 s budget)
     - exit 2 after 8 min 21 s, 21,382 points undecided

The third row shows that the pairing line is needed: without it the checker does not find the
flag in the spare flop.

Not checked
-----------

* The faults of the routed netlist's proof were run on the stand-in, not on the layout stage's
  netlist.
* The proofs hold under the job's terms: ``scan_en`` at 0, no glitch check on clocks and resets,
  clock gates read as enables, an x of the RTL free to take any value, and the RTL free to power
  up in any state.
* A sat tap is proved only in its product with the lane's nsign tap, and rdata2 only as the load
  value with 0 while the flop holds. Other uses of these nets need their own proof.
* The list of changed registers in the job of the routed netlist (``saturated`` and
  ``hs_rdata[2]``) is fixed in the make file. A layout that changes other registers' logic needs
  them added, or the proof ends without an answer. The hints cannot make a wrong netlist pass.
* A wrong tap or netlist ends without an answer (exit 2) after the budget, not with a difference
  (exit 1), so a failed run says only which proof failed, not why. The finder's values tell the
  cause faster.
* The finder reads an x of the RTL as 0 and draws registers that the netlist lacks at random.
  Its candidates are only candidates, and the proofs decide.

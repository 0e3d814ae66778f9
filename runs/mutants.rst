Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and runs
the twelve bench runs on each. Two draws are kept in view: sign-off's own (``signoff run
signoff/terceira_enc.toml --only mutants``) and the review draw with ``--seed 2`` (record Whole
sign-off, Review draws). Both passed their bars on the release, and seven survivors stood between
them. Two of them now fail a bench run, and five stay open.

Each survivor was run on the draw's own mutated design: the bench was built with the sign-off
command's Verilator line and run with ``+signoff_mutant=N``. A copy of the RTL with the one change
served the proof attempts.

Survivors caught by new checks
------------------------------

Survivor 3 of the review draw lets the AHB slave load its data word in every ``hclk`` cycle instead
of the first data-phase cycle alone. The request hold then takes the bus word of the cycle before
the request rises. A master that keeps ``hwdata`` through its wait states hides this, and so did
the bench's master, which changes ``hwdata`` only after the next ``hclk`` edge when its reset
falls. A master with an asynchronous reset drops its bus outputs at once, and the Terceira-ENC
interface (section Resets) requires that an access in progress when ``hresetn`` falls is performed
with its own data or not at all. The fabric reset run now inverts ``hwdata`` as ``hresetn`` falls.
The mutant writes the inverted word into the core:

.. code-block:: text

   8803.750 ns  ERROR fabric reset 0 cycles into a write of 00000002 over 00000000: CTRL reads 00000001
   BENCH FAIL

Survivor 100 of the review draw clears the full flag of the lowest free slot in every cycle. When
all six slots are taken there is no free slot, so the flag of slot 0 is cleared while it holds a
complete step. The sequencer then never matches that slot as the oldest step of an output, so it is
not released at output s + d and stays taken to the end of the revolution. The words are still
correct, because an unmatched step reads bank 0 half 0, which is where slot 0 lies. The stream
simply works with five slots. The Terceira-ENC specification (section Storage) gives six slots and
their release rule, so when the first word of a later normal output o is taken, a stream offered
without pauses holds steps up to max(4, o - d) + 5 and waits with beam 0 of the next step in its
input register. The stalls run now checks this count at every such output, 18 in all:

.. code-block:: text

   11075.492 ns  ERROR first word of output 7 taken with 81 pixels of revolution 0 in; six slots from step 5 hold 89
   BENCH FAIL

Both checks pass on the RTL with bench seeds 1 to 5, and with seed 1 in the four-state simulator as
well. In sign-off's bench the stalls run takes 0.9 s and the fabric reset run 0.7 s in Verilator,
against the budget of 20 s a run.

Survivors left open
-------------------

Survivors 12 (sign-off's draw) and 109 (review draw) drop terms from the pipeline-empty input of
the sequencer: the A0 register in the first, and the A0 register, the activation stage and the
multiply stages in the second. Busy in STATUS keeps the full term. After an abort the mutants may
flush while beats issued before the abort are still in those stages, and those beats finish behind
the flush. In the bench's own runs this never happens, and the mutants send the same words at the
same times as the RTL. They are not equivalent, though. The aborts run was repeated with the source
paused a fixed 3 to 597 cycles ahead of each faulty pixel (``+abort_hold``, every 11th value) on
the RTL and on both mutants, and the word lists were compared. Every run passed, so every word that
left was correct. Mutant 109 moved the word times at 8 of the 55 pauses and mutant 12 at 1, and at
a pause of 234 cycles mutant 109 sent two more words of a broken revolution:

.. code-block:: text

   > addr 000802 (o 2 b 0 w 2) data 7f00007f
   > addr 00080a (o 2 b 1 w 2) data 6100007f

The Terceira-ENC interface (section Framing and recovery) leaves both open: when the next
revolution's first pixel is taken after an abort, and how long a prefix of the broken revolution
leaves. A test that follows the interface cannot tell these mutants from the RTL, and no proof of
equivalence exists. The README's reasoning for survivor 12 holds for the words but not for the
timing.

The proofs below run under SymbiYosys with ``tests/formal/run.sh TASK``.
Each miter holds the RTL and the mutant with shared inputs and starts in reset. A register without
a reset starts with the same value in both halves, because both stand for one chip. The
regfiles are modelled by one exactly kept word at a free watched address and one free word, the same
in both halves, for every other address. This is sound for equivalence, since the first read that
differs reads some address, and the watched address may be that one. The clock gates pass the clock,
the enables act in the regfile model and ``scan_en`` is held at 0. The parameter memory returns a
free word in every cycle, the same in both halves, which is sound here because its inputs are the
same logic of the same inputs in both. Proofs use ``abc pdr`` with ``aigsmt z3``, and counterexamples
come from ``smtbmc z3``. Beside each proof a control runs with one assumption dropped or loosened,
and it must fail, or the script exits with 1. Every run had one thread and at most 15 minutes. Some
of the script's lines:

.. code-block:: text

   run: m96 PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: m96_regs PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:02 (2))
   run: m97_lanes3 PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:07:22 (442))
   run: m99 NO ANSWER ()
   run: m99_free FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:40 (40))

Survivor 97 (sign-off's draw) lets the upper partial-sum regfile write while the stall holds P1. It
then writes P1's word during the stall, which the RTL writes at the first edge after it. The miter
holds the partial-sum unit and its mutant, fed by the M2 and M3 stages as the multiplier array moves
them, with free stall, beats and lane sums. It asserts equal ``p1_valid``, ``p1_beat`` and
``psum_busy`` in every cycle and equal ``p1_acc`` whenever ``p1_valid`` is high. Two orders of the
inputs are assumed:

- No edge reads and writes one beam. This is the unit's own assertion.
- After a reset, a beam is read only once the RTL has written it since the reset.

.. list-table::
   :header-rows: 1

   * - Task
     - Miter
     - Result
   * - ``m97_lanes3``
     - three lanes, both orders
     - PASS, property proved in 441 s
   * - ``m97``
     - five lanes, both orders
     - no answer, stopped by the 900 s limit
   * - ``m97_order``
     - five lanes, without the second order
     - FAIL at step 4
   * - ``m97_free``
     - five lanes, without the first order
     - FAIL at step 6 (the unit's assertion)

The second order is needed. In the counterexample of ``m97_order`` the first reset cycle finds the
stall high and a valid P1 beat of beam 1. The mutant writes that beat's word, the RTL never does,
and the first beat after the reset reads beam 1 without its tap-0 write, so ``p1_acc`` differs at
step 4. In the design the first pass after a reset starts at tap 0, whose beats write without
reading, so this read should not happen, but no check covers it. The
three-lane proof carries to five lanes because the read and write enables and addresses come from
the valid bits and beats alone, never from the sums, and each bit of a stored word is written, kept
and read by them alone. At three lanes the upper regfile still holds 8 bits of each word (56 at five
lanes), so a differing read there is within the proof's reach. Survivor 97 stays open: both orders
are properties of the sequencer and the multiplier array that no proof covers. The first is checked
by the unit's assertion in every simulation, the second by nothing, and the five-lane miter itself
gave no answer.

Survivor 99 (sign-off's draw) takes the reset and flush away from ``slot_ready``. A stale
``slot_ready`` matters only in a step of 4 or later, and every revolution starts with steps 0 to 3,
whose ends clear it. A flush while a revolution is being received would break this. The proof is
split in two. The miter ``m99`` holds the stream input and its mutant and assumes the sequencer's
orders. A flush comes only a cycle after an abort or an idle stream input (``stream_busy`` low),
never twice in a row, and a half is released only while it is valid and its counted steps equal its
context's step count. BEAMS and STEPS stay within the slave's limits, and power-up values of the
flush and the release are free. The task ``m99_env`` joins the stream input to the sequencer, as in
the top, with the pipeline behind A0 and the rest of busy free, and asserts the same orders.

.. list-table::
   :header-rows: 1

   * - Task
     - Miter
     - Result
   * - ``m99``
     - stream input and mutant, orders assumed
     - no answer, stopped by the 840 s limit
   * - ``m99_free``
     - the same without the release order
     - FAIL at step 107
   * - ``m99_env``
     - stream input and sequencer, orders asserted
     - no answer, stopped by the 840 s limit

In the counterexample of ``m99_free`` a half is released while its revolution is in a step of 4 or
later, the stream input turns idle and a flush follows. The RTL then takes a new slot for the rest
of the step, and the mutant, whose ``slot_ready`` stayed high, does not, so ``slot_used`` differs.
This is the case the orders exclude, and neither the miter under them nor the orders themselves
were settled. Survivor 99 stays open. Earlier attempts gave the same picture: a miter with a free
release found this counterexample, a miter with the sequencer inside had no answer after 20 minutes,
and the equivalence check of the mutant's netlist against the RTL was inconclusive at 506 s and
again at 352 s with the reset named (the log excerpt is kept with the tools).

Survivor 96 (review draw) lets the parameter store's landing register load in every cycle. This
changes an output of the parameter store. The RTL keeps the last landed row, while the mutant takes
the memory's output in every cycle, which is the row under a write and unknown when the memory is
idle. A simulation of both copies with the memory model shows it after reset with these AHB
accesses, one a cycle: write row 1 (``0x1111``), write row 2 (``0x2222``), read row 1, write row 2
(``0x3333``), then idle.

.. code-block:: text

   cycle 7 rst_n 1 req 0 write 0 row 0 | tags 100 | rtl 00001111 | mutant 00001111
   cycle 8 rst_n 1 req 0 write 0 row 0 | tags 000 | rtl 00001111 | mutant 00002222 DIFFER
   cycle 9 rst_n 1 req 0 write 0 row 0 | tags 000 | rtl 00001111 | mutant xxxxxxxx DIFFER

The difference lies only in cycles without a tag. Its three readers each take ``pm_rdata`` under their
own tag: the core registers and the weight loader load it only then, and the attention unit loads
its product and bias terms in every cycle but uses them only in a stage whose valid bit starts at
the tag.

.. list-table::
   :header-rows: 1

   * - Task
     - Miter
     - Result
   * - ``m96``
     - parameter store, grants and tags in every cycle, ``pm_rdata`` under any tag
     - PASS, in under a second
   * - ``m96_every``
     - the same with ``pm_rdata`` in every cycle
     - FAIL at step 1
   * - ``m96_attention``
     - attention unit fed ``pm_rdata`` against one fed any word without ``pm_rvalid_at``
     - no answer, stopped by the 780 s limit
   * - ``m96_attention_any``
     - the same with any word under the tag too
     - FAIL at step 1
   * - ``m96_regs``
     - core registers, likewise under ``pm_rvalid_ahb``
     - PASS, in 2 s
   * - ``m96_regs_any``
     - the same with any word under the tag too
     - FAIL at step 1
   * - ``m96_mac``
     - weight loader, likewise under ``pm_rvalid_wl``
     - no answer, stopped by the 720 s limit
   * - ``m96_mac_any``
     - the same with any word under the tag too
     - no counterexample, stopped by the 300 s limit

The parameter store's part is proven: every grant and tag is equal in every cycle, and
``pm_rdata`` is equal whenever a tag is high. Of the readers, the core registers are proven to
ignore ``pm_rdata`` without their tag. The weight loader's and the attention unit's miters were not
settled, and the weight loader's control gave no counterexample either. For
those two the claim rests on reading their RTL. Survivor 96 stays open, and the input sequence
above is material for a test of the parameter store on its own.

Before and after
----------------

The counts come from the check's report. The "after" run of sign-off's draw is the mutants check of
the function run below.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - Sign-off's draw, before
     - 29 of 30 caught (1 proved equivalent, 1 set aside)
     - 18 of 20 caught (1 proved equivalent)
     - 12, 97, 99
   * - Sign-off's draw, after
     - 29 of 30 caught (1 proved equivalent, 1 set aside)
     - 18 of 20 caught (1 proved equivalent)
     - 12, 97, 99
   * - Review draw (``--seed 2``), before
     - 29 of 30 caught (3 proved equivalent)
     - 17 of 20 caught (1 set aside)
     - 3, 96, 100, 109
   * - Review draw (``--seed 2``), after
     - 30 of 30 caught (3 proved equivalent)
     - 18 of 20 caught (1 set aside)
     - 96, 109

The function groups pass with the new checks:

.. code-block:: text

   signoff run signoff/terceira_enc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 273 s
           note: survivor 12 (all): rtl/terceira_enc.v:161: u_sequencer.a0_valid stuck at 0 in 'a0_valid | act_busy', in the logic of u_sequencer.pipe_empty
           note: survivor 97 (control): rtl/enc_psum.v:36: '!stall' stuck at 1 in 'p1_valid & !p1_beat[BEAT_LAST] & !stall', in the logic of u_psum.u_hi.write
           note: survivor 99 (control): rtl/enc_stream_in.v:134: '!rst_n | flush' stuck at 0 as the condition of 'if (!rst_n | flush) begin', in the logic of u_stream_in.slot_ready
   SIGNOFF PARTIAL terceira_enc (not signed off): 5 passed; not run: gatesim, size, ...

Coverage is 99.496% of lines (790 of 794) and 98.826% of branches (421 of 426). The lock check
reads "0 of 1 locked files are missing or changed".

Five survivors stay open. Survivors 12 and 109 change only what the interface leaves free.
Survivors 96, 97 and 99 have partial proofs (section Survivors left open). For 96 the parameter
store and the core registers are proven, and the weight loader and the attention unit are not. For 97 the three-lane miter is proven under two
orders that nothing proves. For 99 neither the miter nor its orders were settled. The gate-level runs were not repeated
with the new checks.

Release 1.5
-----------

Release 1.5's RTL changes (a stall for every region, the FIFO pop through one select, no stall terms
behind the unit clock gates) give new draws. Both were run with ``-j 4`` on the RTL.

.. code-block:: text

   signoff run signoff/terceira_enc.toml --only mutants -j 4 --out build/signoff/mutants
   PASS  mutants      2 of 2 items passed, 269 s
           note: survivor 12 (all): rtl/terceira_enc.v:166: u_sequencer.a0_valid stuck at 0 in 'a0_valid | act_busy', in the logic of u_sequencer.pipe_empty
           note: survivor 98 (control): rtl/enc_psum.v:38: '!stall' stuck at 1 in 'p1_valid & !p1_beat[BEAT_LAST] & !stall', in the logic of u_psum.u_hi.write
           note: survivor 100 (control): rtl/enc_stream_in.v:134: '!rst_n | flush' stuck at 0 as the condition of 'if (!rst_n | flush) begin', in the logic of u_stream_in.slot_ready
   signoff run signoff/terceira_enc.toml --only mutants -j 4 --seed 2 --out build/signoff/mutants-seed2
   PASS  mutants      2 of 2 items passed, 242 s
           note: control: set aside by rule, without proof, and redrawn: 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 97 (control): rtl/enc_param_store.v:72: u_param_store.read_any stuck at 1 as the condition of 'pm_rdata <= ram_rdata;', in the logic of u_param_store.pm_rdata

Survivors 98 and 100 are release 1.4's 97 and 99, and survivor 97 of the review draw is its 96. The
review draw's pipeline-empty mutant is now number 14, which drops the whole term and is caught by
the aborts run, and number 109 is a read enable of the parameter memory, set aside by rule.
No survivor of either draw is caught by a directed test, because each changes only what the
interface leaves open or nothing at all. The miters are release 1.4's under the new numbers
(``r97`` for the review draw, ``m98`` and ``m100``), and the product now keeps every clock gate
and turns it into an enable of the registers behind it, since P1, M1 to M3 and the pool sums hold
only through their gates. Two new options help the induction: ``PAIR_ASSERT`` asserts every paired
register equal in every cycle, and a miter input with a ``probe`` attribute reads an internal wire.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
     - Evidence
   * - 97 (review draw)
     - settled by proof
     - ``r97`` PASS (0 s), ``r97_regs`` PASS (2 s), ``r97_mac`` PASS by k-induction (359 s),
       ``r97_attention`` PASS by k-induction (538 s)
   * - 100
     - settled by proof, under the slave's STEPS limits
     - ``m100`` PASS by k-induction (under 1 s), ``m100_order`` PASS by k-induction (under 1 s)
   * - 98
     - settled by proof, under the slave's BEAMS limits
     - ``m98`` PASS by k-induction (1 s), ``m98_beats`` PASS by k-induction (1 s)
   * - 12
     - open, not equivalent
     - 1 of 55 abort pauses moves word times

Survivor 97 of the review draw is settled. Its landing register differs from the RTL only in cycles
without a tag. The weight loader takes the word only under ``pm_rvalid_wl``, and every one of its
2,468 register bits stays equal. In the attention unit the product terms are loaded in every valid
cycle, so a hidden step takes an untagged word, and the miter states that a term differs only
while ``x1_kind`` is the hidden step and a pair sum only while no layer-2 sum reads it. Every other
register is equal. The controls fail as they should:

.. code-block:: text

   run: r97_every FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: r97_regs_any FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: r97_attention_any FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))

The weight loader's control ``r97_mac_any`` (any word under the tag too) found no counterexample
within its 300 s limit, as in release 1.4, so that proof has no failing control.

Survivor 100 keeps ``slot_ready`` over a reset or a flush. That bit matters only in a step of 4 or
later, and a reset or an abort's flush leaves the stream input expecting a revolution start, whose
steps 0 to 3 clear it. ``m100`` proves the mutant equal to the RTL for any input when a flush
outside reset comes only while a start is expected, in a seam step or with no slot open, and the
stale bit stays masked in exactly those states. A flush during reset changes nothing in the stream
input, so the order is not needed there.

``m100_order`` proves that flush order on the stream input and the sequencer, joined as in the top.
The stall, the parameter writes and the busy terms of the other units are free inputs, and STEPS is
assumed within the slave's limits of 16 to 4096. The proof asserts the invariants behind the order
beside it. An abort request implies a start expected, and an open slot implies an enabled
revolution. A revolution being received keeps its half's context valid and counts its steps there,
and the sequencer releases a half only when every step of it is counted. A flush therefore follows
an abort, with a start expected, or a parameter write while no context is valid, when no enabled
revolution is being received. Both proofs are 2-step k-inductions.

Survivor 98 writes P1's held word into the upper regfile in every cycle of a stall, the same word
and beam that the RTL writes at the first edge after it. Reads are stopped by the same stall, so
only a read of that beam at the stall's last edge, which the unit's assertion forbids, or a read
before a write after a reset that began in a stall could see it. Holding ``wr_ready`` low at any
moment therefore changes no word, and no directed test was written.

``m98`` is release 1.4's miter at five lanes with the clock gates as enables. Its M2 and M3 stages
are clocked as the array clocks them, from a free A1 valid bit, and it compares P1's valid bit,
beat and busy flag in every cycle and P1's sums while P1 is valid. The k-induction holds three
relations beside every other register pair kept equal. The watched upper word differs only while
P1 waits to write that word there, or while the RTL has not written that beam since the reset. The
upper read word differs only while no beat past tap 0 waits in M3 to add it, and the sums differ
only while P1 is empty. The two orders of release 1.4's proof stay assumed in the miter: no edge
reads and writes one beam (the unit's assertion), and after a reset a beam is read only once the
RTL has written it.

``m98_beats`` proves both orders on the sequencer, the activation store, the array and the
partial-sum unit, joined as in the top. The contexts, slots and abort of the stream input, the
ready inputs and the parameter writes are free, and BEAMS is assumed within the slave's limits of 8
to 128. The unit's assertion is checked as written, and the second order for a free beam. The
invariants behind them say that each valid beat follows the next older one by one beam, tap or
pass, and that a running sequencer follows the youngest beat, but where a pass of tap 0 starts at
beam 0. A pass ends at beam 7 or later, so a beam comes back only 8 beats later, once its older beat
has left P1 and written. The proof uses one stall for every region. The output port loads the nine
stall pairs from one level and one ``wr_ready`` at every edge, so they are equal after the first
edge, and in the first cycle, which every miter takes as a reset cycle, the valid bits clear
whatever the stall.

Some lines of ``make survivor-proofs``:

.. code-block:: text

   run: m98 PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))
   run: m98_beats PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))
   run: m98_beats_few FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: m100 PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: m100_free FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:10 (70))
   run: m100_order PASS, expected PASS (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0))
   run: m100_order_busy FAIL, expected FAIL (summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1))

Every proof has a control that must fail:

.. list-table::
   :header-rows: 1

   * - Task
     - Control of
     - Change
     - Result
   * - ``m100_free``
     - ``m100``
     - no flush order
     - FAIL at step 19 (outputs differ), 70 s
   * - ``m100_order_busy``
     - ``m100_order``
     - a parameter write flushes while the encoder is busy
     - FAIL at step 17 (flush in step 4 with a slot open)
   * - ``m98_order``
     - ``m98``
     - no read-after-write order
     - FAIL at step 4 (sums differ)
   * - ``m98_free``
     - ``m98``
     - no read-and-write order
     - FAIL at step 6 (the unit's assertion)
   * - ``m98_beats_few``
     - ``m98_beats``
     - BEAMS down to 2
     - FAIL at step 11 (a beam read before its write)
   * - ``m98_conflict_few``
     - ``m98_beats``
     - the same, without the second order
     - FAIL at step 12 (the unit's assertion)

The ``m100_free`` control gave no answer in release 1.4 and in this release's first attempt, with
the SMT engine at depth 40 in 600 s, and at depth 24 it had reached step 16 after 5 minutes. It now
runs as bit-level BMC (``abc bmc3``), which finds the counterexample. The controls of
``m98_beats`` lower the BEAMS limit, since with two beams two beats of one beam are two stages
apart.

Both survivors are settled under the slave's BEAMS and STEPS limits, which no proof covers. The
slave refuses other values and the registers reset to 128 and 4096, but the path from the bus
through the clock crossing to the configuration registers, whose holds and request synchronizer
have no reset, is not proven. The other units around the joined modules are free inputs, which
allows more than the top does. ``scan_en`` stays 0 in every miter. Only the requantizer reads
``p1_acc``, and it loads it only while P1 is valid at tap 8, which rests on reading the RTL.
Sign-off's mutants check still counts both survivors.

Survivor 12 was run on this RTL with the aborts run's pause at 3 to 597 cycles, every 11th value
(``make survivor-sweep``). Every run passed on both designs, and at a pause of 421 cycles the words
after the abort left 12 cycles earlier on the mutant:

.. code-block:: text

   <   68483.030 ns  word 5624: addr 000800 (o 2 b 0 w 0) data 7f002750
   >   68472.626 ns  word 5624: addr 000800 (o 2 b 0 w 0) data 7f002750
   sweep: mutant 12, 55 pauses, words differ at 1

The interface leaves this timing open, so the survivor stays listed. ``make survivor-proofs`` runs
the proofs above with their controls in about 19 minutes, most of it in ``r97_mac`` (343 s) and
``r97_attention`` (676 s), which is too long for CI.

Saturation flag tests
=====================

STATUS bit 2 is a sticky flag in the core registers. It is set in a cycle where requantization
clips some lane's value at 127 as it loads R5, cleared by a write of 1 to the bit, and held at 0
while the core reset is low. A set in the same cycle as the clearing write wins (Terceira-ENC
specification, Saturation flag; Terceira-ENC interface, Registers, the table of events that
meet). The testbench reaches the flag only through the AHB handshake, so it cannot place a clip
in the clear's cycle, and it never clips while the core reset is low. Of 81 earlier mutations of
the flag's lines, 5 survived its runs. That list was not kept.

Benches
-------

Three directed benches close these points on the main RTL. ``make core-regs-test`` builds and
runs them in the four-state simulator, and CI runs it as step ``core-regs-test``. A bench passes
when its last line is ``BENCH PASS`` and no line holds ``ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bench
     - Design
     - Checks
   * - ``core_regs``
     - ``enc_core_regs``
     - 63 STATUS words read through the handshake and compared whole: reset, set alone, reads
       that must not clear, clear alone, writes of 0 to bit 2, writes with bit 2 set to CTRL,
       BEAMS, STEPS and parameter word 3, both error bits and busy beside the flag, a clip swept
       over a clearing write and over a read, a clip held over a clear, clips while the core
       reset is low (held through it, in its last cycle, in its first cycle) and reset of a set
       flag
   * - ``requant_clip``
     - ``enc_requant``, five lanes
     - ``r5_clip`` in each of 926 cycles against a model of R1 to R4 and the specification's
       arithmetic: values of 127, 128, -1 and far beyond in each lane alone, beats that are not
       last, stalls that hold a clipped value in each stage, a reset with clipped values in
       flight, and 480 random cycles of values near the limit with random stalls (seed 1).
       Every lane clips alone at least 10 times
   * - ``flag_top``
     - ``terceira_enc``
     - 19 STATUS reads over AHB-Lite to ``hrdata``: reset, values of 127, a clip in each lane
       alone read twice and cleared, ``hresetn`` alone keeping the flag and ``rst_n`` alone
       clearing it

In the top-level bench, a clip is made by forcing R4 of requantization (valid, a last beat, the
rounded value of each lane and a shift of 0) for one cycle. The clip logic, the OR over the
lanes, the top's connection, the flag and the read path then run as designed. The datapath ahead
of R4 is left to the testbench's saturation run.

The same-cycle case is timed by the handshake. The request is seen two edges after it rises, and
the access is taken in the cycle after the third edge, where a write clears and a read samples
STATUS. The bench checks at that edge that the core registers are taking the write. A clip is
then put from three cycles before that cycle to three after it, once with the flag at 0 and once
at 1. The flag must read 0 when the clip comes before the clear and 1 from the clear's own cycle
on. A clip swept over a read must give the flag from before the read's cycle, and 1 on the next
read, as the interface's table gives it.

Mutants
-------

``make flag-mutants`` draws the mutants again from the lines that commit a38decf added to the
RTL. It reads that commit's diff, refuses a mutant on any other line, and lists each added line
with its number of mutants. In the style of sign-off's mutants, every operator, condition,
constant and register bit of those lines is inverted, stuck at 0 and stuck at 1 (a constant bit
of 0 only stuck at 1), and the flag's reset is lost. Lines that only declare or connect a signal
(the ports ``clip`` and ``r5_clip``, ``reg saturated``, ``wire clip``, the top's ``r5_clip``
net) draw none, since their signal is mutated where it is read. A lane's mutant is made in that
lane alone. Seven more mutants are of the kinds that survived before and go beyond one bit: the
clear ahead of the set, the set ahead of the reset, and each lane's bit of the OR taken from the
next lane. The draw holds functional duplicates, such as the five ways of holding a lane's clip
at 0, and each is counted.

Each mutant is a copy of one RTL file under ``build/flag_test/mutants``, and it runs through
every bench that reads that file. A mutant that fails to build stops the run, and so does a
survivor. On the RTL all three benches must pass first.

.. list-table::
   :header-rows: 1
   :widths: 26 34 8 8 24

   * - Line
     - Items
     - Drawn
     - Caught
     - Benches that fail
   * - STATUS term of the read multiplexer
     - ``saturated``, ``start_error``, ``framing_error``, ``busy``; 5 and 23 constant bits
     - 40
     - 40
     - ``core_regs`` 40, ``flag_top`` 37
   * - Flag register
     - reset condition and value, set condition and value, clear value, hold
     - 12
     - 12
     - ``core_regs`` 12, ``flag_top`` 12
   * - Clear condition
     - the condition, both ``&&``, ``==``, ``register_write``, ``word[1:0]``,
       ``write_word[2]``, the bits of ``2'd3``
     - 23
     - 23
     - ``core_regs`` 23, ``flag_top`` 19
   * - Clip of each lane
     - the result, ``&``, ``!``, ``load5``, ``saturate``, in each of five lanes
     - 75
     - 75
     - ``requant_clip`` 75, ``flag_top`` 60
   * - OR over the lanes
     - the result, each lane's bit
     - 18
     - 18
     - ``requant_clip`` 18, ``flag_top`` 18
   * - Top-level connection
     - ``r5_clip`` into the core registers
     - 3
     - 3
     - ``flag_top`` 3
   * - Beyond one bit
     - clear ahead of set, set ahead of reset, a lane's OR bit from the next lane
     - 7
     - 7
     - ``core_regs`` 2, ``requant_clip`` 5, ``flag_top`` 5
   * - All
     -
     - 178
     - 178
     -

No mutant survived, so none needed a proof of equivalence, and none was run. The run's last
lines:

.. code-block:: text

   flag_test: table in /var/cache/terceira/wt-flag/build/flag_test/mutants/mutants.csv
   flag_test: 178 drawn, 178 caught, 0 survived, 0 not built (13 s)
   flag_test: PASS

The clear ahead of the set (M172) is caught by the same-cycle sweep alone, and the set ahead of
the reset (M173) by the clip held through a reset alone. With M172 in place the directed test
fails:

.. code-block:: text

   $ python3 tests/core_regs/flag_test.py run --mutant M172
   flag_test: with M172 in place: rtl/enc_core_regs.v, set and clear clear ahead of set
   flag_test: core_regs: FAIL: 553.000 ns  ERROR clip in the clear's cycle (set wins):
     STATUS 00000000, expected 00000004 (exit 0) (0.0 s)
   flag_test: requant_clip: PASS: 926 checks, 202 clips, 0 errors (0.1 s)
   flag_test: flag_top: PASS: 19 checks, 0 errors (0.2 s)
   flag_test: FAIL (1 of 3 benches)

Its log shows the same error at 869 ns for the sweep that starts with the flag at 1, and no
other. The mutant with a lost reset (M002) reads X after the power-up reset and 1 after each
later reset.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - Directed test
     - Mutant M172 in place: ``core_regs`` fails at both same-cycle points, exit 1 (above).
       Every one of the 178 mutants fails at least one bench.
   * - Mutation run
     - A scratch copy of ``core_regs`` without the sweep over a clearing write, restored
       afterwards: ``M172 ... survived``, ``1 drawn, 0 caught, 1 survived``, ``FAIL``, exit 1
   * - Missing simulator
     - ``PATH`` without it: ``flag_test: FAIL: the simulator is not installed``, exit 1

Time
----

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``make core-regs-test``
     - 0.6 s wall (0.0, 0.1 and 0.2 s a bench)
   * - ``make flag-mutants``
     - 13 s wall with 4 jobs, 0.2 to 0.6 s a mutant

Open
----

* The top-level bench forces R4 and does not drive a clip through the datapath. That path is
  covered only by the testbench's saturation run.
* The same-cycle check stands on the unit bench's count of the handshake, which it confirms at
  the clear's edge by reading the core registers' write enable. At the top level the case still
  cannot be placed, and the saturation run's swept clears accept either value.
* A clip while the core reset is low is driven at the unit's reset input. At the top level it
  would need R4 to hold a clipped value in the first cycle of a reset, which no bench does.
* The benches run at five lanes only, the random part of ``requant_clip`` with seed 1 only, and
  CI runs them in the four-state simulator only. The two unit benches also passed once in the
  two-state simulator, run by hand.
* The mutants are edits of the RTL text, not of the design as sign-off's mutants check reads
  it, so the draw follows that check's rules but not its tool.
* ``make flag-mutants`` needs the history that holds commit a38decf, and it is not run in CI.

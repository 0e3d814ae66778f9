Change 1
========

Release 1.3 adds STATUS bit 2, a sticky flag that is set when requantization clips a value at
127 (Terceira-ENC specification, Saturation flag). Release 1.2's sources stay as they are. The
change is kept as patches to them, and ``make eco-src`` applies the patches to a copy in
``build/eco1/src``, which the change's sign-off configuration ``signoff/terceira_enc_eco1.toml``
reads from the checkout's root.

Patches
-------

``make eco-src`` copies ``rtl``, ``tb``, ``tests``, ``model`` and ``design.json`` and applies
every ``eco/*.patch`` in name order with ``patch -p1``. It then runs the copy's own generator,
so the copy's vectors carry the flag, and rewrites the copy's design file so that its paths
start at the checkout's root and the bench reads the copy's vectors (define ``ENC_CASES``).
Each patch is made with ``diff -u`` against the released file.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - Content
   * - ``design.patch``
     - The AHB run also runs the saturation test (``+test=ahb +then=saturation``), so the bench
       keeps twelve runs
   * - ``model.patch``
     - The reference model's flag, the generator's clip bits and saturation case, and the model's
       self-test
   * - ``rtl.patch``
     - The flag's RTL
   * - ``tb.patch``
     - The flag's check in every bench run, the saturation test, and a lane script that takes its
       files from a design file

Model
-----

The model marks every expected word whose channels clip, that is whose value r before clipping
is above 127. It tells two kinds apart, because they load R5 at different times. A late channel
loads R5 in the beat that sends its word. An early one loads in an earlier pass and waits in the
pending buffer, which is the case for the channels a word takes from the group before at three
and five lanes, and for the whole of word 4 at five lanes.

.. list-table:: Expected word in ``expected_lN.hex``
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - 57
     - an early channel of the word clips
   * - 56
     - a late channel of the word clips
   * - 55:54
     - 0 required, 1 optional
   * - 53:32
     - ``wr_addr``
   * - 31:0
     - ``wr_data``

``flag_bounds`` gives the flag once every sent word has left. It is 1 where a sent word clips.
After an abort it may also be 1 where the first unsent word of some beam in the run of optional
words clips, at three and five lanes. The saturation case has parameters of its own. Channel c
reads input c mod 8 through the centre tap alone, with gates fixed at 256, and its weight, bias,
scale and shift make it clip at 127 or at -128 of that input only, or reach 127 exactly and
never clip. Run ``make eco-model-test`` for the copy's self-test and the broken models it must
catch.

Testbench
---------

Every STATUS read that ends OKAY is judged against two bounds. The flag must be 1 once a clipped
word was taken before the read was sampled, counted from the last clear or core reset. It may
be 1 only if a word taken since then clips, or a word not yet taken whose value can already have
loaded R5. That is a late clip within six words of the next word to leave (R5, O1, the FIFO's
three entries and one to spare), or an early clip within a beam count more. After a faulty pixel
the window also spans the broken revolution's optional words. A clear moves the first counted
word past the window. Once every word has left, ``finish_traffic`` checks the flag against the
model's bounds, discarded words included.

.. list-table:: Saturation test (case ``saturation``, B = 8, N = 16)
   :header-rows: 1
   :widths: 20 80

   * - Revolution
     - Checks
   * - 0
     - No value above 127, values of exactly 127 in every channel: the flag stays 0
   * - 1
     - One clip every other output step, in channels 0, 31, 12, 23, 19, 4, 17 and 26, which
       covers every lane and the last group at each lane count: read 1, clear, read 0
   * - between
     - ``hresetn`` alone, then a read sampled at the second edge after its release reads 1.
       ``rst_n`` alone, then reads from the second edge after its release end ERROR until one
       is performed, which reads 0
   * - 2
     - Channel 31 clips in word 7 of every beam. The write port is held while R5 holds a clipped
       value: a read gives 1, a clear during the stall leaves 0, and the clips that load after
       the release set it again. Later output steps take a clear swept in steps of two cycles
       over the burst
   * - 3 and 5
     - Aborts by an early start, let in after word 2 of beam 2 of output 3 and after word 0 of
       beam 7 of output 4, with clips at output 1 before them and at outputs 4, 6 and 7 after
       them. The second leaves channel 4 clipped in the pending buffer at three and five lanes
   * - 4 and 6
     - No clip, so the flag ends 0

Run ``make eco-lanes`` for the workload and saturation tests at three and four lanes, and
``signoff run signoff/terceira_enc_eco1.toml --only design,bench`` for the bench at five lanes.

Reads close to a clip or a clear, where the window and the counted words disagree, accept
either value. A clear in the same cycle as a set is among the swept clears, but the bench cannot
tell which one it was, so the sweep checks each read against the bounds and that both values
occur.

Layout
------

The layout change runs on release 1.2's routed database in ``build/flow/final`` and never writes
into release 1.2's build. ``make eco-tap-table`` finds the nets that carry the flag logic's terms,
and ``make eco-taps`` proves each. ``make eco-edit`` wires spares onto them, ``make eco-route``
routes the changed nets on M2 to M5 with every other net held and splices their wiring into the
edited DEF, and ``make eco-final`` writes the database, netlist, parasitics and GDS into
``build/eco1/final``. ``make eco-signoff`` runs all of it, the project's checks on the changed
layout with the list of used spares, the hand-off views and the change's whole sign-off. The
Change 1 record gives the spares, taps, nets and slack.


Open
----

* The bench cannot tell a set that wins over a clear in the same cycle from a clear that wins,
  since every read comes through the handshake. The swept clears check each read against its
  bounds and that both values occur. On the main RTL, the directed bench of the core registers
  puts a clip in the clear's own cycle and checks that the set wins (record Saturation flag
  tests).
* Reads close to a clip or a clear accept either value: 17 of 71 in the saturation run, 3 of 273
  in framing, 1 of 83 in reset_fabric and 2 of 10 in reset_release.
* The bounds assume that a clipped value loads R5 at most six words ahead of the next word to
  leave, or a beam count further for early channels. This follows from the specification and was
  not measured.
* 81 mutations of the lines that ``rtl.patch`` changes were run through the bench, and 76 were
  caught. Three survivors in the flag's register were left undecided by a proof in 600 s each;
  one needs a clip while the core reset is low, and one swaps the clip bit of one lane in the OR.
  Neither of the last two has a proof. On the main RTL, 178 mutants drawn again over the same
  lines, those kinds among them, are all caught by the directed benches (record Saturation flag
  tests).
* A clip while ``rst_n`` holds the core in reset is not exercised by the bench, and only seed 1
  was run. The directed bench of the core registers drives such clips at the unit's reset input.

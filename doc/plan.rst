Terceira-ENC specification
==========================

Terceira-ENC turns the lidar range image into 32-channel features. A revolution of B beams by N
azimuth steps arrives pixel by pixel on a 64-bit stream, eight INT8 features a pixel. The block
runs one 3x3 convolution from 8 to 32 channels, dilated 1 or 2 along azimuth with the seam
circular, requantizes each result to 0..127 with a per-channel gate from channel attention, and
writes four channels at a time to the feature buffer. It is one flat ASAP7 macro with ten SRAM
macros, clocked at 1.1534 GHz or 1.3 GHz, and it is configured over AHB-Lite on a 400 MHz fabric
clock.

This page specifies the function, the order of work, the storage, the timing budgets and the
floorplan. The ports, registers, framing and reset rules are in the Terceira-ENC interface. The
customer's targets are in the Terceira-ENC requirements, and the names and the first budgets come
from the Terceira-ENC architecture.


Data flow
---------

Data moves west to east through one pipeline. The stream slave writes each step of a revolution
into the activation store. The sequencer picks the next output step, and for each group of output
channels and each of the nine taps it runs one pass, streaming the beams of one input step from the
activation store through the multiplier array. The array holds ``LANES`` x 8 weights for the pass
and adds eight products a lane. Partial sums for every beam wait in a small regfile between passes.
After the ninth tap the sums go through requantization, whose results leave through the output
port and are pooled by the attention unit for the gates of the next output step.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Instance
     - Function
   * - ``u_stream_in``
     - Stream slave, beam and step counters, framing checks, slot allocation, revolution context
   * - ``u_act_store``
     - Seven 256x64 SRAMs (line buffer and seam store), bank multiplexer, beam-edge zero padding,
       activation register with one copy a lane
   * - ``u_sequencer``
     - Order of output steps, groups, taps and beams, activation read addresses, slot release,
       abort and flush
   * - ``u_param_store``
     - 256x128 parameter SRAM and its arbiter (AHB, attention, weight loader)
   * - ``u_mac_array``
     - Weight loader, shadow and active weights, ``LANES`` x 8 multipliers, one adder tree a lane
   * - ``u_psum``
     - Partial-sum read, add and write in two 1R1W 128x64 regfiles
   * - ``u_requant``
     - Bias, combined scale, rounding shift, ReLU and saturation, five stages
   * - ``u_attention``
     - Pooling, the 32-8-32 layer, gates and per-lane requantization parameters
   * - ``u_out_port``
     - Word assembly, pending-channel buffer at three and five lanes, output FIFO, ready register
       and stall
   * - ``u_ahb``, ``u_core_regs``
     - AHB-Lite slave on ``hclk`` and the core-side registers, joined by a four-phase handshake

``LANES`` (3, 4 or 5) is the only parameter. The block is built at its default of five lanes, and
three and four lanes are kept working. A group holds ``LANES`` consecutive output channels, so a
step has G = ceil(32 / ``LANES``) groups, which is 11, 8 and 7 at three, four and five lanes. At
three lanes the groups compute 33 channels and at five lanes 35. The channels past 31 get zero
weights, bias, scale and shift, their results are discarded, and their pools stay out of the
attention layer.


Arithmetic
----------

Every result bit is fixed here, and the reference model implements exactly these formulas.

Tap t = 3 kx + ky (kx and ky in 0..2) of output step o and beam b reads input step
(o + (kx - 1) d) mod N at beam b + ky - 1. Beams outside 0..B-1 read zero. W[c][t][i] is the
weight of output channel c, tap t and input channel i.

.. list-table:: Result of channel c at output step o, beam b
   :header-rows: 1
   :widths: 12 58 30

   * - Value
     - Definition
     - Range
   * - acc
     - sum over t and i of W[c][t][i] x[(o + (kx - 1) d) mod N][b + ky - 1][i]
     - 24-bit signed, at most 72 x 128 x 128 = 1,179,648 in magnitude, so it never overflows
   * - v
     - acc + bias[c]
     - 25-bit signed
   * - cs
     - (scale[c] x gate[c]) >> 8
     - 16-bit unsigned, because gate is at most 256
   * - prod
     - v x cs
     - 41-bit signed
   * - r
     - prod if shift is 0, else (prod + 2^(shift-1)) >>> shift
     - arithmetic shift, so ties round up (toward plus infinity)
   * - y
     - 0 if r < 0, 127 if r > 127, else r
     - 0..127

Rounding half up differs from rounding half to even on positive ties (2.5 becomes 3). On negative
values it differs from rounding away from zero (-1.5 becomes -1), which ReLU then hides.

The attention unit turns the results of one emitted output step into the gates of the next one.

.. list-table:: Gates from output step o
   :header-rows: 1
   :widths: 12 58 30

   * - Value
     - Definition
     - Range
   * - s[c]
     - sum over b of y[c][o][b]
     - 0..16,256
   * - p[c]
     - s[c] >> 6
     - 0..254
   * - a1[j]
     - b1[j] + sum over c of W1[j][c] p[c], j = 0..7
     - 22-bit signed
   * - h[j]
     - 0 if a1[j] < 0, else min(a1[j] >>> 6, 255)
     - 0..255
   * - a2[c]
     - b2[c] + sum over j of W2[c][j] h[j]
     - 20-bit signed
   * - gate[c]
     - (a2[c] >>> 4) + 128, limited to 0..256
     - 256 stands for 1.0

The gate chain follows the emission order and runs across revolution boundaries. It restarts with
every gate at 256 for the first output step after a core reset, after an abort, after a parameter
row is written into the idle block, and for the first output step of a revolution whose
predecessor in the stream had ``enable`` at 0.

The combined scale cs is formed once per channel and output step, before that channel's tap-8
pass, so requantization needs one 25 x 16 multiply a beam.


Order of computation
--------------------

Output step o needs input steps o - d, o and o + d. The normal outputs d to N-1-d start once step
o + d is complete. The seam outputs N-d to N-1 and then 0 to d-1 start once step N-1 is complete.
One revolution is emitted in the order d, d+1, ..., N-1-d, N-d, ..., N-1, 0, ..., d-1.

Each output step runs its groups g = 0..G-1 in order. Lane l of group g computes channel
g ``LANES`` + l. Each group runs nine passes, taps 0 to 8, and each pass streams beams 0 to B-1.
Tap 0 starts the partial sum from zero, taps 1 to 7 add to it, and tap 8 adds its term and sends
the sum to requantization. A step takes G x 9 passes of B beats, and the sequencer spends one idle
cycle between the output steps of a revolution and three before a revolution's first output step.

A result word holds channels 4w to 4w+3 of one pixel. It is sent during the tap-8 pass of the group
that supplies its last channel, beam by beam. At four lanes each group completes one word. At three
and five lanes a word can span two groups, so the channels that arrive early wait in a 128-entry
pending buffer, 7 bits a channel. At five lanes group 3 completes words 3 and 4 in the same beat.
Word 3 is sent in that pass, and word 4 is stored whole in the pending buffer with a flag for its
beam. The next tap-0 beat of that beam, in group 4, sends it. So no more than one word a beat
reaches the FIFO.

.. list-table:: Pass that sends each word
   :header-rows: 1
   :widths: 10 16 22 22 30

   * - Word
     - Channels
     - 3 lanes (11 groups)
     - 4 lanes (8 groups)
     - 5 lanes (7 groups)
   * - 0
     - 0-3
     - group 1, tap 8
     - group 0, tap 8
     - group 0, tap 8
   * - 1
     - 4-7
     - group 2, tap 8
     - group 1, tap 8
     - group 1, tap 8
   * - 2
     - 8-11
     - group 3, tap 8
     - group 2, tap 8
     - group 2, tap 8
   * - 3
     - 12-15
     - group 5, tap 8
     - group 3, tap 8
     - group 3, tap 8
   * - 4
     - 16-19
     - group 6, tap 8
     - group 4, tap 8
     - group 4, tap 0 (stored)
   * - 5
     - 20-23
     - group 7, tap 8
     - group 5, tap 8
     - group 4, tap 8
   * - 6
     - 24-27
     - group 9, tap 8
     - group 6, tap 8
     - group 5, tap 8
   * - 7
     - 28-31
     - group 10, tap 8
     - group 7, tap 8
     - group 6, tap 8

The words of one output step therefore leave in the same order at every lane count: word 0 for
beams 0 to B-1, then word 1, and so on to word 7. Only their spacing in time differs.

The weight loader fetches the next pass's weights into a shadow set while a pass runs. An even
channel and the next odd one share a parameter row, so two lanes that hold such a pair take both
halves of one read. A pass therefore needs R = 2 reads at three and four lanes and R = 3 at five.
Channels past 31 get zero weights without a read. The shadow set becomes active when the pass's
last beat moves from A1 to M1, or as soon as it lands if that beat has already moved. Reset and
flush restart the loader at group 0, tap 0, and drop the reads it has in flight. The sequencer holds
the first beat of a pass until that pass's weights have landed, and the last beat until the next
pass's weights have landed.

Before a tap-8 pass the sequencer also waits until the attention unit holds the bias, combined scale
and shift of every lane of the group. The unit loads them 26 to 35 cycles after the last beat of the
group before has left R5, and keeps them until the last beat of the tap-8 pass has left R5. To
restart the gate chain it waits until no tap-8 pass is in flight, drops its work and loads group 0
with gates of 256. Reset, the flush of an abort and the flush after a parameter write restart it
directly. For a revolution that follows a disabled one, the sequencer signals the restart in the
cycle that A0 holds the revolution's first beat.


Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Unit
     - Work
   * - A0
     - sequencer
     - activation bank, row and padding flag, beat information
   * - A1
     - activation store
     - SRAM read, 7:1 bank multiplexer, zero padding, activation register (one copy a lane)
   * - M1
     - array
     - activation times the unsigned low nibble and the signed high nibble of each weight
   * - M2
     - array
     - 16-bit products, partial-sum read address
   * - M3
     - array
     - sum of the eight products of a lane, 19-bit signed
   * - P1
     - partial sums
     - 24-bit add and write
   * - R1
     - requantization
     - bias add, 25 bits
   * - R2, R3
     - requantization
     - v times the low and the high byte of cs, then the 41-bit sum of the two products
   * - R4
     - requantization
     - rounding add, 42 bits
   * - R5
     - requantization
     - shift and clamp
   * - O1
     - output port
     - word assembly and FIFO push

Each beat carries its output step, beam, group, tap, first, last and pass-end flags and a flag for
the tap-0 pass that follows a stored word, 31 bits and a valid bit in all.

The partial-sum read for a beam is issued from M2 and its write lands from P1 two edges later.
The next pass reads the same beam B edges after the first read, so the read and the write of one
address never meet at one edge while B is at least 3. An assertion in the partial-sum unit checks
this in every simulation.


Saturation flag
---------------

From release 1.3 STATUS bit 2 (saturated) tells firmware that requantization scales or shifts are
set too high. The flag is sticky. It is set when a value that loads R5 is clipped at 127, that is,
when r is above 127 while r is not negative. A write of 1 to the bit clears it, and a set in the
same cycle as that write wins. ``rst_n`` clears it through the core's reset synchronizer, and
``hresetn`` leaves it alone. Release 1.2 reads the bit as 0.

The flag is defined on values as they load R5, so the stall, which holds R5, lets each value count
once. Idle lanes of the last group carry zero weights, bias, scale and shift, so they never clip.
In normal running every value that loads R5 leaves in a word, and the flag is set exactly when a
sent word holds a channel clipped at 127.

After an abort the flush discards the channels that wait in the pending buffer (Order of
computation). Their values have loaded R5, so they can set the flag too. This happens at three and
five lanes only, since at four lanes each group sends its own word. The discarded channels belong
to at most one word a beam: for each beam, the first word of that beam in the broken revolution's
emission order that did not leave, word 0 of the next output step where the beam's last sent word
was word 7. A test must therefore accept, after an abort, a flag between two bounds. It must be
set if a sent word holds a clipped channel, and it may be set only if a sent word or one of those
discarded words holds one.

.. list-table:: Flag logic
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Definition
   * - clip
     - OR over the lanes of (R5 load and r not negative and r above 127)
   * - clear
     - core register write of STATUS with write data bit 2 high
   * - next state
     - core reset released and (clip or (flag and not clear))
   * - STATUS bit 2
     - the flag, through the read multiplexer's STATUS term

Release 1.3 adds the flag as a metal-only change on the base layers of release 1.2. Nets of the
release 1.2 netlist whose function equals one of the terms above are tapped, each shown equal by
an equivalence proof, and the rest of the logic is mapped onto spare cells. The spare flop has no
reset, and the core's resets are synchronous, so the reset is part of the next-state logic. The
flop takes its clock from a ``clk`` leaf that no clock gate switches off while the core runs,
chosen for the least skew to the registers that it reads and feeds. It then joins a ``clk`` scan
chain between two consecutive flops of that leaf, never the ``hclk`` chain, so both new scan links
stay within one leaf and are timed in shift at FF before routing. Its scan enable comes from the
nearest ``scan_en`` buffer. Only the connections of spare cells, their tie cells and the tapped
nets change. The changed nets are routed on M2 to M5, and every other wire, M6 to M9 and the vias
above M5 stay as release 1.2 has them. From release 1.4 the flag is built on all layers with the
rest of the RTL.

Release 1.3 made the change's testbench, model and vectors patches to the released ones, and from
release 1.4 they are the main testbench, model and vectors. Every run checks each
STATUS read against the flag's bounds, and the AHB run goes on to a saturation run: clips in
chosen channels of every lane and of the last group, values of exactly 127, a clip held by a
stall with a clear meanwhile, clears swept over a burst, each reset alone with an access right
after it, and two aborts with clips before and after them. The saturation run also runs at three
and four lanes.


Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Memory
     - Size
     - Content
   * - Activation banks 0 to 2
     - 3 x 256 x 64
     - line buffer, six slots of one step each (slot k in bank k >> 1, half k & 1), steps 4 and
       later of every revolution
   * - Activation banks 3 to 6
     - 4 x 256 x 64
     - seam store, steps 0 to 3 of the last revolutions of parity 0 and 1. Half q of the seam
       store holds step s of parity q in bank 3 + 2q + (s >> 1), bank half s & 1
   * - Parameter memory
     - 256 x 128
     - 197 rows used: weights, requantization, attention (layout in the Terceira-ENC interface)
   * - Partial sums
     - 2 x 128 x 64
     - one 128-bit word a beam, lane l at bits 24l + 23 to 24l, 120 bits used at five lanes
   * - Pending buffer
     - 128 x 28 flops at five lanes, 128 x 21 at three
     - held channels of 7 bits each (values are 0..127), and at five lanes a stored-word flag a
       beam
   * - Output FIFO
     - 3 x 54 flops
     - address and data, the depth that the stall rule needs (see Stall)

An activation bank row is {half, beam}, so a step of up to 128 beams fills one half. The parity of
a revolution is the count of enabled revolutions since the last reset or flush, modulo 2. The
stream slave takes the lowest free slot at beam 0 of a step. A step counts as complete once its
last pixel is written. A step s is released when output s + d has finished if s <= N-1-2d, and
otherwise when the revolution's last seam output has finished. A seam-store half is released with
its revolution's last seam output, and the next revolution of the same parity waits for it.

The activation SRAMs are single-port. A stream write to a bank waits while a pass read of that bank
is issued or in flight, stalls included, and the stream slave holds ``s_axis_tready`` low
meanwhile. A padded beat reads no bank, so a write may use the bank in that cycle.

The macros hold 6,882 um2 in total: seven 256x64 SRAMs of 16.72 x 42.0 um, one 256x128 SRAM of
16.72 x 84.0 um and two 128x64 regfiles of 8.36 x 33.6 um. The partial-sum width sets the largest
lane count, because five lanes of 24 bits fill 120 of the 128 bits of a beam.


Stall
-----

The output FIFO holds three words and pops when ``wr_valid`` and ``wr_ready`` are both high. The
pop is taken from ``wr_ready`` itself at the edge of the transfer. The FIFO's level, read pointer
and occupied flag sit by the write port, each with its next value for a pop and for none formed
from registers and the push, and ``wr_ready`` only selects between the two.

``wr_ready`` is also registered every cycle. The stall is

   stall = (FIFO level + push >= 3, registered) and not (registered ``wr_ready``)

The almost-full term is registered from the level and the push alone, without the pop. It differs
from the level after a pop only when the registered ready is high, and then the stall is low
anyway, so the stall is the same as with the level. The level never exceeds three. It first
reaches three by a push without a pop, and the missing pop means ``wr_ready`` was low, so the
registered ready is low and the stall blocks the next push. The stall holds until a pop lowers the
level, so no push ever meets a level of three, and three entries are enough. The testbench fails on
any push into a full FIFO.

Both registers are copied once for each of nine regions (the north and the south activation banks,
the activation stage, the sequencer, the array, the partial sums, requantization, attention and the
output port), and each region forms its stall from its own pair in one gate. The ready copies stand
within 100 um of the ``wr_ready`` pin, since at 769 ps the port's budget leaves 313 ps to reach
them, and the almost-full copies sit in their regions. Every clock gate and SRAM enable takes its
region's stall as the last input. So the stall is one gate after two flops in every region and
reaches its loads within the next cycle at either grade. It still takes effect in the cycle after
``wr_ready`` falls, since each cycle more would need one more FIFO entry.

The stall freezes the sequencer's beat issue, every pipeline register from A0 to R5 with its beat
information, the weight swap at a pass end, the partial-sum write, pooling, the pending buffer and
the FIFO push. The pipeline registers behind a unit's clock gate hold because the gate closes,
with no stall term of their own. It also closes the clock gates of the activation banks and the
partial-sum regfiles, so a macro with a read in flight sees no edge while stalled and keeps its
output. The stream slave,
the weight loader, the parameter store and its landing register, the attention layer engine, the
AHB handshake and the core registers are never stalled, so a blocked write port cannot hold the
fabric.

The stall costs only cycles. At five lanes and 128 beams the block needs 63 cycles a pixel against
the 110 that the sensor allows, so stalls may take up to 47 cycles a pixel, about 43% of the time,
before the sustained rate is missed. A result word leaves on average every 7.9 cycles at five
lanes.


Register limits
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Setting
     - Minimum
     - Maximum
     - Derivation
   * - Beam count B
     - 8
     - 128
     - The maximum is the 7-bit beam field of the address and the 128 rows of a bank half and of
       the partial-sum regfiles. The minimum follows from three limits. The partial-sum read and
       write of one beam are two edges apart, which needs B >= 3. The next pass's R weight rows
       are granted from the swap on, one a cycle, and the set lands R + 2 cycles after the swap.
       The last beat of the next pass is issued B - 2 cycles after the swap and needs that set, so
       back-to-back passes need B >= R + 4, which is 7 at five lanes (three reads) and 6 at three
       and four lanes. The attention unit's 26 to 35 cycles only add waiting cycles, because the
       sequencer waits for the parameters, and so do reads that the AHB port or the attention unit
       win over the loader. The minimum of 8 holds for every lane count.
   * - Revolution length N
     - 16
     - 4096
     - The maximum is the 12-bit step field of the address. A full revolution of 4096 steps by 128
       beams by 8 words fills the 2^22 word addresses. At and above 4 + 2d steps the seam outputs'
       held steps (N-2d to N-1) lie in the line buffer and steps 0 to 3 in the seam store. 16 is a
       round value above that bound with room for several normal outputs between two seams.
       Shorter revolutions are not verified.
   * - Dilation d
     - 1
     - 2
     - A normal output at d = 2 holds steps o-2 to o+2 (five slots) while the stream writes the
       sixth. The seam store keeps 2d = 4 steps of a revolution. d = 3 would need a seventh slot
       and six seam-store steps.

A step takes ceil(32 / ``LANES``) x 9 x B cycles. At five lanes and B = 8 that is 504 cycles, plus
the idle cycles between output steps and any waiting for the weight loader or the attention unit.


Throughput
----------

The sensor delivers 128 beams by 4,096 steps at 20 revolutions a second, one step every 12.2 us,
which is 14,080 cycles of the 1.1534 GHz clock or 110 cycles a pixel, and 15,869 cycles or 124
cycles a pixel at 1.3 GHz. The last column is the
testbench's sustained run (``+test=workload``, 16 beams, 16 steps, three revolutions, random pauses
on both ports), from the first pixel offered to the last word taken. At its small size the
pipeline start, the seam outputs and the waits for the parameter port weigh more than they do at
128 beams by 4,096 steps.

.. list-table:: Step time at 128 beams and measured rate
   :header-rows: 1
   :widths: 10 10 16 16 26 22

   * - Lanes
     - Groups
     - Cycles a pixel
     - Cycles a step
     - Margin against 14,080
     - Measured cycles a pixel
   * - 3
     - 11
     - 99
     - 12,672
     - 1,408 (10.0%)
     - 101.2
   * - 4
     - 8
     - 72
     - 9,216
     - 4,864 (34.5%)
     - 74.5
   * - 5 (built)
     - 7
     - 63
     - 8,064
     - 6,016 (42.7%)
     - 67.3

When step N-1 completes, 2d + 1 output steps remain (output N-1-d and the 2d seam outputs), which
is 40,320 cycles at five lanes and d = 2. The next revolution streams meanwhile. Its steps 0 to 3
go to the seam store and the line buffer has 6 - 2d free slots, so the stream never pauses at three
to five lanes. A stream write takes one bank cycle a pixel, 0.9% of the cycles at the sensor's pace
and 1.6% at the compute pace of five lanes, so the single-port wait on a bank costs no throughput.


Stream waits
------------

The stream slave holds one pixel at a time, and ``s_axis_tready`` is low exactly while its input
register holds a pixel or the core is in reset. How long it stays low after a pixel is taken is
the time that pixel needs to be written into its activation bank. Below, B is the beam count, d
the dilation, G = ceil(32 / ``LANES``) the groups and T the cycles of one output step. The
bounds count T = 9 G B + 2 a step, which covers 9 G B + 1 cycles for an output step inside a
revolution and 9 G B + 3 for a revolution's first, when no beat waits for the weight loader or the
attention unit, as at 128 beams. Such waits lengthen it at small beam counts. The bounds and their
values for the bench's runs are tabulated in the Terceira-ENC interface (Stream input).

Taking a pixel costs 2 cycles, one for the checks and one for the write request. The first pixel
of a revolution and beam 0 of steps 4 and later take one more, to start the revolution or to
claim a line-buffer slot.

A pixel's bank holds at most one other step that passes read, in the bank's other half, and that
step is read as one column kx of the taps. Taps 3 kx to 3 kx + 2 read it in three passes in a row.
The first beat of the first pass and the last beat of the third are padded, so the bank is read
for 3B - 2 consecutive beats, and the write also waits while the last of them is in flight. The
write therefore waits at most 3B - 1 cycles. A beat that waits exactly one cycle adds one more,
because the read before it is still in flight in that cycle. Three beats can wait within the three
passes: the last beat of each of the first two passes, for the next pass's weights, and the first
beat of a tap-8 pass, for the requantization parameters. A wait of two cycles or more frees the
bank for the write. With the take, ``s_axis_tready`` is therefore low at most 3B + 5 cycles
for a bank read. The same column comes back six passes later, so one pixel meets one such wait.

The stall freezes the pass with its read in flight, so each stalled cycle adds one cycle to the
wait. A stalled cycle needs the registered ``wr_ready`` low, so a bank read's wait grows by at
most W, the cycles that ``wr_ready`` is low meanwhile, and has no bound of its own.

A step's beam 0 waits for a free line-buffer slot only while the stream runs ahead of the
computation. A slot is released when the output step that last reads its step issues its last
beat. Ahead of the computation the stream holds up to six steps in the line buffer and four in the
seam store, whose release frees no slot. So beam 0 of step 10 waits for the revolution's first
five output steps, less the time that steps 2d to 9 take to stream. At a revolution's start the
revolution before keeps at least 2d slots until its last seam output, which bounds that wait by
2d + 1 output steps. The slot wait is therefore less than 5T + 12 cycles.
A revolution starts once the revolution two before it has released its seam-store half. Up to
then the revolution in between can claim no more than 6 - 2d slots, and it has at least 16
steps, so the half is always free by the time the next first pixel arrives.

An abort holds the first pixel of the next revolution until the flush. The block first issues
what is left of the revolution before, k output steps, then the pipeline drains from A0 to R5
(12 cycles), the flush takes one cycle and the held pixel starts the new revolution. So
``s_axis_tready`` is low at most k T + 18 cycles, and stalls add to it as above. With the stream
ahead of the computation, k is at most 6, one output step for each line-buffer slot held. In a
core reset ``s_axis_tready`` is low from the third ``clk`` edge after ``rst_n`` falls to the third
edge after it rises, n + 1 cycles for a reset seen at n edges. Register writes never reach the
stream slave.

At the sensor's pace the computation is ahead of the stream, since an output step takes
8,065 cycles at five lanes and 12,673 at three against 14,080 for a step of the stream. The slot
and seam-half waits never occur. No pass reads the bank of a step's last pixel, because the
output step that runs while a step streams ends before that step's last pixel arrives, and the
next revolution's steps 0 to 3, which stream while the seam outputs run, go to the other
seam-store half. So consecutive pixels never wait on two banks in turn. The wait for a bank read
leaves floor((3B + 5) / P) pixels at the stem block, where P is the sensor's pixel time in cycles
(110 at 1.1534 GHz, 124 at 1.3 GHz), which is 3 pixels at 128 beams. The block takes them one
every three cycles once ``s_axis_tready`` rises, long before the column comes back. An abort at
the pace leaves k at most 2d + 1. The paced bench times every stretch of ``s_axis_tready`` low
against the bound of its cause (Terceira-ENC interface, Stream input).


Speed grades
------------

One layout serves two grades, and the SoC picks the grade by the clock that it supplies on
``clk``. The block is closed at 769 ps, so the 1.1534 GHz grade passes on the same layout with
about 98 ps more slack. ``hclk``, the scan shift clocks and every port budget are in nanoseconds
and the same at both grades, since a budget is the neighbour's clock to output and the wire.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Sign-off configuration
     - Stated SRAM power
   * - 1.1534 GHz
     - 867 ps
     - ``signoff/terceira_enc.toml``
     - 1.2, 2.0 and 1.5 mW a 256x64, 256x128 and 128x64 macro
   * - 1.3 GHz
     - 769 ps
     - ``signoff/terceira_enc_1300.toml``
     - 1.353, 2.255 and 1.691 mW, scaled by 867/769

Every cycle count in this specification holds at both grades, since release 1.5 adds no pipeline
stage. The minimum beam count (B at least R plus 4, section Register limits), the partial-sum read
to write distance (two edges against B, section Pipeline), the attention deadline and the cycles a
pixel (section Throughput) are the same, and only their times shrink by 769/867 at 1.3 GHz.


Clocks, resets and scan
-----------------------

``clk`` clocks the datapath, the SRAMs and the core registers, at 867 ps in the 1.1534 GHz grade
and at 769 ps in the 1.3 GHz grade (section Speed grades). ``hclk`` (2.5 ns) clocks
only the AHB slave and its side of the handshake. The clocks are asynchronous. Every signal that
crosses goes through a two-flop synchronizer, and data crosses only in hold registers that are
stable while the qualifying request or acknowledge is seen. The request hold carries the address,
the write flag and 128 bits of data: the data-phase word in bits 127:96 and the row buffer's words
0 to 2 below it. The slave captures the data-phase word in the first data-phase cycle and raises
the request at least two ``hclk`` edges later. A fabric reset reaches the slave two edges late, so
the holds are never loaded from a bus that has already been reset.

Each reset input has a two-flop synchronizer in its domain, synchronous in both assertion and
release, and ``rst_n`` has a second one in the ``hclk`` domain that tells the AHB slave that the
core is in reset. All other flops have a synchronous reset or none, because ASAP7 scan flops have
no asynchronous reset. ``test_mode`` bypasses the reset synchronizers. No parameter memory access
is granted while the core is in reset. The reset lengths and what each reset does are in the
Terceira-ENC interface.

Each activation SRAM has its own clock gate, and each regfile has one on its read clock and one on
its write clock. They use the kit's ICG cell with ``scan_en`` as the test enable. The enable of a
bank gate is a read issued and not stalled, or a stream write. The regfile gates open for a read or
a write that is not stalled. The parameter SRAM's gate opens for each read and write. It has no
stall term, since the parameter store is outside the stall, and with no edge between accesses the
macro keeps its read data.

The datapath's pipeline stages sit behind one clock gate a unit: the activation register stage,
M1 to M3, P1 and R1 to R5. A unit's gate opens while the core reset is asserted, so that every
synchronous reset acts, and otherwise while a valid beat enters or sits in the unit and the stall
is low. So the gates close when no pass runs and the pipeline is empty. The enables come from the
valid registers and the stall with no register between, so the stall reaches each of them within
the cycle. The output port, the weight loader, the attention unit and the parameter store are not
behind these gates. The attention unit's pool and layer-1 sums and the output port's stored-word
flags have gates of their own, which open only for the steps that load them. Every other register
that holds uses a plain enable, which synthesis turns into a clock gate with the test enable tied
low, and the scan insertion connects those test enables to ``scan_en``.

Full scan has eight chains, seven on ``clk`` and one on ``hclk``, stitched by location in the
layout. The RTL has the scan ports and ties ``scan_out`` to zero. The kit's scan flops have only
an inverted output, so the data inverts at every stage of a chain, and a shift test must expect
the polarity that the chain length gives. The first flops of the synchronizers and of the reset
synchronizers, and the registers that capture held data from the other clock, are kept off the
chain ends. In the scan shift mode both clocks run at 10 ns and only ``test_mode`` is held by case
analysis. ``scan_en`` is timed as an input with its own buffer tree.


Floorplan
---------

The die is exactly twice as wide as it is high, and the core is inset by four rows (1.08 um) on
every side, which keeps the core width a whole number of sites. The core holds cells and macros at
53% utilization, both counted with their LEF areas. With the cell area A (um2) and the inset m,
the die height H follows from

   (2H - 2m) (H - 2m) = (A + 6,882) / 0.53

The floorplan script measures the cell and macro areas of the netlist, solves this for H and
rounds the core height to whole rows. At RTL freeze it was given 6,356 um2 of synthesized cells
and 6,882 um2 of macros, and the outline became a die of 226.8 by 113.4 um (25,719 um2) with a
core of 224.64 by 111.24 um (24,989 um2), 53.0% full. From the freeze on, the die height of
113.4 um is a setting of the flow, so the outline no longer follows small changes of the cell
area. Buffers, hold repair and taps raise the utilization to 62.0% in the signed-off layout
(Whole sign-off record).

Data flows west to east. The stream pins are on the west edge in the middle band. The seven
activation SRAMs stand in columns from the west edge, four near the north edge and three against
the south edge, mirrored (MY) so that their pins face east toward the bank multiplexer. The halos
of neighbouring banks meet, so the channels between them have no rows. A bank's clock pin lies at
the north end of its east edge, and the clock gate of a bank must stand beside that pin. The
north banks are therefore placed 4.16 um below the core's north edge, which leaves their 2 um
halo and a strip of eight cell rows (2.16 um) along the edge. The gates of banks 0 to 2 are
placed in that strip, beside their clock pins. Bank 3 has rows to its east for its gate. Without
the strip those gates stood in the middle band, and 44 um of clock wire gave the banks a clock
slew of 86 ps at the slow corner, against 23 ps with it (Clock tree record).

The monitor keep-out is 15 by 15 um, centred at 40% of the core width from the core's west edge
and at half the height. It has a hard placement blockage and routing blockages on M1 to M5, and
the rows that cross it are cut, so the activation bus and the stall cross it on M6 and M7. The
array lies just east of the keep-out with the activation register at its centre. The two
partial-sum regfiles sit above and below the keep-out band just east of it, pins east (MY). The
parameter SRAM is centred at two thirds of the core width, pins west toward the array (R0).
Requantization, attention, the output FIFO and the ready register lie east of the array. The
write port is on the east edge, with ``wr_ready`` at mid-height because its register starts the
stall. The AHB slave, the synchronizers, both clocks, both resets and the scan ports are on the
south edge, between 45% and 95% of the width.

The monitor's connections are not given by the SoC's requirements. The block assumes the
following, for the SoC to confirm:

- The monitor fills the keep-out on M1 to M4.
- It connects to the SoC outside the block through 16 signal wires at M5's minimum width and
  pitch (0.024 um wires, 0.048 um pitch).
- It draws at most 1 mW from the block's VDD and VSS.

The block therefore gives up M5 over the keep-out and over a route of 24 M5 tracks (1.152 um) from
the keep-out's north edge to the die's north edge, with cells left under it. The 24 tracks hold
the 16 wires with four free tracks at each side. The route lies in the gap between two pairs of M5
straps that is nearest the keep-out's centre, so no strap is cut, at x 91.332 to 92.484 um. North
was chosen because the block's own M5 wiring is lighter there. In the release 1.0 layout the gap
of the route carried 103 um of M5 wire north of the keep-out and 364 um south of it, and the other
gap beside the centre 128 and 262 um. The north edge also has no ports, while the SoC's wiring to
the AHB, clock and test ports on the south edge starts 10 um east of the route. The activation banks' buses run east past
the keep-out, mostly on the horizontal layers M4 and M6, which a vertical M5 route leaves free.
Over the keep-out the M5
supply straps stay, five of VDD and five of VSS at the grid's offset, and they are the monitor's
supply pins, which the monitor reaches from M4 through its own vias. The block's drop at those
pins, with the monitor's 1 mW drawn there, must stay within 2.0%, which leaves 0.5% of the 2.5%
limit to the monitor's own grid.

Every clock gate is placed beside its loads before the clock tree is built. The macro clocks are
then taken off the clock net: every ungated macro clock pin, and the clock pin of every gate that
clocks a macro. The register tree is built without them, and a trunk of fixed buffers planned from
the floorplan clocks them ahead of the registers: a buffer beside the ``clk`` port, a hub on the
core's centre line halfway between the regfiles and the parameter SRAM, a buffer on the centre
line below the banks' centroid for the seven bank gates, and a buffer at the centroid of the east
macros' clock pins on each side of the centre line. The macro gates are ICGx8DC, since each
drives a macro clock pin of 25 fF. Repair leaves the trunk and the macro gates alone. In the
release 1.2 layout the macro clock pins see the clock at 82 to 124 ps at FF, and the earliest
register at 130 ps (Clock tree record, Macro clock trunk).

The signal pins stay where release 1.1 placed them, since the SoC routes to them. The floorplan
fixes each one at its release 1.1 centre, layer and size (Pin freeze record).

Spare cells for metal-only changes stand in clusters of 20 fixed in the rows before placement:
three INVx1, one each of NAND2x1, NOR2x1, NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
XOR2x2 and XNOR2x2 and two AO32x1 as multiplexers (RVT), and a BUFx12, an SDFHx1 and an ICGx2
(LVT), with a TIELO that holds every input low, the flop's clock among them, and a TIEHI. Every
point of the rows outside the macros with their halos, the keep-out and the monitor route lies
within 20 um of a cluster's centre. The spares are named ``spare_*``, stay off the scan chains and
out of repair, and lie on no timing path (Spare cells record).

Macros are placed in R0 or MY on the manufacturing grid, with a halo for the hold buffers at their
pins. The power grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh whose M9
straps are the supply pins. Signals route on M7 and below.


Square outline
--------------

A second SoC has a square slot for the block, so release 1.6 lays the same netlist out again in a
1:1 outline. Function, ports and their edges, clocks, modes, budgets and the monitor keep-out rule
are the block's, and the 2:1 layout stays as released. The flow builds either outline from one
netlist, selected by ``OUTLINE`` (``wide``, the default, or ``square``), each in a build folder of
its own (``build/`` and ``build/square/``). The square is signed off at both grades in
``signoff/terceira_enc_sq.toml`` (867 ps) and ``signoff/terceira_enc_sq_1300.toml`` (769 ps),
which judge its layout files with the block's design files, modes, macros, scan ports, allowances,
crossings and power goals at each grade. The top module and the abstract's macro are still
``terceira_enc``, so an SoC takes one outline or the other.

The outline follows the block's rule with a die as wide as it is high. Release 1.5's netlist has
6,280.6 um2 of cells and 6,882.0 um2 of macros, so with the inset m of four rows

   (H - 2m) (H - 2m) = 13,162.6 / 0.53 = 24,835 um2

gives a core of 157.59 um. Rounded to whole rows, 584 rows make a core of 157.68 by 157.68 um
(24,863.0 um2, 2,920 sites a row, 52.94% full) and a die of 159.84 by 159.84 um (25,548.8 um2).
The die height is the outline's setting, fixed from the start.

.. list-table:: The two outlines
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Block (2:1)
     - Square (1:1)
   * - Die
     - 226.8 by 113.4 um
     - 159.84 by 159.84 um
   * - Core
     - 224.64 by 111.24 um, 412 rows
     - 157.68 by 157.68 um, 584 rows
   * - Monitor keep-out
     - (83.436, 49.2) to (98.436, 64.2) um
     - (56.652, 72.96) to (71.652, 87.96) um
   * - Monitor route (M5, 24 tracks to the north edge)
     - x 91.332 to 92.484 um, 49.2 um long
     - x 64.548 to 65.700 um, 71.88 um long
   * - Strap offsets M5, M6, M7, M8, M9 (um from the core's west or south edge)
     - 0.3, 0.513, 2.7, 2.7, 2.7
     - 0.516, 2.673, 8.316, 4.86, 8.316
   * - Partial-sum regfiles (x of their west edge)
     - 100.436 um, east of the keep-out
     - 84.452 um, east of the north banks' halos
   * - Parameter SRAM
     - x 149.342 um, centred
     - x 105.149 um, centred

The keep-out stands at 40% of the core width from the core's west edge and at half the height,
and its route runs north, as in the block. The monitor must meet the same block from inside the
keep-out in either outline, so the keep-out moves from one outline to the other only by whole
sites, row pairs and M1 to M5 tracks: its lower-left corner stands nearest its nominal place on a
grid of 0.432 by 2.16 um in the block's phase. The block's keep-out lies on that grid. The
square's lies 0.54 um above half the height, since at exactly half the height it would sit
23.22 um above the block's, three quarters of an M4 track off, and a monitor drawn for the block
would land off the M4 tracks. The straps keep the block's phase against the keep-out on every
strap layer: each offset is the block's plus the keep-out's move against the core (-26.784 um in
x, +23.76 um in y), modulo the strap pitch. Over the keep-out the square then has
the block's ten M5 strap pins (five of VSS and five of VDD, the first a VSS strap whose west edge
lies 1.584 um east of the keep-out's west edge), the block's three M9 supply pins, and the route's
24 tracks at 7.896 to 9.048 um east of the keep-out's west edge. With the block's own offsets the
square's M5 straps would lie 0.216 um further west, with eleven strap pins, VDD straps over the
block's VSS pins and the route four tracks west. The row rails keep their phase too, since the
keep-out moves by a whole number of row pairs (88 rows).

The banks stand as in the block: columns of 20.72 um from the west edge, four below a clock strip
at the north edge and three against the south edge, pins east. In the square the fourth north
column reaches x = 79.96 um (81.96 um with its halo), east of the keep-out's east edge at
71.652 um, and the 23 um between the keep-out and the north banks cannot take a regfile of
33.6 um. The floorplan therefore puts the regfiles east of whichever lies further east, the
keep-out or the banks' halos, one above and one below the keep-out band. They keep the block's
place against the keep-out, or a whole 10.8 um (the M7 to M9 strap pitch, itself a whole number
of M5 and M6 pitches and track steps) further east, so their pins meet the tracks and straps as in
the block: at x = 84.452 um, 0.49 um east of the banks' halos. At 83.96 um, the nearest place,
their pins lay 0.004 um from an M5 track, and the router's vias onto them broke the spacing to
the regfiles' own supply bars. The parameter SRAM keeps
its place at two thirds of the core width. The array and the activation register are the placer's:
they sit between the banks and the regfiles, as in the block. The middle band between the bank rows
is 65.5 um high against 19.1 um in the block, so the banks' buses reach the bank multiplexer over a
longer vertical run.

The signal pins keep their edges, their order along each edge and their spacing. They move with
the keep-out, so they keep their distance from it: the south edge's pins by -26.784 um and the
west and east edges' pins by +23.76 um, both whole numbers of tracks. The
three ``scan_in`` pins that the block has at 214.2 to 214.4 um would fall past the square's core,
so they move west together to its east end (158.556 to 158.748 um), still east of every other
south pin. ``scripts/pin_outline.py`` writes the square's pin file from the block's, and the
views check holds each edge's order to the block's.

.. list-table:: Pin windows (um from the south-west corner)
   :header-rows: 1

   * - Ports
     - Edge
     - Block
     - Square
   * - ``s_axis_*``
     - west
     - 52.716 to 64.140
     - 76.476 to 87.900
   * - ``wr_*``
     - east
     - 50.124 to 75.180
     - 73.884 to 98.940
   * - AHB-Lite, clocks, resets, test ports
     - south
     - 102.252 to 214.380
     - 75.468 to 158.748

The ready copies stand 10 um west of the ``wr_ready`` pin in either outline, so the port's input
geometry is the block's. The spare clusters keep the block's mix and reach: tiles of 19.7 by
31.5 um start a cluster each, and the count follows from the clusters that the rows need (36 in
the square, 720 spares, every row point within 19.35 um).

The square keeps the block's budgets at both grades. In the release 1.6 run it closed at 769 ps
with +31.2 ps of setup at SS and +9.4 ps of hold at FF, and drew 43.13 mW on the workload at
1.3 GHz, 38.79 mW at 1.1534 GHz, and 33.78 and 31.76 mW at the sensor's pace (estimates).


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget at the slow corner
   * - Period
     - 769 ps (the layout closes at the 1.3 GHz grade; 867 ps at 1.1534 GHz) with 26 ps setup and
       8 ps hold uncertainty, 5% OCV. The SRAM views are typical only, so SRAM delays get a further
       10% and every figure that rests on them is an estimate.
   * - Bank multiplexer
     - 218 ps SRAM access plus 10%, a 7:1 multiplexer and up to 155 um of wire, about 575 ps
       against 743 ps after uncertainty
   * - Activation fan-out
     - one register copy a lane, so each bit drives eight multipliers
   * - Stall
     - 769 ps less 26 ps uncertainty, about 90 ps clock to output of a ready copy, about 50 ps of
       gate setup and up to 200 ps of earlier clock at the clock gates leaves about 400 ps, or about
       383 ps after derate, for about 190 um of buffered wire from a copy to its region. A ready
       copy samples ``wr_ready`` within the 313 ps that the port's 430 ps leaves, so the copies
       stand within 100 um of the pin.
   * - Requantization
     - one 25 x 16 multiply a beam, split over R2 and R3 of five stages
   * - Throughput
     - 63 cycles a pixel at five lanes without stalls, 110 allowed
   * - Cells
     - 39,037 synthesized at five lanes, 43,162 in the signed-off layout of release 1.5 (taps and
       fill aside), 100,000 in the limits
   * - SLVT
     - at most 35% of cells
   * - Static IR drop
     - 2.5% per rail, with 1.2 mW for each 256x64, 2.0 mW for the 256x128 and 1.5 mW for each
       128x64 at 1.1534 GHz, scaled by 867/769 at 1.3 GHz

The port budgets are 350 ps on the stream, 430 ps on the write port and its ready, and 1.1 ns on
AHB-Lite.


Power
-----

Power is judged at SS by sign-off's power check on the routed netlist, at two operating points at
each grade. The bench workload runs 16 beams back to back, so the datapath never rests. At the
sensor's pace (128 beams, one pixel offered every 95.4 ns, which is 110 cycles at 1.1534 GHz and
124 at 1.3 GHz, ``wr_ready`` high, one revolution with its seam outputs) the datapath has no pass
for about 40% of the cycles at 1.1534 GHz and about half at 1.3 GHz. At 1.1534 GHz the workload's
power may be at most 40.9 mW and the paced power at most 35.65 mW, both 10% below release 1.3's
figures on the same runs (45.45 and 39.62 mW). At 1.3 GHz the workload's power may be at most
45.45 mW, release 1.3's figure at 1.1534 GHz, and the paced power at most 35.65 mW, since the
SoC's power plan keeps both as the block's budgets at either grade. Power with the block idle is
measured and has no limit. The stated SRAM power scales with the clock, to 15.11 mW at 1.3 GHz.

.. list-table::
   :header-rows: 1

   * - Run, release 1.5 at SS
     - 1.1534 GHz
     - 1.3 GHz
   * - Workload
     - 38.98 mW
     - 43.35 mW
   * - Sensor's pace
     - 31.92 mW
     - 33.94 mW
   * - Enabled without a stream, and disabled
     - 17.80 mW
     - 19.80 mW

The SRAMs take most of it. Each view charges its energy on every clock edge, whatever the enables
say, so every SRAM clock is gated per access, and the SRAMs' stated fixed power of 13.4 mW comes on
top. The figures rest on the typical-only SRAM views, so they are estimates. The order of
computation is that of release 1.3, so the minimum beam count, the partial-sum read-to-write
distance and the attention deadline are unchanged. An integrator who runs ``clk`` at 1.3 GHz
pays about 4.4 mW more on the workload and 2.0 mW more at the sensor's pace and in idle, most of
the latter in the SRAMs' stated power, for 13% more cycles a second, of which the block needs
none to keep up with the sensor (section Throughput).

Verification
------------

The reference model is written in Python from this page and defines every result bit, the word
order at three, four and five lanes, the gate chain and the framing recovery. It generates the test
vectors that the testbench reads, with fixed seeds and with biases and scales chosen so that
results spread over 0..127 and gates over 0..256. Every case sets some channels to edge values:
a shift of 0, a shift of 1 with frequent ties, a shift of 31, results held at 0 and at 127, gates
held at 0 and at 256, and weights of all -128 and all 127.

Where the words that leave depend on timing, the model marks them optional, and the testbench
accepts any prefix of a run of optional words. These are the words of a broken revolution and, by
a conservative bound from the six line-buffer slots, the late words of the revolution before it.
The block sends all of the latter, which the testbench does not require.

.. list-table:: Test cases
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Content
   * - workload
     - d = 2, B = 16, N = 16, three revolutions
   * - dil1
     - d = 1, B = 16, N = 16, two revolutions
   * - minbeams
     - d = 2, B = 8, N = 16, two revolutions at the minimum beam count
   * - config_change
     - d = 1, B = 16, N = 16, then d = 2, B = 12, N = 20, then a disabled revolution, then d = 2,
       B = 8, N = 16 starting from gates of 256
   * - framing
     - a normal revolution, an early start after ten complete steps and three beams of the
       eleventh, a normal revolution, a misplaced ``s_axis_tlast`` on beam 3 of step 6 followed by
       five stray pixels, and a normal revolution
   * - aborts
     - twelve revolutions of N = 16, at B = 8 but for one: an early start after six steps and three
       beams (line buffer) and one after two steps and five beams (seam store), a stray
       ``s_axis_tlast`` on beam 4 of step 8 followed by four stray pixels, a missing
       ``s_axis_tlast`` on the last beam of step 11 at d = 1, and two disabled revolutions (one at
       d = 1 and B = 12). Every fault is followed, directly or after a disabled revolution, by a
       complete revolution whose words are checked bit-exact.
   * - short
     - d = 2, B = 8, N = 16, one revolution for stall sweeps, reset runs and test mode

The testbench is built at five lanes. Every run checks each word against the model in order, the
AHB-Lite responses against the protocol and the time ``hreadyout`` is low against the bound in
the Terceira-ENC interface. Sign-off runs every one of them on the RTL and again on the
synthesized and the final netlist.

.. list-table:: Testbench runs (``+test=NAME``)
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - the workload case with random pauses of ``wr_ready`` and of the stream, and the cycles a
       pixel from the first pixel offered to the last word taken
   * - dil1, minbeams, config_change
     - their cases with random pauses on both ports
   * - framing
     - the framing case, with STATUS read during the run (no error bit before its cause) and
       cleared bit by bit at the end
   * - stalls
     - the short revolution, a disabled copy of it and the first again (a gate-chain restart),
       with ``wr_ready`` low for 2, 3 and 6 cycles at every offset into each burst of words. Once
       in a burst ``wr_ready`` is held low for 5,000 cycles with the output FIFO full, and 62 AHB
       accesses (parameter reads, parameter-row writes, CTRL, STATUS and STEPS) must complete
       within the ``hreadyout`` bound meanwhile. After the release the three held words must leave
       on three consecutive edges.
   * - ahb
     - register values, reserved bits, range checks, STATUS from stray pixels, every ERROR case,
       parameter rows and the row buffer, and 600 random pipelined accesses (IDLE, BUSY and other
       slaves included) against a model of the map
   * - reset_core
     - a core reset in mid-traffic with AHB accesses across it, the ERROR window, the port gating,
       the reset values, the parameters kept, then the revolution again
   * - reset_fabric
     - a fabric reset at every cycle of a register or parameter-row write, from its address phase
       to four cycles past the ``hreadyout`` bound, with the first access after release presented
       in each of the four cycles after it (a read of the written target or a write to another
       register). Every register must then hold its old or its new value, and the new one if the
       write ended OKAY.
   * - reset_both
     - both resets from random inputs, then parameters and a revolution. Sign-off runs
       reset_release in its place, which starts the same way, since the bench may have no more
       than twelve runs.
   * - reset_release
     - the start of reset_both, then eight resets whose every edge falls at a random phase of
       ``clk`` and ``hclk``, at least 10 ps from any edge: ``rst_n`` alone four times, with the
       first AHB access after the release sampled at the first, second, third and fourth ``hclk``
       edge after it, ``hresetn`` alone twice, and both twice, once in each order. Each reset is
       held at least its minimum length. The twelve accesses after each release (a parameter row
       of the unused range, the registers and the row read back) must end as the Resets section
       of the Terceira-ENC interface says, and those performed must match a model of the map and
       the row buffer. The slave must be idle from the third edge of a fabric reset. After each
       core reset the revolution starts again at once and its first words are checked. The last
       one runs to its end.
   * - aborts
     - a core reset while step 6 of a revolution holds a line-buffer slot, then the aborts case
       from a clean start with random pauses on both ports. The source pauses a random time of up to 1,500 cycles ahead of each
       pixel that aborts a revolution. It does not pause ahead of the first enabled revolution
       after a disabled one, so that gate-chain restart meets the work of the revolution before,
       and pauses 2,000 to 11,000 cycles ahead of the second.
   * - test_mode
     - the short revolution with ``test_mode`` high and ``scan_en`` low, which bypasses the reset
       synchronizers. A core reset with a word waiting on the write port must quiet the ports at
       the first ``clk`` edge. Reads that meet a core reset 0 to 4 ``hclk`` edges after their
       address phase must end ERROR, and a read sampled at the first ``hclk`` edge after release
       must be performed. A fabric reset must return ``hrdata``, ``hreadyout`` and ``hresp`` to
       their reset values at its first ``hclk`` edge. The revolution then runs again.

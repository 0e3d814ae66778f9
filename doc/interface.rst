Terceira-ENC interface
======================

Terceira-ENC takes range-image pixels on an AXI4-Stream slave, writes result words through a
valid/ready write port and is configured over AHB-Lite. The stream and the write port run on the
core clock ``clk``, the AHB-Lite slave on the fabric clock ``hclk``. This page gives everything
that is seen at the ports: formats, the register map, the parameter memory, the framing rules,
the resets and the outcome wherever two requests meet. The arithmetic behind each result is in
the Terceira-ENC specification.

The block comes in two outlines of one netlist: the 2:1 block of 226.8 by 113.4 um and, from
release 1.6, a square of 159.84 by 159.84 um. Everything on this page holds for both at both
grades: the ports, their edges and their order along each edge, the clocks, the budgets and the
behaviour. Only the pins' places, the monitor keep-out's place and the monitor route's length
differ, and the Terceira-ENC integration notes give them (Placing the block, The square outline).
Measured from the keep-out's lower-left corner, the monitor meets the same strap pins, supply pins
and route tracks in either outline.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 867 ps (1.1534 GHz grade) or 769 ps (1.3 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - west
     - pixel, input channel i in bits 8i+7 to 8i, INT8
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - pixel valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last beam (B-1) of a step
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - west
     - first pixel of a revolution (beam 0, step 0)
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - pixel accepted when high together with ``s_axis_tvalid``
   * - ``wr_valid``
     - out
     - 1
     - clk
     - east
     - result word valid
   * - ``wr_addr``
     - out
     - 22
     - clk
     - east
     - result address
   * - ``wr_data``
     - out
     - 32
     - clk
     - east
     - result word
   * - ``wr_ready``
     - in
     - 1
     - clk
     - east
     - feature buffer takes the word
   * - ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers for scan
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - south
     - seven chains on ``clk`` and one on ``hclk``

The timing budgets of the ports are 350 ps on the stream, 430 ps on the write port and its ready,
and 1.1 ns on AHB-Lite, at the slow corner.

The block contains ten SRAM macros. For a gate-level simulation or a power analysis you find them,
and the clock gates in front of them, at these instance paths.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Instance
     - Cell
     - Content
   * - ``u_act_store.u_bank0.u_ram`` to ``u_act_store.u_bank6.u_ram``
     - ``fakeram_256x64``
     - activation banks 0 to 6
   * - ``u_param_store.u_ram.u_ram``
     - ``fakeram_256x128``
     - parameter memory
   * - ``u_psum.u_lo.u_ram``, ``u_psum.u_hi.u_ram``
     - ``fakeregfile_128x64``
     - partial sums, bits 63:0 and 127:64 of a beam
   * - ``u_act_store.u_bankN.u_clock_gate.u_icg``
     - ``ICGx2_ASAP7_75t_R``
     - clock gate of bank N
   * - ``u_psum.u_lo.u_read_gate.u_icg``, ``u_psum.u_lo.u_write_gate.u_icg`` and the same in
       ``u_psum.u_hi``
     - ``ICGx2_ASAP7_75t_R``
     - read and write clock gates of each regfile
   * - ``u_param_store.u_ram.u_clock_gate.u_icg``
     - ``ICGx2_ASAP7_75t_R``
     - clock gate of the parameter memory, from release 1.4

At 1.1534 GHz the block draws 39.0 mW at SS on the bench workload, 31.9 mW at the sensor's pace
and 17.8 mW enabled without a stream or disabled, and at 1.3 GHz 43.3 mW on the workload, 33.9 mW
at the sensor's pace and 19.8 mW enabled without a stream or disabled (Terceira-ENC
specification, Power). The figures rest on the typical-only SRAM views and their stated power, so
they are estimates.


Stream input
------------

A revolution is offered as N steps of B beams, beam 0 to B-1 within a step and step 0 to N-1 in
order. ``s_axis_tuser`` is 1 on the first pixel of the revolution and 0 elsewhere.
``s_axis_tlast`` is 1 on beam B-1 of every step and 0 elsewhere. A pixel is taken at a rising edge
of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.

The enable, dilation, beam count and revolution length in force when a revolution starts stay
with that revolution through its last seam output. A revolution offered while ``CTRL.enable`` is
0 is checked for framing like any other, but its pixels are dropped and it produces no results.

The stream slave holds one pixel at a time, so ``s_axis_tready`` is low in the cycles after each
pixel is taken. A pixel of an enabled revolution is taken at most every three cycles, and every
four cycles for the first pixel of a revolution and for beam 0 of steps 4 and later, where the
slave claims a line-buffer slot. A dropped pixel, or one of a disabled revolution, leaves the input
register sooner. The compute pace needs one pixel in 63 cycles at five lanes, so this rate costs
nothing.

``s_axis_tready`` also stays low while the core is in reset, while the input register holds a pixel
that cannot be written yet, and while an abort holds the first pixel of the next revolution. A
pixel waits for a pass that is reading the bank it goes to, for a free line-buffer slot or for its
seam-store half. The table gives the longest time that ``s_axis_tready`` stays low after a pixel
is taken, for each cause, as the Terceira-ENC specification derives it (Stream waits). B is the
beam count, d the dilation, T the cycles of one output step and W the cycles that ``wr_ready`` is
low meanwhile. The bounds count T = 9 ceil(32 / ``LANES``) B + 2 a step, which covers
9 ceil(32 / ``LANES``) B + 1 cycles for an output step inside a revolution and
9 ceil(32 / ``LANES``) B + 3 for a revolution's first, when no beat waits for the weight loader or
the attention unit, as at 128 beams. Such waits lengthen it at small beam counts. The workload has
d = 2 and B = 16 (T at least 1,010), the paced run d = 1 and B = 128 (T = 8,066), both at five
lanes. The last column counts the pixels
that arrive while ``s_axis_tready`` is low, the one offered included, from a source that sends one
pixel every 110 cycles at 1.1534 GHz and every 124 cycles at 1.3 GHz.

.. list-table:: Longest time ``s_axis_tready`` is low
   :header-rows: 1
   :widths: 24 28 11 14 23

   * - Cause
     - Cycles
     - Workload
     - Paced run
     - Pixels to hold at the sensor's pace
   * - Taking a pixel
     - 2, and 3 for the first pixel of a revolution and beam 0 of steps 4 and later
     - 3
     - 3
     - 0
   * - A pass reading the pixel's bank
     - 3B + 5
     - 53
     - 389
     - 3 at either grade
   * - Output stall, ``wr_ready`` low
     - 3B + 5 + W, with no bound while ``wr_ready`` stays low
     - 53 + W
     - 389 + W
     - floor((389 + W) / 110), or / 124 at 1.3 GHz
   * - A free line-buffer slot, only while the stream runs ahead of the computation
     - 5T + 12
     - 5T + 12
     - 0 (40,342 with the stream ahead)
     - 0
   * - The seam-store half at a revolution's start
     - the take alone
     - 3
     - 3
     - 0
   * - An abort, from an early start or a misplaced ``s_axis_tlast``
     - k T + 18 + W, with k output steps left, at most 6, and 2d + 1 at the sensor's pace
     - 6T + 18 + W
     - 24,216 + W
     - 220 at d = 1 and 366 at d = 2, or 195 and 325 at 1.3 GHz
   * - A core reset
     - n + 1 for ``rst_n`` low at n ``clk`` edges, at least 24 at 867 ps and 27 at 769 ps
     - n + 1
     - n + 1
     - none, the revolution is lost
   * - A register write
     - none
     - 0
     - 0
     - 0
   * - A dropped pixel or one of a disabled revolution
     - 1, and 2 for a first pixel that is dropped for its ``s_axis_tlast`` or belongs to a
       disabled revolution
     - 2
     - 2
     - 0

In normal operation at the sensor's pace, with ``wr_ready`` high, the only wait is a pass reading
the bank, so the stem block must hold 3 pixels at 128 beams. A wait on ``wr_ready`` adds to it. An
abort holds the next revolution's first pixel for up to 2d + 1 output steps, so either size the
stem block's buffer for 220 pixels at d = 1 and 366 at d = 2 (195 and 325 at 1.3 GHz) or drop the
revolution that follows a framing fault.

The paced bench judges every stretch of ``s_axis_tready`` low against the bound of its cause, in a
run that drives that cause at B = 128, d = 1 and five lanes (``make tready-bounds``). Each run
admits only the causes it drives, and for each of them a control run with the bound one cycle
under the closest stretch must fail. The seam-store half never holds a first pixel, since the
revolution two before releases it before the revolution in between has streamed (Terceira-ENC
specification, Stream waits), so the back-to-back run shows only that a first pixel waits for the
take. Register writes and dropped pixels have no run of their own. The sensor's pixel time is
110 cycles at 867 ps and 124 cycles at 769 ps, so the paced and stall runs differ by grade.

.. list-table:: Bounds on ``s_axis_tready`` low in the paced bench
   :header-rows: 1
   :widths: 18 38 22 22

   * - Cause
     - Run
     - Closest stretch against its bound at 867 ps, cycles
     - The same at 769 ps
   * - A pass reading the pixel's bank
     - ``+test=paced``, one pixel at the sensor's pace
     - 384 against 389
     - 382 against 389
   * - Output stall
     - ``+test=stall``, the paced run with ``wr_ready`` low in random windows of up to 400 cycles
     - 542 against 546 (W = 157), the longest stretch 1,005
     - 383 against 393 (W = 4), the longest stretch 794
   * - A free line-buffer slot
     - ``+test=ahead``, three revolutions back to back as fast as the block takes them
     - 39,943 against 40,342
     - 39,943 against 40,342
   * - The seam-store half
     - ``+test=ahead``
     - 3 against 3, the take
     - 3 against 3, the take
   * - An abort by an early start
     - ``+test=abort``, the first pixel held until k output steps are left
     - 40,341 against 40,348 at k = 5, and 47,252 against 48,414 at k = 6
     - the same
   * - A core reset
     - ``+test=reset``, ``rst_n`` low for 20 to 50 ns with the stream idle
     - 24 against 24 (n = 23)
     - 27 against 27 (n = 26)


Results
-------

Each result word carries four output channels of one pixel. A word is sent when ``wr_valid`` and
``wr_ready`` are both high at a rising edge of ``clk``. ``wr_addr`` and ``wr_data`` stay stable
while ``wr_valid`` is high and ``wr_ready`` is low. ``wr_ready`` may stay low for any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - ``wr_addr[21:10]``
     - output step o, 0..N-1
   * - ``wr_addr[9:3]``
     - beam b, 0..B-1
   * - ``wr_addr[2:0]``
     - word w, 0..7, holding channels 4w to 4w+3
   * - ``wr_data[8k+7:8k]``
     - channel 4w+k, 0..127

A revolution's output steps leave in the order d, d+1, ..., N-1-d, N-d, ..., N-1, 0, ..., d-1,
and its last 2d+1 output steps leave after its step N-1 has been taken. Within an output step the
words leave as word 0 for beams 0 to B-1, then word 1 for every beam, and so on to word 7. The
order is the same at three, four and five lanes. Revolutions follow each other in stream order.


Registers
---------

The registers sit in the core domain and are reached through the AHB-Lite slave. Every access is
a 32-bit word (``hsize`` 3'b010) on a word address. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 46 12 22

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
   * - 0x000
     - CTRL
     - [0] enable, [1] dilation select (0: d = 1, 1: d = 2)
     - 0
     - read and write
   * - 0x004
     - BEAMS
     - [7:0] beam count B, legal 8..128
     - 128
     - read and write
   * - 0x008
     - STEPS
     - [12:0] revolution length N, legal 16..4096
     - 4096
     - read and write
   * - 0x00C
     - STATUS
     - [0] framing error, [1] start error, [2] saturated, [8] busy
     - 0
     - bits 0 to 2 sticky, write 1 to clear, bit 8 read only
   * - 0x1000 to 0x1FFF
     - PARAM
     - row r word k at 0x1000 + 16r + 4k, word k = row bits [32k+31:32k]
     - kept over a core reset, unknown at power-up
     - read and write

STATUS bit 8 (busy) is 1 while an enabled revolution is being received or computed, while a pixel
waits in the input register, and while result words are still held in the block. Between its
pixels a disabled revolution leaves busy at 0. A value written to bit 8 is ignored.

STATUS bit 2 (saturated) is set when requantization clips a result at 127, that is, when its value
r before clipping is above 127 (Terceira-ENC specification, Saturation flag). A result clipped at 0
does not set it. Use it to find requantization scales and shifts that are set too high. The bit is
in release 1.3 and later, and it reads 0 in releases 1.0 to 1.2.

.. list-table:: Saturated flag where events meet
   :header-rows: 1
   :widths: 45 55

   * - In the same ``clk`` cycle
     - Outcome
   * - a clip and a write of 1 to bit 2
     - the flag is set, since a set wins over the clear
   * - a write of 0 to bit 2
     - the flag keeps its value
   * - a clip and a read of STATUS
     - the read returns the flag from before the clip, and the next read returns 1
   * - a clip while ``rst_n`` holds the core in reset
     - the flag stays 0
   * - ``hresetn`` low
     - the flag keeps its value, since the fabric reset leaves the core's registers alone

Each value counts once as it enters the last requantization register, so a clipped value that the
write port holds in a stall does not set the flag again after a clear. After an abort, the flag
can also reflect values of the broken revolution that were computed but never sent. These are at
most one word a beam, at three and five lanes only (Terceira-ENC specification, Saturation flag).

The limits of BEAMS and STEPS apply to the field value alone (bits 7:0 and 12:0), and the reserved
bits above a field are ignored, so a write of 0x108 to BEAMS ends with OKAY and sets B = 8.

A register write completes after the core has taken it, and it applies to the next revolution that
starts. A write that lands in the same cycle as a revolution's first pixel may or may not apply to
that revolution, so write the registers before you offer the first pixel.

.. list-table:: Accesses that end with the two-cycle ERROR response
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Effect
   * - ``hsize`` other than 3'b010, or ``haddr[1:0]`` not zero
     - nothing read or written
   * - an offset in 0x010 to 0xFFF
     - nothing read or written
   * - a write of BEAMS outside 8..128 or of STEPS outside 16..4096
     - the register keeps its value
   * - any access while the slave sees the core in reset, parameter words 0 to 2 included
     - nothing read or written, the row buffer unchanged (see Resets)

Register accesses, parameter reads and the write of parameter word 3 cross into the core domain
through a four-phase handshake, and ``hreadyout`` is low for the time of one handshake. It is
about 8 ``hclk`` cycles and, with a previous handshake still returning, never more than 14 at the
nominal clock periods.


Parameter memory
----------------

The parameter memory holds 256 rows of 128 bits. Half h of a row is bits [64h+63:64h]. In the
table c is the output channel (0..31), t the tap (0..8), i the input channel and j the hidden unit
(both 0..7).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rows
     - Content
   * - 0 to 143
     - convolution weights. Row 16t + (c >> 1), half c & 1, byte i (bits [64h+8i+7:64h+8i]) holds
       W[c][t][i], INT8
   * - 144 to 159
     - requantization. Row 144 + (c >> 1), half c & 1: bits [23:0] bias (signed), [39:24] scale
       (unsigned), [44:40] shift (0..31), [63:45] ignored
   * - 160 to 175
     - attention layer 1. Row 160 + (c >> 1), half c & 1, byte j holds W1[j][c], INT8
   * - 176 to 191
     - attention layer 2. Row 176 + (c >> 1), half c & 1, byte j holds W2[c][j], INT8
   * - 192
     - attention layer 1 bias. Bits [16j+15:16j] hold b1[j], signed 16-bit
   * - 193 to 196
     - attention layer 2 bias. Row 193 + (c >> 3), bits [16(c & 7)+15:16(c & 7)] hold b2[c],
       signed 16-bit
   * - 197 to 255
     - unused, readable and writable

Write a row as four word writes in the order word 0, 1, 2, 3. Words 0 to 2 go into a row buffer on
the fabric side and end with OKAY without a wait state. The write of word 3 sends the buffer and
this word to the core as one row, so it writes whatever the buffer holds, including words written
for another row. The row buffer has no reset. If a reset interrupts a row, write the whole row
again. A parameter read returns word k of row r from the memory through one handshake.

Write the parameters while STATUS shows the block not busy and no pixel is offered, with
``CTRL.enable`` at 0 or 1. A row write that reaches the memory while the block is not busy makes
it fetch its prefetched weights and attention parameters again, and it restarts the gate chain,
so the next output step uses gates of 256 as after a reset. A parameter write while a revolution
is being computed lands between two reads of the memory by the core, which passes see the old or
the new row is not defined, and the gate chain runs on.


Framing and recovery
--------------------

The stream slave checks each pixel it takes against its beam and step counters.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Pixel
     - STATUS
     - Action
   * - ``s_axis_tuser`` 0 while a revolution start is expected (after reset, or after step N-1)
     - start error
     - the pixel is dropped, and so is every pixel up to the next one with ``s_axis_tuser`` 1.
       Each dropped pixel raises the start error again.
   * - ``s_axis_tuser`` 1 inside a revolution (early start)
     - start error
     - abort. The pixel waits in the input register and starts the next revolution after the
       abort, where its ``s_axis_tlast`` is checked as beam 0 of the new revolution.
   * - ``s_axis_tlast`` 1 on a beam other than B-1, or 0 on beam B-1
     - framing error
     - abort. The pixel is dropped, and so is every pixel up to the next one with
       ``s_axis_tuser`` 1, without a start error, even after the abort has ended.

An early start is only a start error, whatever its ``s_axis_tlast``. Pixels that arrive while an
abort drains are dropped without an error, except one with ``s_axis_tuser`` 1, which waits in the
input register for the next revolution.

An abort stops the issue of new beats. The block first finishes every revolution that was received
in full before the faulty pixel, seam outputs included, and stops at the broken one. Beats already
issued finish and their words are sent. A flush then clears the revolution state, the slot and
seam-store tables, the stored words and the attention state, and the next revolution starts with
the gate chain at 1.0. Every word that leaves is correct. The words of the broken revolution that
leave are a prefix of its emission order, from none of them up to the normal outputs o whose step
o + d was complete.


Resets
------

Each reset goes through a two-flop synchronizer in its own clock domain, in assertion and release
alike, and ``rst_n`` has a second synchronizer in the ``hclk`` domain that shows the AHB slave when
the core is in reset. Keep both clocks running while a reset is low. The edge counts below are
those of the RTL, whose synchronizers pass a change on after exactly two edges of their clock. In
silicon a change close to a clock edge can take one edge more.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Reset
     - What it clears and what it keeps
     - Minimum length and reason
   * - ``rst_n`` alone
     - Clears the registers (CTRL, BEAMS, STEPS and STATUS to their reset values, the saturated
       flag included), the stream
       counters, every revolution, the pipeline, the output FIFO with its words, the pending
       words and the attention state. The gate chain restarts. The parameter memory is neither
       read nor written during the reset and keeps its contents, and the fabric side keeps its own.
     - 8 ``hclk`` cycles (20 ns). The ``hclk`` view of the core reset needs up to three cycles to
       rise, the slave then ends any access in flight with the two-cycle ERROR and drops its
       request, and the core must see the request low before it leaves reset, or a request
       dropped during the reset could be taken as a new one afterwards.
   * - ``hresetn`` alone
     - Returns the AHB slave to idle with no request raised and ``hrdata`` at 0. The request hold
       registers and the row buffer keep their contents, and the core keeps running with its
       registers and parameters unchanged. After the reset no request is raised until the core's
       acknowledge reads low.
     - 16 ``hclk`` cycles (40 ns). It covers the synchronizer (three cycles) and one full
       handshake (about eleven cycles, with the core's access), so an access that the core had
       started finishes and drops its acknowledge within the reset.
   * - both
     - Everything above. The parameter memory keeps its contents.
     - the longer of the two, asserted in any order

The core reset reaches the stream and write ports through the core's synchronizer, so a pixel or
a word can still be taken at the first two ``clk`` edges after ``rst_n`` falls. From the third
edge until the second edge after ``rst_n`` rises, ``s_axis_tready`` and ``wr_valid`` are low and
no transfer completes. Words still in the block are lost.

The AHB slave sees the core reset through its own synchronizer. An access whose address phase is
sampled from the third ``hclk`` edge after ``rst_n`` falls to the first edge after it rises ends
with the two-cycle ERROR. It reads and writes nothing, and parameter words 0 to 2 leave the row
buffer unchanged. An access sampled at the second or third edge after the rise ends either with
ERROR or, performed, with OKAY. From the fourth edge on every access is performed. An access that
was in progress when the slave saw the reset also ends with ERROR, and it may or may not have been
performed in the core before the reset. A performed register write is then cleared by the reset,
and a performed parameter write stays in the memory.

You may assert ``hresetn`` at any time, and release it synchronously to ``hclk`` as AHB-Lite
requires. The slave runs on for two ``hclk`` edges after ``hresetn`` falls. From the third edge
until two edges after the release it is an idle slave: ``hreadyout`` high, ``hresp`` OKAY,
``hrdata`` 0 and no request raised. The master must present no transfer in that time, and one
presented anyway is not performed. The slave takes a transfer whose address phase is sampled at
the second ``hclk`` edge after the release or later, which is the earliest a master released at
the same edge can present one. An access in progress when ``hresetn`` falls is performed in the
core with its own address and data or not at all, and never touches another register or row. Its
response is lost with the master's reset.


When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A stream write and a pass read on one activation bank
     - The read goes first and the write waits until the read has been captured, stalls included.
       ``s_axis_tready`` is low while the input register holds the waiting pixel. No data changes.
   * - An AHB parameter write or read and a core read of the parameter memory in one cycle
     - The AHB access goes first and the core read follows in a later cycle. Which passes see the
       old or the new row is not defined (see Parameter memory for when to write).
   * - Two AHB accesses in a row
     - The second waits until the handshake of the first has finished (``hreadyout`` low).
   * - An AHB access while the core is in reset
     - ERROR, nothing read or written (see Resets for the edges).
   * - An AHB access while the AHB slave is in reset
     - The master must present none. One presented anyway is not performed.
   * - A register write during a revolution
     - It takes effect with the next revolution's first pixel. The running revolution keeps its
       own settings through its seam outputs.
   * - A STATUS write-1-to-clear in the cycle that the same flag is set again
     - The flag stays set.
   * - A parameter row write into the idle block, and a pixel offered meanwhile
     - If the pixel is taken before the row reaches the memory, the write counts as one during a
       revolution and the results are not defined. Offer pixels only once the write of word 3 has
       ended.
   * - A stalled write port and any AHB access
     - The parameter store, the weight loader, the attention unit and the handshake are never
       stalled, so the access completes.
   * - A core reset and a pending transfer on the stream or write port
     - The transfer can complete only at the first two ``clk`` edges after ``rst_n`` falls. Words
       still in the block are lost.

Terceira-ENC integration
========================

Terceira-ENC is the range-image feature encoder of the lidar SoC. It is one flat ASAP7 hard macro of
226.8 by 113.4 um, or of 159.84 by 159.84 um in the square outline of release 1.6, with ten SRAM
macros inside. It takes pixels on an AXI4-Stream slave and writes
result words through a valid/ready write port, both on the core clock ``clk`` (867 ps or 769 ps), and it is
configured over AHB-Lite on the fabric clock ``hclk`` (2.5 ns), which is asynchronous to ``clk``.
What the block does at its ports is specified in the Terceira-ENC interface.

The figures on this page come from the release 1.2 layout, which ``make signoff`` builds from a
clean checkout (README, Release 1.2), from the whole sign-off run on that layout (Whole sign-off
record, release 1.2 run) and from the views check that ``make handoff`` runs on it. Each table names
its source.

Release 1.3 changes only metal below M6 of that layout, to add STATUS bit 2 (Terceira-ENC
interface, Registers). Its abstract is the same as release 1.2's, pin for pin and shape for shape,
so the floorplan, pins, power and budgets below hold for it unchanged.

Release 1.4 is a new build on all layers with the same function, pins and outline and lower power.
Its abstract is the same as release 1.3's block for block (235 pins and 51 obstruction shapes), so
it drops into the SoC in place of release 1.3, and the floorplan, pins, supply straps and budgets
below hold for it. Use release 1.4's netlist, SPEF, GDS and Liberty models with that abstract. Its
clock tree has smaller leaf buffers, so the clock figures of the models moved, and its power fell.
The figures below are those of the release 1.4 layout where this table gives them, and release
1.2's elsewhere (views check and whole sign-off of the release 1.4 run).

Release 1.5 is a new build on all layers that serves two grades from one layout: ``clk`` at
867 ps (1.1534 GHz) or at 769 ps (1.3 GHz). Its function, pins, outline, keep-out, monitor route
and supply pins are release 1.4's, and its abstract equals release 1.4's block by block, so it
drops into the SoC in place of release 1.4 at either grade. Use release 1.5's netlist, SPEF, GDS
and Liberty models with that abstract, and the SDC of the grade that your SoC variant runs. The
models hold no period, so one set serves both grades. Every port budget is in nanoseconds and the
same at both grades.

Choose the grade by the clock that your variant supplies. The block is closed at 769 ps, so at
1.1534 GHz it keeps about 98 ps more setup slack. On the bench workload it draws 43.35 mW at
1.3 GHz against 38.98 mW at 1.1534 GHz (both at SS, estimates), and both stay within the block's
budget of 45.45 mW. At the sensor's pace it draws 33.94 mW at 1.3 GHz against 31.92 mW, within the
paced budget of 35.65 mW at either grade. The sensor needs 110 cycles a pixel at 1.1534 GHz (124
at 1.3 GHz) and the block takes 67, so the faster grade buys no throughput that the sensor can
use: run the block at 1.3 GHz only where the variant's core clock domain runs there anyway. The
figures of the release 1.5 layout that moved from release 1.4 are in the README (Release 1.5).

Release 1.6 adds the square outline, release 1.5's netlist laid out again for an SoC with a
square slot, signed off at both grades (The square outline, below). The block's layout, abstract
and views are release 1.5's, so nothing on this page changes for the block.

.. list-table:: Figures of release 1.4 that moved
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 and 1.3
     - Release 1.4
   * - ``clk`` insertion in the SS model, FF model
     - 108.5 to 241.5 ps, 72.1 to 148.1 ps
     - 124.6 to 259.5 ps, 77.9 to 155.1 ps
   * - ``hclk`` insertion in the SS model, FF model
     - 81.3 to 102.1 ps, 49.7 to 62.8 ps
     - 90.1 to 101.6 ps, 53.7 to 61.5 ps
   * - ``clk`` reference register at SS, FF
     - 200.2 to 236.0 ps, 123.4 to 144.1 ps
     - 219.6 to 260.0 ps, 134.0 to 157.4 ps
   * - ``hclk`` reference register at SS, FF
     - 82.4 to 96.1 ps, 52.2 to 60.5 ps
     - 87.8 to 103.5 ps, 53.3 to 62.1 ps
   * - Power on the workload at SS
     - 45.4 mW
     - 39.6 mW
   * - Power at the sensor's pace at SS (128 beams, a pixel every 110 cycles)
     - 39.6 mW
     - 32.4 mW
   * - Power enabled without a stream, and disabled, at SS
     - 25.5 mW
     - 17.9 mW
   * - Static drop at SS, VDD and VSS
     - 0.90% and 0.83%
     - 0.91% and 0.83%

Every power figure rests on the typical-only SRAM views and their stated power, so it is an
estimate. The gates that release 1.4 adds take ``scan_en`` as their test enable, like every clock
gate of the block, so scan and the test modes are as below.


Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed layout in
``build/flow/final/``, and then checks them (see Views check). With ``OUTLINE=square`` it writes
the square's views into ``build/square/handoff/`` from ``build/square/flow/final/``. Set ``HANDOFF_DIR`` to write them
elsewhere, and ``HANDOFF_FINAL`` to take the routed layout from elsewhere.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 44 16 14

   * - File
     - Content
     - Corner
     - Mode
   * - ``terceira_enc.gds``
     - Layout of the routed block. The ten SRAMs are empty cells (``fakeram_256x64``,
       ``fakeram_256x128``, ``fakeregfile_128x64``), because the kit gives them as abstracts only.
     - none
     - none
   * - ``terceira_enc.lef``
     - Abstract: outline, signal and supply pins, obstructions with the monitor keep-out open
     - none
     - none
   * - ``terceira_enc_func_slow.lib``
     - Timing model, library ``terceira_enc_func_slow``
     - SS, 0.63 V, 100 C
     - func
   * - ``terceira_enc_func_fast.lib``
     - Timing model, library ``terceira_enc_func_fast``
     - FF, 0.77 V, 0 C
     - func
   * - ``terceira_enc_shift_slow.lib``
     - Timing model, library ``terceira_enc_shift_slow``
     - SS, 0.63 V, 100 C
     - shift
   * - ``terceira_enc_shift_fast.lib``
     - Timing model, library ``terceira_enc_shift_fast``
     - FF, 0.77 V, 0 C
     - shift
   * - ``terceira_enc.v``
     - Routed netlist
     - none
     - none
   * - ``terceira_enc.spef``
     - Parasitics of the routed wires, one extraction for both corners
     - none
     - none
   * - ``terceira_enc_func.sdc``
     - Constraints of functional operation at 1.1534 GHz (``clk`` 867 ps)
     - written at SS
     - func
   * - ``terceira_enc_shift.sdc``
     - Constraints of scan shift, from the 1.1534 GHz grade's constraints
     - written at SS
     - shift
   * - ``terceira_enc_1300_func.sdc``
     - Constraints of functional operation at 1.3 GHz (``clk`` 769 ps)
     - written at SS
     - func
   * - ``terceira_enc_1300_shift.sdc``
     - Constraints of scan shift, from the 1.3 GHz grade's constraints
     - written at SS
     - shift
   * - ``terceira_enc.pins``
     - Pin order: every pin with its direction, layer, edge and place along the edge
     - none
     - none
   * - ``check_867.log``, ``check_769.log``
     - Result of the views check at each grade
     - SS and FF
     - func and shift

Each model is written in a router session of its own, with one mode and one corner loaded, from the
constraints of its mode at 769 ps without their driving cells. The models hold no clock period, so
the same four serve both grades. Read the model of the mode and corner that your scenario times.
The SDC files of a grade time the block itself at that grade. They count each port budget from the clock
at a register inside the block (``-reference_pin``), so you cannot read them at the top as they are.
Clocks and budgets below tell you how to apply the budgets at the top.


Placing the block
-----------------

The block is placed as one rectangle. Its origin is the lower-left corner of the die, and its core
is inset by 1.08 um (four rows) on every side.

.. list-table:: Outline (abstract, RTL freeze record)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 226.8 by 113.4 um, 25,719 um2
   * - Core
     - 224.64 by 111.24 um, 24,989 um2
   * - Monitor keep-out
     - 83.436 to 98.436 um in x, 49.2 to 64.2 um in y (15 by 15 um, centred at 40% of the core
       width and half its height)
   * - Signal layers used inside
     - M1 to M7
   * - Supply mesh
     - M8 and M9, with the M9 straps as pins

Every signal pin is a single shape on the die edge, on M5 along the south edge and on M4 along the
east and west edges. The north edge has no pins. Positions are pin centres in um from the
south-west corner, along x for the south edge and along y for the others.

.. list-table:: Pins by edge (``terceira_enc.pins``, release 1.2 layout, the same as release 1.1's)
   :header-rows: 1
   :widths: 34 10 8 24 24

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Clock
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tready``, ``s_axis_tlast``
     - west
     - M4
     - 52.716 to 64.140
     - ``clk``
   * - ``wr_data``, ``wr_ready``, ``wr_addr``, ``wr_valid``
     - east
     - M4
     - 50.124 to 75.180
     - ``clk``
   * - ``hrdata``
     - south
     - M5
     - 129.612 to 133.356
     - ``hclk``
   * - ``haddr``, ``hwrite``, ``hready``, ``hsel``, ``hsize``, ``hreadyout``, ``hresp``, ``hwdata``,
       ``htrans[1]``
     - south
     - M5
     - 135.276 to 144.684
     - ``hclk``
   * - ``htrans[0]`` (not read by the block)
     - south
     - M5
     - 102.252
     - ``hclk``
   * - ``hclk``, ``clk``
     - south
     - M5
     - 139.596, 143.148
     -
   * - ``hresetn``, ``rst_n``
     - south
     - M5
     - 137.292, 138.252
     - asynchronous
   * - ``scan_in``
     - south
     - M5
     - 102.348 to 214.380
     - ``clk`` (0 to 6), ``hclk`` (7)
   * - ``scan_out``
     - south
     - M5
     - 118.764 to 122.124
     - ``clk`` (0 to 6), ``hclk`` (7)
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - 138.540, 149.580
     - test

The monitor keep-out is left for the SoC's thermal and process monitor. The block has no cells and
no rows there, and its own routing is blocked on M1 to M5 over it. The abstract therefore leaves M1
to M5 and the implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) open in the keep-out, apart
from the block's M5 supply straps, which are pins there. M6 to M9 stay obstructed, because the
block's signal wires and supply straps cross the keep-out on those layers. M5 is also open over
the monitor route from the keep-out to the north edge (Connecting the monitor). Over the rest of the
outline the abstract obstructs M1 to M9 and the implant layers. Your placer sees the monitor inside
the block's outline, so you place it as a fixed instance and allow that overlap.


The square outline
------------------

Release 1.6 adds a square derivative for an SoC with a square slot: release 1.5's netlist laid
out again in a die of 159.84 by 159.84 um, signed off at both grades (Terceira-ENC
specification, Square outline). Its macro is still ``terceira_enc``, with the same ports, clocks,
modes, budgets and function, so your SoC takes one outline or the other. Take the square's views
from ``build/square/handoff/`` (``make handoff OUTLINE=square``). They are the block's files by
the same names, and the SDC files of its grades are ``terceira_enc_sq_func.sdc`` and
``terceira_enc_sq_shift.sdc`` at 1.1534 GHz and ``terceira_enc_sq_1300_func.sdc`` and
``terceira_enc_sq_1300_shift.sdc`` at 1.3 GHz. Never mix the two outlines' files: the
netlists hold the same cells, but their placement, clock tree, repair buffers and parasitics are
each layout's own.

Choose the outline by the slot that your floorplan has. The two outlines hold the same function
at the same grades and budgets, with 25,549 against 25,719 um2 of die. On the bench workload the
square draws 43.13 mW at 1.3 GHz and 38.79 mW at 1.1534 GHz against the block's 43.35 and
38.98 mW, and 33.78 and 31.76 mW at the sensor's pace against 33.94 and 31.92 mW (estimates,
release 1.6 run). Its setup slack at 769 ps is +31.2 ps against +28.5 ps, and its hold at FF
+9.4 ps against +9.0 ps. In the square the stream
enters on the west edge and the write port leaves on the east edge 67 um closer together, and
the AHB-Lite, clock, reset and test pins sit in a south window of 83 um against 112 um.

.. list-table:: Outline of the square (abstract)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 159.84 by 159.84 um, 25,549 um2
   * - Core
     - 157.68 by 157.68 um, 24,863 um2, inset 1.08 um
   * - Monitor keep-out
     - 56.652 to 71.652 um in x, 72.96 to 87.96 um in y
   * - Signal layers used inside, supply mesh
     - M1 to M7; M8 and M9, with the M9 straps as pins

Every edge keeps the block's pins in the block's order and spacing, on the same layers. The
south edge's pins sit 26.784 um further west than in the block, so they keep their distance
from the keep-out, apart from ``scan_in[5]`` to ``scan_in[7]``, which stand at the east end of the
edge. The west and east edges' pins sit 23.76 um higher, with the keep-out.

.. list-table:: Pins of the square by edge (``terceira_enc.pins``)
   :header-rows: 1
   :widths: 40 10 8 42

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tready``, ``s_axis_tlast``
     - west
     - M4
     - 76.476 to 87.900
   * - ``wr_data``, ``wr_ready``, ``wr_addr``, ``wr_valid``
     - east
     - M4
     - 73.884 to 98.940
   * - ``hrdata``
     - south
     - M5
     - 102.828 to 106.572
   * - ``haddr``, ``hwrite``, ``hready``, ``hsel``, ``hsize``, ``hreadyout``, ``hresp``, ``hwdata``,
       ``htrans[1]``
     - south
     - M5
     - 108.492 to 117.900
   * - ``htrans[0]``
     - south
     - M5
     - 75.468
   * - ``hclk``, ``clk``
     - south
     - M5
     - 112.812, 116.364
   * - ``hresetn``, ``rst_n``
     - south
     - M5
     - 110.508, 111.468
   * - ``scan_in``
     - south
     - M5
     - 75.564 to 158.748
   * - ``scan_out``
     - south
     - M5
     - 91.980 to 95.340
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - 111.756, 122.796

The monitor meets the same block in either outline. Measured from the keep-out's lower-left
corner, the square's strap pins, supply pins and route are the block's, shape for shape, so one
monitor layout fits both: draw it against the keep-out's corner, and place it at (83.436, 49.2)
in the block or at (56.652, 72.96) in the square. The keep-out moves between the outlines by
whole sites, row pairs and tracks, and every strap layer keeps its phase against it, so the
monitor also meets the same tracks. ``make monitor-interface`` holds the square's abstract to the
block's over the keep-out and across the route.

.. list-table:: Monitor keep-out, route and supply pins of the square (um)
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Square
     - From the keep-out's corner, either outline
   * - Keep-out
     - x 56.652 to 71.652, y 72.96 to 87.96
     - 0 to 15, 0 to 15
   * - Route (M5, 24 tracks, to the north edge)
     - x 64.548 to 65.700, y 87.96 to 159.84 (71.88 um)
     - x 7.896 to 9.048
   * - VSS strap centres (M5, 0.12 um wide)
     - 58.296, 60.996, 63.696, 66.396, 69.096
     - 1.644, 4.344, 7.044, 9.744, 12.444
   * - VDD strap centres (M5, 0.12 um wide)
     - 58.488, 61.188, 63.888, 66.588, 69.288
     - 1.836, 4.536, 7.236, 9.936, 12.636

The route is 22.68 um longer than the block's 49.2 um, so the monitor's 16 wires run 22.68 um
further on M5 before they leave the block.


Power
-----

The block's supply pins are its M9 straps. The M8 straps of its mesh are inside the block and are
not pins.

.. list-table:: Supply pins (abstract)
   :header-rows: 1
   :widths: 12 10 10 22 12 12 22

   * - Net
     - Layer
     - Straps
     - First strap (x, um)
     - Pitch
     - Width
     - Extent (y, um)
   * - VDD
     - M9
     - 21
     - 8.38 to 9.98
     - 10.8 um
     - 1.6 um
     - 1.071 to 112.329
   * - VSS
     - M9
     - 21
     - 2.98 to 4.58
     - 10.8 um
     - 1.6 um
     - 1.071 to 112.58

The abstract obstructs M8 and M9 over the whole outline, so your grid reaches the straps from the
kit's Pad layer above M9, through V9 vias onto each strap.

The static drop limit is 2.5% per rail at the slow corner, for the drop from your supply to every
cell. The block's own share, from its M9 straps down, is in the table, and the rest is left for your
grid up to the straps. The drop counts the SRAM power that the specification states, so it is an
estimate.

.. list-table:: Static drop at SS, 0.63 V (Whole sign-off record, release 1.2 run, ``ir``)
   :header-rows: 1
   :widths: 16 28 20 36

   * - Rail
     - Block
     - Limit
     - Left for your grid
   * - VDD
     - 0.90% (5.70 mV)
     - 2.5%
     - 1.60%
   * - VSS
     - 0.83% (5.21 mV)
     - 2.5%
     - 1.67%


Clocks and port budgets
-----------------------

Each clock has one tree inside the block, built from its pin. The clocks are asynchronous, so declare
them so at the top (``set_clock_groups -asynchronous``), and time no path between them there.

.. list-table:: Clocks (func SDC, models and views check on the release 1.2 layout)
   :header-rows: 1
   :widths: 10 12 14 16 16 16 16

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Insertion in the SS model
     - Insertion in the FF model
     - Reference register at SS
     - Reference register at FF
   * - ``clk``
     - 867 ps or 769 ps
     - 26 and 8 ps
     - 108.5 to 241.5 ps
     - 72.1 to 148.1 ps
     - 200.2 to 236.0 ps
     - 123.4 to 144.1 ps
   * - ``hclk``
     - 2,500 ps
     - 75 and 8 ps
     - 81.3 to 102.1 ps
     - 49.7 to 62.8 ps
     - 82.4 to 96.1 ps
     - 52.2 to 60.5 ps

The insertion delays are the models' shortest and longest clock tree paths, the same in func and
shift (rising edge, ideal edge at the pin, no derate). The shortest paths of ``clk`` are those of
the SRAMs, which are clocked by a trunk of three fixed buffers from the pin, apart from the register
tree, so that they arrive ahead of the registers (Clock tree record, Macro clock trunk). The
reference register is the register whose clock arrives nearest the mean of all registers:
``u_mac_array.g_lane[4].low_product[5][3]`` on ``clk`` and ``u_ahb.hs_wdata[72]`` on ``hclk``. Its
arrival is given early and late with the 5% derate, for an ideal edge at the pin. With the SDC's own
BUFx2 driving the clock pin, the clock arrives later by that driver's delay: sign-off reads a mean
arrival at the registers of 251.1 ps for ``clk`` and 128.1 ps for ``hclk`` at SS, and the registers
at the ports lie within 11.2 ps of that mean on ``clk`` and 9.9 ps on ``hclk`` (``clocks``).

A port budget is the share of the cycle that the SoC takes outside the block. For an input, it is the
latest (maximum) and earliest (minimum) arrival of the signal at the block's pin, counted from the
clock edge at the reference register. For an output, it is the time that your logic needs from the
block's pin to its capturing register, counted the same way. The block met its timing with these
budgets, and you must meet them on your side.

.. list-table:: Port budgets in ps, maximum and minimum (func and shift SDC)
   :header-rows: 1
   :widths: 22 38 10 15 15

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - Stream
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` in,
       ``s_axis_tready`` out
     - ``clk``
     - 350 and 0
     - 4,000 and 0
   * - Write port
     - ``wr_ready`` in, ``wr_valid``, ``wr_addr``, ``wr_data`` out
     - ``clk``
     - 430 and 0
     - 4,000 and 0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready`` in,
       ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk``
     - 1,100 and 0
     - 4,000 and 0
   * - Scan chains 0 to 6
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``clk``
     - 350 and 0
     - 4,000 and 0
   * - Scan chain 7
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``hclk``
     - 350 and 0
     - 4,000 and 0
   * - Scan enable
     - ``scan_en`` in
     - ``clk``
     - held at 0
     - 4,000 and 0
   * - Test mode
     - ``test_mode`` in
     -
     - held at 0
     - held at 1
   * - Resets
     - ``rst_n``, ``hresetn`` in
     - none in func, ``clk`` and ``hclk`` in shift
     - at most one core period (867 or 769) to the first synchronizer flop, no hold check
     - 4,000 and 0

To time the block at the top, read the abstract and the model of the mode and corner, and apply the
budgets at the block's pins with the reference register's arrival from the Clocks table added to
each input budget and taken from each output budget (late arrival for the maximum, early for the
minimum). The views check builds its top constraints in exactly this way. Apply your cell and net
derate to the model as well. Its clock-to-output delays carry no derate, while its setup and hold
values already carry the block's own 5%.

The models carry the wire from each input pin to its first cell as pin capacitance. Most inputs
present under 2 fF, but some present more.

.. list-table:: Inputs over 3 fF in the SS model
   :header-rows: 1
   :widths: 50 50

   * - Port
     - Pin capacitance (fF)
   * - ``hwdata[26]``
     - 12.99
   * - ``s_axis_tvalid``
     - 8.12
   * - ``hwdata[16]``
     - 6.29
   * - ``wr_ready``
     - 5.94
   * - ``hclk``
     - 5.52
   * - ``scan_en``
     - 4.98
   * - ``clk``
     - 3.66

The minimum input budget of 0 ps was met at sign-off with the SDC's driver, a BUFx2 driving 4 fF, in
front of every input, and also without it. The views check times every input of the four models
with an ideal driver and fails on any hold miss: the worst input hold is +8.9 ps, on ``hresetn`` in
mode ``shift`` at FF, and +11.7 ps in mode ``func`` at FF (``haddr[9]``). The repair on the routed
database repairs hold with the ports driven ideally as well as with the SDC's drivers.


Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are active low. Each goes through
a two-flop synchronizer in its own clock domain, in assertion and in release, and ``rst_n`` also has
one in the ``hclk`` domain, which tells the slave that the core is in reset. Keep both clocks
running while a reset is low. You may assert the resets in any order.

.. list-table:: Resets (Terceira-ENC interface, Resets)
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - What it does alone
     - Minimum length
   * - ``rst_n``
     - Clears the registers, the stream counters, every revolution, the pipeline, the output FIFO
       with its words, the pending words and the attention state. The parameter memory and the
       slave's row buffer keep their contents. From the third ``clk`` edge after the fall until
       the second edge after the rise, ``s_axis_tready`` and ``wr_valid`` are low. AHB accesses
       in that window end with the two-cycle ERROR.
     - 8 ``hclk`` cycles (20 ns)
   * - ``hresetn``
     - Returns the slave to idle with ``hrdata`` at 0 and no request raised. The core keeps
       running with its registers and parameters. Release it synchronously to ``hclk``, as
       AHB-Lite requires, and present no transfer before the second ``hclk`` edge after the
       release.
     - 16 ``hclk`` cycles (40 ns)
   * - both
     - Everything above. The parameter memory keeps its contents.
     - the longer of the two

In functional mode the resets are timed as asynchronous inputs, bounded only to one core period from the pin
to the first synchronizer flop. If you synchronize a reset before the block's pin, the edge counts of
the interface still count from the pin.


Test
----

The block has full scan in eight chains, stitched by location in the layout and ordered along the
clock tree once it is built. ``test_mode`` high
bypasses the reset synchronizers, so that the tester drives ``rst_n`` and ``hresetn`` straight into
both domains. ``scan_en`` high selects the scan path of every flop and opens the test enable of every
clock gate, and it has its own buffer tree. Shift runs at 100 MHz, with both clocks at 10 ns and
every port given 4 ns of the cycle (shift SDC).

.. list-table:: Scan chains (scan shift check on the release 1.2 layout)
   :header-rows: 1
   :widths: 14 14 22 20 30

   * - Chain
     - Clock
     - Ports
     - Flops
     - Pattern at ``scan_out``
   * - 0, 1, 2, 4, 5
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,415 each
     - inverted
   * - 3, 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,416 each
     - as shifted in
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 324
     - as shifted in

The kit's scan flops have only an inverted output, so the data inverts at every stage and the chain
length sets the polarity at ``scan_out``. All 10,231 flops lie on the chains.

.. list-table:: Test ports in functional mode
   :header-rows: 1
   :widths: 22 78

   * - Port
     - State
   * - ``test_mode``
     - Low. The func SDC holds it at 0.
   * - ``scan_en``
     - Low. The func SDC holds it at 0, which keeps every scan multiplexer on its functional input
       and every clock gate on its functional enable.
   * - ``scan_in[7:0]``
     - Any value. They are timed with the stream's budget, so you may drive them from your test
       controller or tie them.
   * - ``scan_out[7:0]``
     - Driven from the last flop of its chain, so it toggles in functional operation. Leave it
       unconnected or take it to the tester only.

To time scan shift at the top, read the shift models and apply the shift budgets as for func.
Their inputs carry setup and hold on ``scan_en`` and on both resets, which are timed to ``clk`` and
``hclk`` in shift, and ``test_mode`` has no arc, since the shift SDC holds it at 1. Through the
synchronizer bypass ``rst_n`` also reaches ``s_axis_tready`` and ``wr_valid``, so these two outputs
have a combinational arc from ``rst_n`` in the shift models, and their latest arrival in shift runs
from the ``rst_n`` budget. The func models have no arcs on ``scan_en`` and ``test_mode``.


Clock crossings
---------------

Every crossing between ``clk`` and ``hclk`` is inside the block. The request and acknowledge of a
four-phase handshake each pass a two-flop synchronizer, and the data crosses only in hold registers
that are stable while the synchronized request or acknowledge qualifies them. The constraints bound
each path between the clocks to one core period (867 or 769 ps) and check no hold on them.

.. list-table:: Crossings (sign-off configuration)
   :header-rows: 1
   :widths: 30 40 30

   * - From
     - To
     - Scheme
   * - ``u_ahb.hs_req`` (``hclk``)
     - core side (``clk``)
     - two-flop synchronizer
   * - ``u_core_regs.hs_ack`` (``clk``)
     - fabric side (``hclk``)
     - two-flop synchronizer
   * - ``u_ahb.hs_write``, ``hs_wdata``, ``hs_addr``
     - ``u_core_regs.command_write``, ``command_data``, ``command_addr``
     - held, qualified by the synchronized request
   * - ``u_core_regs.hs_rdata``
     - ``u_ahb.hrdata``
     - held, qualified by the synchronized acknowledge
   * - ``rst_n``
     - ``u_rst_sync_core.stage1``, ``u_rst_sync_core_h.stage1``
     - reset synchronizers (func)
   * - ``hresetn``
     - ``u_rst_sync_fabric.stage1``
     - reset synchronizer (func)

The top must add no crossing of its own at the block. Drive each input from the clock its port is
timed to (Pins by edge), take each output into that clock's domain, and do not build a path from a
``clk`` port to an ``hclk`` port, or back, outside the block without a synchronizer of your own.


Estimates
---------

The kit's SRAM views are typical only, so the same view stands in every model and every figure that
rests on SRAM timing or power is an estimate. These are the block's internal setup slack (+29.2 ps at
SS) and hold through the SRAMs, its power (45.4 mW on the workload at SS) and the static drop in the
Power table (Whole sign-off record, release 1.2 run). No port path passes through an SRAM (flat timing of
the func SDC at SS), so the port figures of the models do not rest on the SRAM views.


Views check
-----------

``make handoff`` checks the views as you will use them, and fails on a miss, a missing file, a
missing report line or a tool error. The pin order and the abstract are held to the routed DEF: the
outline, each pin's direction, layer and rectangle, the obstructions of every layer with the keep-out
open exactly where the DEF has no shape, and each signal pin on the edge and layer that the floorplan
intends. The netlist, the abstract and the four models must carry the same 233 signal pins.

For timing, a top netlist instantiates the block with every port brought out. Each model is read
with the abstract into a top session, and the budgets of its mode are applied at the top pins, moved
by the reference register's arrival as described above. Setup and hold slack at each input and the
latest and earliest arrival at each output are compared with flat timing of the routed netlist,
SPEF and platform libraries in the same mode and at the same corner, once in the router's timer,
which wrote the models, and once in OpenSTA. All sessions drive the ports ideally, as the models were
written. An output's arrival is the extreme over all its paths, not that of the path with the worst
slack, because the two timers rank those paths differently.

In func the resets start unclocked and are bounded by a delay that ignores clock latency, while the
model folds the capture clock's early arrival, from the clock's edge at its port, into the setup
value. Their flat slack is therefore moved by that arrival at the capture register (5% derate, no
pessimism removal). The wire from the clock port to the first clock buffer is part of that arrival.

In shift, 458 figures are compared at each corner, against 454 in func. The four more are setup and
hold at ``scan_en`` and hold at ``rst_n`` and ``hresetn``, which shift times to the clocks. The
shift SDC bounds the crossings between ``clk`` and ``hclk`` by naming their registers (four
exceptions), and those are left out at the top, since no port path starts or ends at them. A path
from ``rst_n`` through to ``s_axis_tready`` or ``wr_valid`` is compared as that output's figure, not
as the input's.

.. list-table:: Views check on the release 1.0, 1.1 candidate and 1.2 layouts (model minus flat, ps)
   :header-rows: 1
   :widths: 10 8 8 8 22 22 22

   * - Layout
     - Mode
     - Corner
     - Figures
     - Against the router's flat timing, largest
     - Against OpenSTA, model looser, largest
     - Against OpenSTA, model tighter, largest
   * - 1.0
     - func
     - SS
     - 454
     - 0.60, ``haddr`` setup
     - 0.23, ``scan_out`` late
     - 17.54, ``hwdata`` hold
   * - 1.0
     - func
     - FF
     - 454
     - 0.29, ``wr_data`` late
     - 0.22, ``scan_out`` late
     - 10.06, ``hwdata`` hold
   * - 1.0
     - shift
     - SS
     - 458
     - 0.60, ``haddr`` setup
     - 0.23, ``scan_out`` late
     - 17.54, ``hwdata`` hold
   * - 1.0
     - shift
     - FF
     - 458
     - 0.29, ``wr_data`` late
     - 0.22, ``scan_out`` late
     - 10.06, ``hwdata`` hold
   * - 1.1 candidate
     - func
     - SS
     - 454
     - 0.65, ``haddr`` setup
     - 0.28, ``scan_out`` late
     - 16.53, ``hwdata`` hold
   * - 1.1 candidate
     - func
     - FF
     - 454
     - 0.25, ``wr_data`` late
     - 0.25, ``scan_out`` late
     - 9.95, ``hwdata`` hold
   * - 1.1 candidate
     - shift
     - SS
     - 458
     - 0.65, ``haddr`` setup
     - 0.28, ``scan_out`` late
     - 16.53, ``hwdata`` hold
   * - 1.1 candidate
     - shift
     - FF
     - 458
     - 0.25, ``wr_data`` late
     - 0.25, ``scan_out`` late
     - 9.95, ``hwdata`` hold
   * - 1.2
     - func
     - SS
     - 454
     - 0.65, ``haddr`` setup
     - 0.35, ``scan_out`` late
     - 17.38, ``s_axis_tvalid`` hold
   * - 1.2
     - func
     - FF
     - 454
     - 0.27, ``s_axis_tready`` early
     - 0.14, ``scan_out`` late
     - 9.58, ``s_axis_tvalid`` hold
   * - 1.2
     - shift
     - SS
     - 458
     - 0.65, ``haddr`` setup
     - 0.35, ``scan_out`` late
     - 17.38, ``s_axis_tvalid`` hold
   * - 1.2
     - shift
     - FF
     - 458
     - 0.27, ``s_axis_tready`` early
     - 0.14, ``scan_out`` late
     - 9.58, ``s_axis_tvalid`` hold

The release 1.0 figures are from the routed layout built from commit e46dee5, with its own abstract
and pin order, since that layout has no monitor route to open. The 1.1 candidate figures are from
the layout whose monitor route moved some placement and routing. Every model passed on both. The
release 1.1 build from a clean checkout gave the candidate's routed DEF and abstract byte for byte,
and its views check the same figures, so the candidate's figures are release 1.1's. The release 1.2
figures are from its release run.

The views check on the release 1.1 candidate layout first failed on the setup of both resets in
func (model looser by 2.12 ps at SS and 2.33 ps at FF) and on the early arrival at ``wr_valid`` in
shift at SS (6.16 ps against the router's flat timing). Both misses were in the check, not in the
views.

- The reset figures were moved by the clock's arrival at the first load of the clock port's net
  instead of at the port. That left out the wire from the ``hclk`` pin to its first buffer, which
  the model counts. Both resets' worst figures are captured on ``hclk``
  (``u_rst_sync_fabric.stage1`` and ``u_rst_sync_core_h.stage1``). That wire is 1.06 ps at SS and
  1.19 ps at FF on release 1.0, the whole of the reset figures' difference there, and 2.12 and 2.33
  ps on the 1.1 candidate, where the pin's wire is longer (``hclk`` pin capacitance 8.47 fF against
  6.16 fF at SS). Counted from the port, the reset figures agree to 0.01 ps on both layouts.
- An output's figure was the arrival of its worst slack path. For a hold-side path to an output
  whose budget hangs on the reference register, the router's timer captures at that register's late
  arrival (262.65 ps at SS) and removes pessimism only on a shared clock tree, while OpenSTA uses its
  early arrival (222.57 ps). The router therefore ranks the path from ``rst_n`` through the
  synchronizer bypass (396.79 ps, slack 126.14 ps) ahead of the register path from
  ``u_out_port.level[0]`` (390.98 ps, slack 128.43 ps), and OpenSTA the other way round. Taken as
  the earliest arrival over all paths, the figure is 390.98 ps in the router, 390.99 ps in OpenSTA
  and 390.64 ps through the model.

Against the router's flat timing, a figure may differ by 2 ps plus the model's interpolation error
on either side. The 2 ps covers the model's lumping of each port's first net into a pin capacitance,
where flat timing reduces the whole RC net. Against OpenSTA, the model may be looser by the same
amount only, and tighter by that amount plus the difference between the two timers' flat figures
for the same port. The two timers differ where two inputs of one gate carry the same signal. The
router's timer, which wrote the models, times such inputs as switching together, and OpenSTA times
them one by one. Each bit of ``hwdata`` reaches its row buffer register through an AO32 gate with
two inputs on the bit's net, whose early delay is 33.6 ps in the router's timer and 51.2 ps in
OpenSTA at SS (``hwdata[22]``). The models of both modes therefore read hold at those inputs up to
17.5 ps tighter than OpenSTA's flat timing, which is on the safe side. With joint switching turned
off, the router's timer agrees with OpenSTA on that path to 0.2 ps.

When the router writes a model, it times each port's fan-out alone, and there it takes a gate with
two inputs from the port as switching together even where its flat timing of the block does not.
Since release 1.5, ``wr_ready`` reaches the FIFO's level and ``occupied`` flag through such gates,
and the models read its hold 3.9 to 4.8 ps tighter than both timers' flat figures at SS (2.1 to
2.5 ps at FF) on the two layouts tried.
Each model is therefore written a second time in the same session with joint switching off, as a
reference for the check, and that reference reads ``wr_ready``'s hold as flat timing does. The
reference must agree with OpenSTA's flat timing within 2 ps plus interpolation on both sides. No
table of the hand-off model may lie on the optimistic side of the reference's by more than the
tables' rounding of 0.01 ps, and where the model is tighter than flat timing, it may be so by the
tolerance above plus exactly its own figure's difference from the reference's at the same top. That
term is granted only to the model whose digest its session recorded beside the reference.

The check was seen to fail on each of these bad inputs, given to it one at a time in place of the
hand-off model.

.. list-table:: Views check on bad inputs (release 1.0 layout)
   :header-rows: 1
   :widths: 48 52

   * - Bad input
     - Misses reported
   * - func SS model given as the func FF one
     - 870, the largest 243.7 ps (``wr_addr`` late)
   * - Copy of the func SS model with 5 ps added to the hold tables of ``hwdata[22]``
     - 2, tighter by 4.99 ps against 2.00 allowed (router) and by 22.54 against 19.55 (OpenSTA)
   * - shift SS model given as the shift FF one
     - 878, the largest 243.7 ps (``wr_addr`` late)
   * - Copy of the shift SS model with 5 ps added to the hold tables of ``scan_en``
     - 2, tighter by 4.99 ps against 2.00 allowed (router) and by 5.03 against 2.03 (OpenSTA)
   * - Copy of the shift SS model without the ``scan_en`` pin
     - 3, the pin missing and its setup and hold untimed at the top

With the check as changed for the release 1.1 candidate layout, it failed again on that layout's
views given the same kinds of bad input, and on two more.

.. list-table:: Views check on bad inputs (release 1.1 candidate layout)
   :header-rows: 1
   :widths: 48 52

   * - Bad input
     - Misses reported
   * - func SS model given as the func FF one
     - 876, the largest 265.33 ps (``wr_data[25]`` late)
   * - Copy of the func SS model with 5 ps added to the hold tables of ``hwdata[22]``
     - 2, tighter by 5.00 ps against 2.00 allowed (router) and by 21.53 against 18.52 (OpenSTA)
   * - shift SS model given as the shift FF one
     - 884, the largest 265.33 ps (``wr_data[25]`` late)
   * - Copy of the func SS model with 3 ps added to the setup tables of ``hresetn``
     - 2, tighter by 3.00 ps against 2.00 allowed (router) and by 3.01 against 2.01 (OpenSTA)
   * - Copy of the shift SS model with 3 ps taken from the early clock-to-output of ``wr_valid``
     - 2, tighter by 3.19 ps against 2.35 allowed (router) and by 3.20 against 2.36 (OpenSTA)


Connecting the monitor
----------------------

The block assumes that the monitor fills the keep-out on M1 to M4, needs 16 signal wires to the SoC
at M5's minimum width and pitch, and draws at most 1 mW from VDD and VSS (Floorplan, in the
specification). Confirm these, or tell the block's owner what your monitor needs.

The 16 wires leave on M5 through the monitor route, a strip of 24 M5 tracks in which the block has
no shape of its own. It runs from the keep-out's north edge to the block's north edge, over cells
of the block, so only M5 is free there.

.. list-table:: Monitor keep-out and route (block coordinates, um)
   :header-rows: 1
   :widths: 24 20 20 36

   * - Area
     - x
     - y
     - Layers left to you
   * - Keep-out
     - 83.436 to 98.436
     - 49.2 to 64.2
     - M1 to M4, and M5 between the strap pins
   * - Route
     - 91.332 to 92.484
     - 64.2 to 113.4
     - M5, tracks at x 91.356 to 92.460 on a 0.048 pitch

Put the monitor's 16 pins on M4 under the route's x range, so that each wire rises to M5 inside the
keep-out and runs straight north. The middle 16 tracks leave four free tracks at each side. Keep
your metal 0.072 um inside the keep-out's edge, which is the spacing of wide M5 and leaves room from
the block's M1 to M4 shapes that end at that edge.

The monitor takes its supply from the block's ten M5 straps over the keep-out, which are pins of
VDD and VSS in the abstract. Each is 0.12 um wide and runs the keep-out's full height (y 49.2 to
64.2). Reach them from M4 through your own V4 vias.

.. list-table:: Monitor supply pins (M5, 0.12 um wide, y 49.2 to 64.2)
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Strap centres (x, um)
   * - VSS
     - 85.080, 87.780, 90.480, 93.180, 95.880
   * - VDD
     - 85.272, 87.972, 90.672, 93.372, 96.072

With the monitor drawing 1 mW there, the block's static drop at those pins is about 0.4% at SS,
well within the 2.0% that the block keeps there. That leaves 0.5% of the 2.5% limit, or 3.2 mV, to
the monitor's own grid from its V4 vias down. The figures come from the monitor supply check of
``make signoff``, which feeds each net over its M9 pins and takes the cells' power from the router's
timer with its default activity and the SRAMs at their stated power. That power is higher than
sign-off's workload power, so the check's worst drop of the block is higher than sign-off's, and
every figure rests on the typical-only SRAM views, so they are estimates.

.. list-table:: Static drop at SS, 0.63 V, monitor supply check (release 1.2 run)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - At the monitor pins, no load
     - At the monitor pins, 1 mW
     - Worst in the block, 1 mW
     - Limit at the pins
   * - VDD
     - 2.15 mV (0.34%)
     - 2.79 mV (0.44%)
     - 8.64 mV (1.37%)
     - 2.0%
   * - VSS
     - 2.03 mV (0.32%)
     - 2.59 mV (0.41%)
     - 8.74 mV (1.39%)
     - 2.0%

The monitor's 1 mW adds about 0.6 mV at its pins and 0.1 mV at the block's worst cell.

``make handoff`` also routes a stand-in of the monitor out of the keep-out at the top, as your
router would, and fails if the abstract leaves it no clean route. The stand-in fills the keep-out
on M1 to M4. Its 16 signal pins are M4 bars across the width of the M5 route north of the
keep-out, so that any track of the route can drop onto any pin, and its VDD and VSS pins are M4
bars under the block's M5 straps in the keep-out. Its obstructions stop 0.072 um inside its
outline, because the block's obstructions on M1 to M4 reach the edge of the keep-out and
obstructions that abut read as shorts at the top. Keep your monitor's metal as far inside its
outline.

The trial reads the technology LEF, the abstract and the stand-in into a top that reaches 5.4 um
beyond the block's north edge, with the block at the origin and the stand-in fixed exactly in the
keep-out. It puts 16 top pins on M5 on the top's north edge, over the middle tracks of the route,
and routes the signal nets globally and in detail on M2 to M7. The router leaves supply nets
alone, so the trial joins VDD and VSS by a V4 via wherever a strap pin of the block crosses the
stand-in's bar of the same net. It passes when the router leaves no violation and every net joins
all its pins through its own metal.

.. list-table:: Settings of the monitor trial
   :header-rows: 1
   :widths: 26 38 36

   * - Variable
     - Default
     - Meaning
   * - ``MONITOR_ABSTRACT``
     - ``build/handoff/terceira_enc.lef``
     - Abstract under trial
   * - ``MONITOR_DEF``
     - ``build/flow/final/6_final.def``
     - Routed DEF that gives the boxes
   * - ``MONITOR_ROUTE_BOX``
     - the M5 blockage of the DEF that reaches the die edge
     - Route, ``x1 y1 x2 y2`` in um
   * - ``MONITOR_KEEPOUT_BOX``
     - the hard placement blockage of the DEF
     - Keep-out, ``x1 y1 x2 y2`` in um
   * - ``MONITOR_TOP_MARGIN``
     - 5.4
     - Height of the top beyond the block, in um
   * - ``MONITOR_DIR``
     - ``build/handoff/monitor``
     - Result (``trial.log``), routed top DEF and violation report

To try another abstract, give it with a folder of its own, and with both boxes if its DEF has
none:

.. code-block:: text

   make monitor-trial MONITOR_ABSTRACT=my_copy.lef MONITOR_DIR=build/monitor/my_copy \
     MONITOR_ROUTE_BOX="X1 Y1 X2 Y2" MONITOR_KEEPOUT_BOX="X1 Y1 X2 Y2"

The trial takes under two seconds. The stand-in is the project's own guess at the monitor, and the
supply vias are placed, not routed, so their current and drop are not checked (Monitor connection
trial record).


Open items
----------

* The monitor's needs (16 M5 wires, supply from the block, 1 mW) are the block's assumptions, for
  you to confirm (Connecting the monitor). The trial's stand-in monitor is the project's own, and
  its supply vias are placed, not routed, so their current is not checked.
* The SRAM views are typical only (Estimates).
* The models of both modes are up to 17.4 ps tighter in hold than OpenSTA's flat timing at SS, on
  ``s_axis_tvalid``, which is on the safe side (Views check).
* The GDS holds the SRAMs as empty cells.
* Hold buffers are 795 of the 43,239 placed cells of the design, most of them on short register
  paths between subtrees of the clock tree, and 177 at SRAM inputs (Clock tree record).
* The routed netlist holds 660 spare cells (``spare_*``) for metal-only changes, with inputs tied
  low and outputs open. They lie on no timing path, and change the models only in area.
* The scan shift simulation runs in ``make signoff`` only, and the reset X check, the scan shift
  simulation and the SLVT check are the project's own checks, not sign-off's (README, Status).
* Five mutants that survived sign-off's draws have neither a test nor a proof of equivalence
  (README, Status).

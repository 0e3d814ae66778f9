Hold at FF in the layout flow
=============================

The routed repair and the Vt swap time the routed block in modes func, shift and layout at SS
and FF, each in one router session, and the stage timing report times mode layout at both
corners. At 769 ps on release 1.5's routed database the repair and the swap read hold at FF in
mode func at -1.6 ps at ``u_attention.layer2_sum[19]$_DFFE_PP_/D``. Sign-off reads the design's
worst hold at FF at +9.0 ps and that end at +15.4 ps, and sta with the fast libraries alone reads
the end at +16.0 ps. This record gives the cause and the change that brings the flow to
sign-off's figure.

Cause
-----

The corners are not the cause. A router session with only the fast libraries loaded reads the end
at -1.596 ps, exactly as the Vt swap's set-up with both corners and three modes does. Reading the
SPEF once for every scene or once for each scene gives the same figure, since the router's
``read_spef`` without a corner serves all of them. Stage by stage, the router's path to the end
and sta's agree within 0.06 ps in every clock buffer, wire and flop, and part at one cell, the
full adder ``_64795_`` whose SN output drives the D pin:

.. code-block:: text

   router  0.607    9.041  -10.366  179.678 v _64795_/SN (FAx1_ASAP7_75t_SL)
   sta     0.607   11.741    6.583  196.573 v _64795_/SN (FAx1_ASAP7_75t_SL)

The router's delay calculation of that arc (``report_dcalc -min``) takes the table's 6.930 ps
and then 16.8 ps off it for inputs that switch together, a correction that sta does not make. The
router's lines are kept with the tool notes (Tools, Flow hold lines). The adder's A input is the
QN of ``u_attention.sum3_low[17]``, and its B input is the inverted carry of the adder
``_64791_``, whose CI is the same QN. The router counts the two inputs as carrying one signal
and, by default, times them as switching together. Sign-off's timer times each input alone, as
sta does. The faster edge also sharpens the slew at D, which raises the library hold time from
2.66 to 3.40 ps. Together that takes 17.7 ps off the end.

.. list-table:: The path to ``u_attention.layer2_sum[19]$_DFFE_PP_/D`` at FF in mode func (ps)
   :header-rows: 1

   * - Stage
     - Router, inputs together
     - Router, each input alone
     - sta
   * - Launch clock at ``sum3_low[17]/CLK``
     - 141.030
     - 141.030
     - 140.975
   * - Adder, A to SN
     - -10.366
     - 6.583
     - 6.583
   * - Slew at D
     - 9.041
     - 11.742
     - 11.741
   * - Data arrival
     - 179.711
     - 196.660
     - 196.606
   * - Capture clock at ``layer2_sum[19]/CLK``
     - 176.652
     - 176.652
     - 176.669
   * - Clock reconvergence pessimism
     - -6.742
     - -6.742
     - -6.726
   * - Library hold time
     - 3.396
     - 2.657
     - 2.661
   * - Slack
     - -1.596
     - +16.093
     - +16.002

The drop shows only in mode func. The same session reads the end at +16.1 ps in modes layout and
shift. The stage timing report and the finish stage's report time mode layout, and both read the
worst hold at FF at +9.32 ps, 0.3 ps above sign-off's +9.03 ps. Why the router pairs
the inputs in one mode and not in the others was not found.

Change
------

The settings file that the hand-off models' reference already uses turns the pairing off. The
make rules now pass it to the router's sessions as ``INPUTS_ONE_BY_ONE_TCL``, and the stage
timing report sources it. This changes no layout. Sourced in the routed repair and the Vt swap,
the same file also changes what they do to the block, and so the block's routed layout. Release
1.6 keeps the block's layout as released and lays the square out with the same flow, so that
change is not taken: both sessions still pair the inputs and read the end at -1.6 ps in mode
func, and the repair still pads that end. The runs below measured it on a copy.

.. list-table:: Hold at FF on release 1.5's final database at 769 ps (ps)
   :header-rows: 1

   * - Reader
     - Worst
     - ``layer2_sum[19]/D``
   * - Vt swap's session, mode func, inputs together (before)
     - -1.60
     - -1.60
   * - Router, fast libraries alone, inputs together
     - -1.60
     - -1.60
   * - Vt swap's session, mode func, each input alone (after)
     - +9.32
     - +16.09
   * - Router, fast libraries alone, each input alone
     - +9.32
     - +16.09
   * - The same with sign-off's own parasitics
     - +9.03
     - +15.47
   * - sta, fast libraries alone
     - +9.32
     - +16.00
   * - Sign-off, mode func
     - +9.03
     - +15.37

The 0.3 ps left between the flow and sign-off at the worst end is the flow's extraction against
sign-off's own, as the row with sign-off's parasitics shows. In the stage timing report of the
final database, hold at FF stays at +9.32 ps and setup at SS moves from +26.33 to +26.38 ps.

To show what the change to the repair and the swap would do, they were run on a copy of release 1.5's
``route.odb`` at 769 ps, with four threads, once as released and once with the change. The run as
released gave ``eco.def`` and ``vt.def`` equal, byte for byte, to release 1.5's. The swap ranks
cells by the setup slack through them, which now also moves, so its choices move with it.

.. list-table:: The routed repair and the Vt swap from release 1.5's routed database
   :header-rows: 1

   * - Figure
     - As released
     - Each input alone
   * - Hold buffers, layout scenes
     - 121
     - 121
   * - Hold buffers, ideal-driver scenes
     - 85
     - 76
   * - New or resized cells
     - 290
     - 281
   * - Nets routed again
     - 505
     - 494
   * - Ends left short of the hold margin
     - ``u_attention.layer2_sum[19]``
     - none
   * - Cells swapped to LVT
     - 4,088
     - 4,207
   * - SLVT share after the swap
     - 7.9% (3,374 cells)
     - 7.7% (3,255 cells)
   * - Standard-cell leakage at SS after the swap
     - 0.401 mW
     - 0.396 mW
   * - Swap, worst setup at SS, mode func
     - +26.3 ps
     - +26.4 ps
   * - Swap, worst hold at FF, mode func
     - -1.6 ps
     - +9.3 ps
   * - Sign-off timing, setup at SS
     - +28.5 ps
     - +28.5 ps
   * - Sign-off timing, hold at FF
     - +9.0 ps
     - +9.0 ps

Not checked
-----------

The layout from the changed repair and swap was judged by sign-off's timing group only, at 769 ps,
from the swap's DEF, which on release 1.5 equals the final DEF byte for byte. Its finish stage,
GDS, the other sign-off groups and the 867 ps grade were not run, and neither was the square
outline. The placement, clock tree and global route repairs still pair inputs, and their effect was
not measured. The finish stage's own report still pairs them. It reads the same worst hold in mode
layout, and a change to its hook would rebuild the block's finish stage. The remaining 0.1 ps at
the end between sign-off and the router with sign-off's parasitics was not traced. Nothing checks
that the sessions time each input alone: if ``INPUTS_ONE_BY_ONE_TCL`` is empty, as it is without
the tool settings, they pair inputs without a word. Whether paired switching is a real effect that
sign-off leaves out was not judged.

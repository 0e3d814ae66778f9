Views check on the release 1.1 candidate layout
===============================================

The release 1.1 candidate layout differs from release 1.0 in the M5 monitor route, which moved some
placement and routing. ``make handoff`` on it wrote the abstract and the four timing models, but the
views check failed on five figures.

.. code-block:: text

   FAIL func slow hresetn setup: writer's flat 869.81, top 871.93, model looser by 2.12 ps (allowed 2.00)
   FAIL func slow rst_n setup: writer's flat 897.31, top 899.44, model looser by 2.13 ps (allowed 2.00)
   FAIL func fast hresetn setup: writer's flat 878.30, top 880.63, model looser by 2.33 ps (allowed 2.00)
   FAIL func fast rst_n setup: writer's flat 889.58, top 891.91, model looser by 2.33 ps (allowed 2.00)
   FAIL shift slow wr_valid early: writer's flat 396.79, top 390.64, model tighter by 6.16 ps (allowed 2.35)

Both causes lay in the check. The models and the abstract are unchanged.

Reset setup in func
-------------------

A reset starts unclocked, so the check moves its flat slack by the capture clock's early arrival at
the first synchronizer flop, which the model folds into its setup value. It took that arrival less
the clock's arrival at the first load of the clock port's net, which drops the port's wire. The
model counts that wire, because its latency runs from the edge at the port. Both resets' worst
figures are captured on ``hclk`` (``u_rst_sync_fabric.stage1`` for ``hresetn``,
``u_rst_sync_core_h.stage1`` for ``rst_n``), so both missed by the same amount. At SS the model's
setup value for ``hresetn`` gives a latency of 78.90 ps, the early arrival at the flop's clock pin is
78.91 ps, and the wire to ``clkbuf_0_hclk/A`` is 2.12 ps.

.. list-table:: Clock port wire to the first buffer, early arrival (OpenSTA, func)
   :header-rows: 1

   * - Layout
     - ``hclk`` at SS
     - ``hclk`` at FF
     - ``clk`` at SS
     - Reset setup, top minus flat, before the change
   * - Release 1.0
     - 1.06 ps
     - 1.19 ps
     - 0.10 ps
     - 1.05 ps (SS), 1.19 ps (FF)
   * - 1.1 candidate
     - 2.12 ps
     - 2.33 ps
     - 0.10 ps
     - 2.12 ps (SS), 2.33 ps (FF)

The flat session now takes the arrival at the clock port's own pin, the clock's ideal edge. The
early, derated arrival at the flop stays, as the model uses it.

Early arrival at wr_valid in shift
----------------------------------

An output's figure was the arrival of the path with the worst slack. In shift, ``wr_valid`` has a
path from a register and one from ``rst_n`` through the synchronizer bypass, whose input budget
hangs on the same reference register as the output's. The two timers capture such a hold-side path
differently.

.. code-block:: text

   router's timer, SS            arrival   required   pessimism removed   slack
   rst_n -> wr_valid             396.795   270.653    0.000               126.141
   u_out_port.level[0] -> ...    390.980   262.552    8.101               128.427
   OpenSTA, SS
   u_out_port.level[0] -> ...    390.986   230.565    0.000               160.421
   rst_n -> wr_valid             396.712   230.565    0.000               166.146

The router's timer takes the reference register's late arrival (262.65 ps) and removes pessimism
only on the clock tree that the register path shares with it. OpenSTA takes the early arrival
(222.57 ps). The check therefore compared the path from ``rst_n`` in the router with the register
path in OpenSTA and at the top. On release 1.0 the path from ``rst_n`` arrives later (403.07 ps,
slack 134.75 ps in the router's timer), and the register path (379.59 ps, slack 133.62 ps) had the
worst slack in both timers. Each view now reports the earliest and latest
arrival over up to 1000 paths to the output, and fails if it finds that many.

Results
-------

.. code-block:: text

   make handoff HANDOFF_FINAL=/var/cache/terceira/pd_snapshot/final HANDOFF_THREADS=4
   make build/handoff_base/check.log HANDOFF_FINAL=/var/cache/terceira/base/final \
     HANDOFF_DIR=build/handoff_base HANDOFF_THREADS=4

The release 1.0 run used that release's abstract and pin order, copied into its folder, because the
abstract writer needs the monitor route, which release 1.0 does not have.

.. list-table:: Largest difference against the router's flat timing (ps)
   :header-rows: 1

   * - Layout, mode and corner
     - Before
     - After
     - Reset setup after
   * - 1.1 candidate, func SS
     - 2.13, ``rst_n`` setup
     - 0.65, ``haddr`` setup
     - 0.00 (``hresetn``), 0.00 (``rst_n``)
   * - 1.1 candidate, func FF
     - 2.33, ``rst_n`` setup
     - 0.25, ``wr_data`` late
     - 0.00, 0.00
   * - 1.1 candidate, shift SS
     - 6.16, ``wr_valid`` early
     - 0.65, ``haddr`` setup
     -
   * - 1.1 candidate, shift FF
     - 0.25, ``wr_data`` late
     - 0.25, ``wr_data`` late
     -
   * - 1.0, func SS
     - 1.06, ``hresetn`` setup
     - 0.60, ``haddr`` setup
     - 0.00, 0.00
   * - 1.0, func FF
     - 1.19, ``hresetn`` setup
     - 0.29, ``wr_data`` late
     - 0.00, 0.00

Apart from the reset setup figures and ``wr_valid`` early, the per-port summary of the 1.1
candidate changed in one entry only: ``hrdata`` late against OpenSTA, 0.11 to 0.12 ps. Both layouts pass in both modes
at both corners.

The check was then given bad models on the 1.1 candidate layout, one at a time with ``--model``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Misses reported
   * - Copy of the func SS model with 5 ps added to the hold tables of ``hwdata[22]``
     - 2, tighter by 5.00 ps against 2.00 allowed (router) and by 21.53 against 18.52 (OpenSTA)
   * - func SS model given as the func FF one
     - 876, the largest 265.33 ps (``wr_data[25]`` late)
   * - Copy of the func SS model with 3 ps added to the setup tables of ``hresetn``
     - 2, tighter by 3.00 ps against 2.00 allowed (router) and by 3.01 against 2.01 (OpenSTA)
   * - Copy of the shift SS model with 3 ps taken from the early clock-to-output tables of
       ``wr_valid``
     - 2, tighter by 3.19 ps against 2.35 allowed (router) and by 3.20 against 2.36 (OpenSTA)
   * - shift SS model given as the shift FF one
     - 884, the largest 265.33 ps (``wr_data[25]`` late)

The release 1.0 run was not repeated on bad inputs. The hold of ``hresetn`` in shift at FF is
-0.32 ps in OpenSTA's flat timing and -0.35 ps in the router's on the 1.1 candidate layout, with the
ports driven ideally and the 4 ns shift budget's minimum of 0 ps. The model agrees, so the check
passes, but the figure is a miss for the shift budget that this record does not resolve.

Inputs with an ideal driver
===========================

The hand-off models are written with the ports driven ideally, and an integrator times them with
drivers of its own, so a model must hold at every input with an ideal driver. On the release 1.1
layout ``hresetn`` did not: in shift at FF its hold slack was -0.32 ps in OpenSTA's flat timing,
-0.35 ps in the router's and -0.34 ps through the model, against the shift budget's minimum of 0 ps.
Sign-off found hold met there, because the SDC drives every input through a BUFx2.

Cause
-----

In shift the tester drives ``hresetn`` through the synchronizer bypass, and the port also feeds the
D pin of ``u_rst_sync_fabric.stage1``, the first flop of the fabric reset synchronizer, through the
port buffer ``input767`` and the hold buffer ``hold6900``, both BUFx2. At FF the budget's reference
register ``u_ahb.row_buffer[10]`` sees ``hclk`` at 50.03 ps and ``stage1`` sees it at 60.03 ps, on
another leaf. With 8 ps of uncertainty and 4.86 ps of hold time the data must take 22.86 ps, and it
takes 22.54 ps.

.. code-block:: text

   OpenSTA, shift, FF, release 1.1 layout, ideal drivers
   50.033   input external delay (reference register's early arrival)
   60.773   v input767/Y (BUFx2_ASAP7_75t_R)
   72.540   v hold6900/Y (BUFx2_ASAP7_75t_R)
   72.575   v u_rst_sync_fabric.stage1$_DFF_P_/D
   72.896   data required time
   -0.321   slack (VIOLATED)

With the SDC's driving cell the port adds 7.08 ps and its slower edge makes ``input767`` 4.70 ps
slower, and the same path meets hold by 11.38 ps. The flow repairs hold only under those drivers,
in its layout mode, so no repair saw the miss.

Fix
---

The repair stage on the routed database now reads both sign-off modes again from the SDC without
its driving cells, as the models' constraints are written, each in a mode of its own with a scene
at each corner. After the layout repair, hold is repaired in all six scenes with
``-hold_missed_only``, so only ends below the 2 ps margin in some scene change and nothing that
meets it is padded further. The stage's own timing found one such end.

.. code-block:: text

   eco ideal: func_fast input hold worst slack 2.3 ps from scan_in[7] at u_ahb.access_addr[4]$_DFFE_PP_/SI
   eco ideal: shift_fast input hold worst slack 0.1 ps from hresetn at u_rst_sync_fabric.stage1$_DFF_P_/D
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0132] Resized 1 instances.
   eco after: shift_fast input hold worst slack 2.3 ps from scan_in[7] at u_ahb.access_addr[4]$_DFFE_PP_/SI

The repair made ``hold6900`` a BUFx4 and added no cell. The stage picks the budgets' reference
registers with all six scenes loaded, and the hand-off constraints pick them at SS alone. In a
session of the same kind on the release 1.1 layout the stage took ``u_ahb.row_buffer[3]`` for
``hclk``, whose early arrival at FF is 0.41 ps later than that of ``u_ahb.row_buffer[10]``, and
``scan_in[7]`` stands at +2.3 ps in the stage's timing and at +1.91 ps in the views check.

The views check has a new item for each of the four models. It takes each input's hold arc at the
smallest transition of the input and at the top's slew of the clock pin, and sets it against the
input's minimum delay in that mode, moved to the clock port as for the other figures, less the hold
uncertainty. It prints each model's worst input hold slack and fails on any input below 0 ps, and
also where this figure differs from the top's own timing of the model by more than 0.05 ps. On
both layouts the two agreed within 0.0001 ps on every input.

Results
-------

``make final LAYOUT_THREADS=4``, ``make handoff`` and ``make hold-classes`` ran on the release 1.1
build, of which only the repair stage on the routed database and the later steps were redone.
``signoff run signoff/terceira_enc.toml --only slack --out build/signoff/hold-1`` ran on the result.

.. code-block:: text

   handoff timing: func slow inputs with an ideal driver: 128 hold, worst hold slack +13.62 ps (scan_in[7]), 0 short
   handoff timing: func fast inputs with an ideal driver: 128 hold, worst hold slack +1.91 ps (scan_in[7]), 0 short
   handoff timing: shift slow inputs with an ideal driver: 131 hold, worst hold slack +13.62 ps (scan_in[7]), 0 short
   handoff timing: shift fast inputs with an ideal driver: 131 hold, worst hold slack +1.91 ps (scan_in[7]), 0 short
   handoff timing: PASS
   PASS  slack        36 of 36 items passed, 132 s
   figures: period_ns=0.867 setup_slack_ns=0.023014 hold_slack_ns=0.007544

.. list-table:: Hold with an ideal driver and sign-off figures (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This layout
   * - ``hresetn`` hold in shift at FF, OpenSTA / router / model
     - -0.32 / -0.35 / -0.34
     - +4.32 / +4.29 / +4.30
   * - Worst input hold, func SS model
     - +13.62 (``scan_in[7]``)
     - +13.62 (``scan_in[7]``)
   * - Worst input hold, func FF model
     - +1.91 (``scan_in[7]``)
     - +1.91 (``scan_in[7]``)
   * - Worst input hold, shift SS model
     - +13.62 (``scan_in[7]``)
     - +13.62 (``scan_in[7]``)
   * - Worst input hold, shift FF model
     - -0.34 (``hresetn``)
     - +1.91 (``scan_in[7]``)
   * - Sign-off hold, func and shift, SS / TT / FF
     - +22.2 / +13.3 / +7.5
     - +22.2 / +13.3 / +7.5
   * - Sign-off setup, func, SS / TT / FF
     - +23.0 / +165.1 / +220.0
     - +23.0 / +165.2 / +220.0
   * - Hold buffers, placed cells
     - 1,606, 43,983
     - 1,606, 43,983

With the SDC's driver, sign-off now finds ``hresetn`` in shift at FF at +13.4 ps. The BUFx4 is
slower at SS, so the setup figure of ``hresetn`` in func at the top fell from +871.93 to +860.27 ps
of its 867 ps bound. The other figures at the top moved by at most 0.01 ps on ``hclk`` ports, and
by up to 0.37 ps at SS and 2.96 ps at FF on ``clk`` ports (``rst_n`` hold in shift at FF +24.72 to
+22.29 ps), because the hand-off constraints took another register as ``clk``'s reference,
``u_requant.g_lane[2].value_high[18]`` for ``u_sequencer.step_minus[7]``, whose early arrival at
FF is 137.3 ps against 139.8 ps. The comparison with flat timing kept its largest differences:
0.65 ps against the router's timing and 16.53 ps tighter than OpenSTA's in hold on ``hwdata``.

Failing cases
-------------

The check was run with the release 1.1 views (its netlist, SPEF, constraints and models, with the
abstract and pin order of this layout, which the pin order check held to the release 1.1 DEF with
no difference), and with a copy of this layout's shift FF model whose ``hresetn`` hold tables were
raised by 5 ps. ROUTER stands for the router's program (``LAYOUT_PNR``):

.. code-block:: text

   python3 scripts/handoff_timing.py --sta sta --threads 4 --writer ROUTER \
     --writer-lefs build/handoff/work/lefs.txt --views VIEWS --design terceira_enc --work WORK \
     --session flow/handoff_check.tcl --tech-lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --mode func --mode shift --corner slow=build/handoff/work/libraries_slow.txt \
     --corner fast=build/handoff/work/libraries_fast.txt [--model shift_fast=BAD.lib]

.. list-table::
   :header-rows: 1

   * - Input
     - Lines
   * - Release 1.1 views
     - ``FAIL shift fast hresetn misses hold with an ideal driver by 0.34 ps`` and ``worst hold slack
       -0.34 ps (hresetn), 1 short``, the only failure
   * - This layout's shift FF model, ``hresetn`` hold tables raised by 5 ps
     - ``FAIL shift fast hresetn misses hold with an ideal driver by 0.70 ps``, and the comparison's
       ``model tighter by 4.99 ps (allowed 2.00)`` (router) and ``by 5.02 ps (allowed 2.03)`` (OpenSTA)

Both runs ended with ``handoff timing: FAIL``.

Open points
-----------

- The 2 ps repair margin leaves ``scan_in[7]`` at +1.91 ps with an ideal driver at FF, in both
  modes, the smallest margin of any input. The repair stage and the views check pick the budgets'
  reference registers differently, by 0.4 ps here.
- Hold with ideal drivers is repaired on the routed database only, not after the clock tree, so an
  input that misses by more than a resized or an added buffer mends would rest on that stage alone.
- Setup with ideal drivers was timed in the repair stage (func at SS +15.9 ps), not by sign-off,
  which keeps the SDC's drivers.
- The modes with ideal drivers are added after the layout repair and read the extraction made
  before it, so the 26 nets that the layout repair changed are timed there with their old wires,
  with 396 warning lines (STA-1647 and STA-1654) in the stage's log. The stage times every scene
  again from a new extraction after routing.
- Only sign-off's slack check ran on this layout, not the whole sign-off.


Hold at wr_ready on the release 1.5 layouts
===========================================

Since release 1.5 the views check failed at one figure, ``wr_ready``'s hold, in both modes. The
model read it tighter than flat timing.

.. code-block:: text

   FAIL func slow wr_ready hold: writer's flat 39.56, top 34.76, model tighter by 4.79 ps (allowed 2.00)
   FAIL func fast wr_ready hold: writer's flat 10.17, top 7.63, model tighter by 2.54 ps (allowed 2.00)

Cause
-----

The router times the inputs of a gate that carry one signal as switching together, which it does by
default. When it writes a model it times each port's fan-out alone, and there it takes every gate
with two inputs from the port that way. In release 1.5, ``wr_ready`` reaches ``u_out_port``'s
``occupied`` flag, ``level`` and read pointer through such gates (``_53730_`` AO32 with three
inputs from it, and the NAND2 behind it), so the model's early delay from the port is shorter than
flat timing gives, where the router's flat timing and OpenSTA agree to 0.02 ps.

A session of the router on the hand-off netlist and SPEF wrote the four models identical to the
hand-off ones, table for table. Its flat timing from ``wr_ready`` to all 14 endpoints, rise and
fall, at SS gives a largest hold value of 162.05 ps (``occupied``, ``wr_ready`` rising) and
157.06 ps (``level[0]``, falling), where the model holds 166.90 and 160.99. The gap stayed the same
at input slews of 10 and 40 ps, and 3.94 ps at ``level[0]`` with ``occupied``'s path cut. It stayed
with the hold uncertainty at 0 and with ``net1053`` lumped, and with the derates set to 1 it grew to
5.10 ps, so it scales with the early data derate, not the late clock derate. With the router's joint-input timing off, the model's values became 162.05
and 157.06, and flat timing did not move.

.. list-table:: wr_ready hold values at SS, zero slews (ps)
   :header-rows: 1

   * - Session
     - Rising
     - Falling
   * - Flat timing, joint inputs on or off
     - 162.05
     - 157.06
   * - Model, joint inputs on (hand-off)
     - 166.90
     - 160.99
   * - Model, joint inputs off
     - 162.05
     - 157.06

Between the two models, 147 tables differ, every one on the tighter side: ``wr_ready`` hold by 3.93
to 4.86 ps, AHB inputs by up to 0.58 ps and ``hclk``'s minimum period by 5.04 ps.

Fix
---

The model session writes a reference model after the hand-off one, with the router's joint-input
timing off, and records the hand-off model's digest beside it. The views check holds the reference
to OpenSTA's flat timing within 2 ps plus interpolation on both sides, fails any table of the model
on the optimistic side of the reference's by more than 0.01 ps, and lets a figure be tighter than
flat timing by the old allowance plus exactly the figure's difference from the reference's at the
same top. The reference and its digest stay in the hand-off work folder. They are not part of the
hand-off.

Results
-------

.. list-table:: wr_ready hold against flat timing, 867 ps grade (ps, model tighter)
   :header-rows: 1

   * - Layout, mode and corner
     - Router
     - OpenSTA
     - Joint term
     - Check
   * - Buffer at the pin, func and shift SS
     - 4.79
     - 4.78
     - 4.85
     - passes (failed before)
   * - Buffer at the pin, func and shift FF
     - 2.54
     - 2.53
     - 2.50
     - passes (failed before)
   * - Buffer among its loads, func and shift SS
     - 3.80
     - 3.90
     - 3.93
     - passes
   * - Buffer among its loads, func and shift FF
     - 2.08
     - 2.08
     - 2.03
     - passes

On the layout with the buffer at the pin, the references were written by a router session on the
hand-off netlist and SPEF, since the routed database of that run was not kept. On the layout with
the buffer among its loads, ``make`` wrote the models, references and digests from the routed
database and ran the check. Both runs ended with ``handoff timing: PASS``. The first ran before the
digest was added, and was repeated after it in func at SS only. In shift the resets' setup is 8.7
to 10.7 ps tighter than OpenSTA at SS, where the router's flat timing also takes joint inputs, and
the joint term equals that difference to 0.1 ps.

Failing cases
-------------

Each bad input was given to the check in func at SS on the layout with the buffer at the pin.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Lines
   * - Model with 10 ps taken from ``wr_ready``'s rising hold table
     - ``optimistic by up to 5.15 ps`` against the reference, and ``model looser than its reference
       by 1.06 ps``
   * - Model with 10 ps taken from both ``wr_ready`` hold tables
     - the same two, and ``model looser by 5.21 ps (allowed 2.00)`` (router) and ``by 5.22 ps``
       (OpenSTA)
   * - Model with 10 ps added to ``wr_ready``'s rising hold table
     - ``is not the one written beside its reference``, and ``model tighter by 14.79 ps (allowed
       2.00)``
   * - Reference with 5 ps taken from ``wr_ready``'s rising hold table
     - ``reference looser by 5.06 ps (allowed 2.00)``
   * - Reference with 10 ps added to ``wr_ready``'s rising hold table
     - ``reference tighter by 9.93 ps``, the model ``optimistic by up to 5.15 ps`` against it, and
       both wr_ready hold figures tighter than allowed
   * - No reference models
     - ``FAIL missing or empty``

Every run ended with ``handoff timing: FAIL``. A model with 4.85 ps taken from the rising table,
which makes it equal to its reference and to flat timing, passed.

Open points
-----------

- Why the router's flat timing does not take these gates as switching together, while its model
  does, was not traced inside the router. The fix rests on the measured difference only.
- The reference is held to OpenSTA's flat timing within 2 ps on both sides. A future layout where
  the timers differ by more for another reason would fail there.
- The 769 ps grade's check and the monitor trial were not run on either layout here, nor the
  abstract comparison.
- The hand-off's other figures in the README's status line come from the main build and were not
  updated.

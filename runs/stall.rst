Stall reach
===========

The specification gives the stall one cycle from the registered write-port ready
(``u_out_port.ready_q``) to every datapath register and clock-gate enable that it freezes. The
sign-off command does not measure this target, so ``make check-stall``
(``scripts/stall_reach.tcl``) reads the routed netlist and its SPEF at the slow corner in mode
``func`` and fails on a miss. ``make checks``, and with it ``make signoff``, runs it.

The check times every path from the ready register. A timing path ends at the first register or
clock gate, so each endpoint is reached within the cycle, and a second, structural trace from the
register must find the same endpoints. It fails when:

- a clock gate of an activation bank or of a partial-sum regfile is not reached (the gates are
  found from the macros' clock pins, not by name),
- fewer registers are frozen than the 3,712 of the pending buffer at five lanes (128 entries of
  28 bits and 128 stored-word flags), counting a register as frozen when the stall reaches its
  data pin or the enable of a clock gate above it,
- an endpoint is timed by an exception, or a loaded net in the stall's cone has no parasitics,
- the worst slack is negative, or any input, report line or tool step is missing.

Bad inputs
----------

The check was run on three bad inputs, and failed on each:

.. code-block:: text

   flop inserted between ready_q and the stall gates (netlist copy):
   stall reach: FAIL 13 misses: 1 register data pins, 0 clock gate enables (0 of 11 macro gates),
   1 registers frozen, worst slack +751.7 ps at ready_flop/D, 53 s

   clk period cut to 600 ps (constraints copy):
   stall reach: FAIL 1 misses: ... worst slack -43.1 ps at clockgate$_490/ENA

   wrong register name: 0 registers match u_out_port.ready

On the first rebuilt layout it also failed on an unused carry output of a full adder in the
cone, which has no wire and so no parasitics; the check now counts only drivers with a load.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Register data pins
     - Clock-gate enables (macro gates)
     - Registers frozen
     - Worst slack (ps)
   * - Signed-off layout of 5a717b3
     - 359
     - 536 (11 of 11)
     - 7,888
     - +223.9 at ``clockgate$_490/ENA``
   * - Hold repair by class, last layout run
     - 357
     - 532 (11 of 11)
     - 7,832
     - +181.5 at ``u_psum.u_lo.u_write_gate.u_icg/ENA``

The macro clock gates now branch off the tree ahead of the registers (record Hold repair by
class), which takes about 40 ps from their enable paths. The placed design had given +132 ps.

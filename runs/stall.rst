Stall reach
===========

The specification gives the stall one cycle from its registers to every datapath register and
clock-gate enable that it freezes. Each stall region has its own pair of registers in the output
port, an almost-full copy (``u_out_port.almost_full_copy[k]``) and a ready copy
(``u_out_port.ready_copy[k]``), and forms its stall from the two in one gate. The sign-off
command does not measure this target, so ``make check-stall`` (``scripts/stall_reach.tcl``)
reads the routed netlist and its SPEF at the slow corner in mode ``func`` and fails on a miss.
``make checks``, and with it ``make signoff``, runs it.

The check times every path from each copy of both registers on its own. A timing path ends at
the first register or clock gate, so each endpoint is reached within the cycle, and a second,
structural trace from each copy must find the same endpoints. It fails when:

- the number of ready or almost-full copies differs from ``STALL_COPIES`` (9), or a region
  lacks one of its pair,
- the two copies of a region reach different endpoints, or an endpoint is reached from two
  regions,
- a clock gate of an activation bank or of a partial-sum regfile is not reached (the gates are
  found from the macros' clock pins, not by name),
- fewer registers are frozen than the 3,712 of the pending buffer at five lanes (128 entries of
  28 bits and 128 stored-word flags), counting a register as frozen when the stall reaches its
  data pin or the enable of a clock gate above it,
- an endpoint is timed by an exception, or a loaded net in the stall's cone has no parasitics,
- the worst slack is negative, or any input, report line or tool step is missing.

For a layout with a single pair, such as release 1.4's, set ``STALL_READY=u_out_port.ready_q``,
``STALL_FULL=u_out_port.almost_full`` and ``STALL_COPIES=1``.

Bad inputs
----------

The check was run on these bad inputs, and failed on each:

.. code-block:: text

   flop inserted between ready_q and the stall gates (netlist copy):
   stall reach: FAIL 13 misses: 1 register data pins, 0 clock gate enables (0 of 11 macro gates),
   1 registers frozen, worst slack +751.7 ps at ready_flop/D, 53 s

   clk period cut to 600 ps (constraints copy):
   stall reach: FAIL 1 misses: ... worst slack -43.1 ps at clockgate$_490/ENA

   wrong register name: 0 registers match u_out_port.ready

   release 1.4's layout with the copies' default names:
   stall reach: FAIL 1 misses: no register matches u_out_port.ready_copy, the ready copies

   release 1.4's layout with STALL_COPIES=9:
   stall reach: MISS 1 ready copies match u_out_port.ready_q, 9 expected
   stall reach: MISS 1 almost-full copies match u_out_port.almost_full, 9 expected

   release 1.4's layout at 769 ps:
   stall reach: MISS negative slack -26.8 ps at u_act_store.u_bank4.u_clock_gate.u_icg/ENA

   synthesized netlist of the nine regions with ready copy 4 removed and its loads moved to copy 3:
   stall reach: MISS 8 ready copies match u_out_port.ready_copy, 9 expected
   stall reach: MISS region '4' has no ready copy
   stall reach: MISS u_out_port.ready_copy[3]$_SDFF_PP0_ reaches 59 endpoints that
   u_out_port.almost_full_copy[3]$_DFF_P_ does not, such as u_mac_array.u_pipe_gate.u_icg/ENA
   stall reach: MISS 59 endpoints are reached from more than one region, such as
   u_mac_array.u_pipe_gate.u_icg/ENA from regions 3, 4

The synthesized netlist has no parasitics and no clock tree, so both it and its faulty copy also
fail on unannotated drivers and negative slack. The intact netlist gives only those two misses.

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

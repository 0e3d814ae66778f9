RTL freeze
==========

The RTL is frozen at commit 08a8e8e ("Build at five lanes and remove variable part-select
writes"). The design is built at five lanes. Later RTL changes need a reason from a report, a
review or a failing test, named in their commit. One has followed: commit 80c126b cuts the
output FIFO from four entries to the three that the stall rule needs (record Output FIFO
depth). The outline stayed as frozen.

The routed layout of the first whole sign-off run was built from that RTL. Its run failed
only the structure, crossings, sdc and record checks, all on configuration and constraints,
and none of them asked for an RTL change.

Outline
-------

The outline is computed by the floorplan script from the measured cell area and fixed from
the freeze on by ``FROZEN_DIE_HEIGHT`` in the flow settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized standard cells at five lanes
     - 40,293 cells, 6,356 um2
   * - Macros (LEF areas)
     - 6,882 um2
   * - Core at 53% utilization (cells and macros over the core)
     - 224.64 by 111.24 um, 24,989 um2
   * - Die (2:1, inset of four rows)
     - 226.8 by 113.4 um, 25,719 um2
   * - Routed standard cell area (second whole sign-off run)
     - 8,517 um2, 54,019 cells without taps and fill

The 53% holds for the synthesized netlist. Scan flops, the clock tree, hold buffers and repair
bring the routed design to 62.0% (placement figure of the second whole sign-off run, cells,
taps and macros over the core).

What the freeze covers
----------------------

Coverage runs in CI from the freeze on. In the second whole sign-off run the twelve bench runs
covered 99.5% of the RTL's lines (790 of 794) and 98.8% of its branches (417 of 422), and the
mutation check caught 29 of 30 mutants over all modules and 18 of 20 in control logic. The
survivors are listed with their reasons in the README.

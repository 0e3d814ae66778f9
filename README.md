# Terceira-ENC

Terceira-ENC is the range-image feature encoder of an automotive lidar SoC, delivered as a flat ASAP7
macro. It takes the 128-beam by 4,096-step range image as eight INT8 features a pixel on a 64-bit
AXI4-Stream, runs one 3x3 convolution from 8 to 32 channels, dilated 1 or 2 along azimuth with a
circular seam, applies channel attention and requantization, and writes four channels a word to the
feature buffer through a valid/ready write port. Parameters and configuration arrive over AHB-Lite on the
fabric clock. The block is built at five lanes: a weight-stationary array of 8 rows by 5 lanes, seven
256x64 activation banks, two 128x64 partial-sum register files and a 256x128 parameter memory.

![Routed layout](runs/routed.png)

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff.csv` (layout built by
`make signoff` from commit 5a717b3, RTL frozen at 08a8e8e), described in the record
[Whole sign-off](runs/signoff.rst). Paths and power that touch the SRAMs rest on their
typical-only timing views and are estimates.

| Target (the specification's) | Result | Source |
|---|---|---|
| Core clock 1.1534 GHz (867 ps) at SS, 0.63 V, 100 C with 5% OCV | setup slack +22.0 ps (SS), all modes and corners met | sign-off `slack` |
| Hold at SS, TT and FF | +6.8 ps worst (FF) | sign-off `slack` |
| Fabric clock 400 MHz, asynchronous | met; crossings listed and checked | sign-off `slack`, `crossings` |
| 110 cycles a pixel or fewer, sustained | 67.3 (workload run, random ready and valid bursts) | sign-off `bench`, goal `bench_cycles_per_pixel` |
| About 50,000 placed cells; planned 100,000 | 54,019 placed cells, 40,293 synthesized | sign-off `placement`, `size` |
| 2:1 outline at 53%, fixed at RTL freeze | 226.8 x 113.4 um die (25,719 um2), 53.0% from the synthesized netlist, 62.0% routed | [RTL freeze](runs/rtl_freeze.rst), sign-off `placement` |
| Keep-out 15 x 15 um at 40% of the width, no cells, M1 to M4 blocked | met | `make place-check`, `make final-check` |
| Edges: stream west, write port east, AHB, clocks, resets, scan south | met | `make final-check` |
| Signals M1 to M7, M8 and M9 for power | met | sign-off `routing`, `make final-check` |
| SLVT at most 35% of cells | 7.7% | `make check-slvt-share` |
| Static IR drop within 2.5% per rail at SS | 0.91% (VDD) | sign-off `ir` (estimate: SRAM power from the stated figures) |
| Full scan, eight chains; clock gating | 8 chains (7 x 1,423 to 1,424 flops on clk, 324 on hclk) shift their pattern; 618 clock gates | `make check-scan-shift` |
| No control output unknown after reset | met | `make check-reset-x` |
| DRC and LVS | 0 DRC markers in the judged rules, LVS clean (no opens, shorts or missing labels; the SRAMs are black boxes and ASAP7 has no device-level LVS deck) | sign-off `drc`, `lvs` |
| Equivalence and RTL match | netlist proved equal to the RTL | `make eq`, sign-off `equiv`, `rtl` |
| Coverage 90% of lines and branches, mutants at the bars | 99.5% lines, 98.8% branches; 29 of 30 and 18 of 20 mutants caught | sign-off `coverage`, `mutants` |

## Status

The design is signed off: the whole sign-off run on the routed layout ends with SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable in that run, the last because it wrote `runs/signoff.csv`). The project's own checks pass on the same layout: floorplan and scan targets, SLVT share, scan shift through all eight chains and the four-state reset check.

Open items and known weaknesses:

- The SRAM timing and power views are typical only, so every path and power figure through the
  macros is an estimate (derated by 10% as the specification asks).
- Three mutants survive sign-off's draw, each within the bars, and each reasoned to be
  equivalent: the pipeline-empty term that ignores the A0 register (a lone A0 beat after an
  abort makes no word, pool entry or swap), the partial-sum write enable that ignores the stall
  (a frozen stage writes the same word again), and the stream input's reset branch (the next
  step 0 clears the only state that matters). They stay listed; no test can show them.
- The output FIFO has four entries, but with the stall rule of the architecture (level at least
  three and the registered ready low) its level never exceeds three, so the fourth entry is
  never used.
- AHB: while the synchronized fabric reset is still low after `hresetn` rises, the slave is held
  idle; the testbench presents the first access in each of the four cycles after release and
  finds every one performed or ended with ERROR, but a release that is not synchronous to `hclk`
  is not simulated.
- Hold buffers are a fifth of the cells (10,606 of 54,019): the SRAM data inputs need about
  50 ps of hold at every corner and the scan inputs arrive at the mean clock edge, and the flow
  repairs hold to 20 ps so that routing keeps it positive.
- The scan shift simulation takes about ten minutes in the four-state simulator, so it runs in
  `make signoff` and not in CI.
- The reset X check, the scan shift simulation and the SLVT check are the project's own checks
  for targets that sign-off does not measure; the floorplan check and the placed-design audit
  hold the floorplan and scan targets in CI.

RTL freeze: commit 08a8e8e, five lanes, 6,356 um2 of synthesized cells; outline 226.8 by 113.4
um (die 25,719 um2, core 224.64 by 111.24 um). See [RTL freeze](runs/rtl_freeze.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module a file; `terceira_enc.v` is the top |
| `tb/` | The top-level testbench, the macro simulation models and the four-state reset bench |
| `model/` | The Python reference model and the generator of the test vectors |
| `tests/` | Generated vectors (`tests/cases/`), the model self-test, the macro model and lane scripts |
| `constraints/` | The SDC for modes `func` and `shift` and the layout flow |
| `flow/` | Floorplan, power grid, scan, clock tree, repair and check scripts, and the flow settings |
| `scripts/` | The project's own checks of the layout: floorplan, scan shift, SLVT share |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `runs/` | The run table, run records, report excerpts and layout pictures |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Tests

The test command is `bash .ci/run`. It runs the model self-test, checks that the committed vectors equal
the generator's output, tests the macro models, runs sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks (`signoff run signoff/terceira_enc.toml --only lock,design,bench,coverage,mutants`),
the workload run at three and four lanes, synthesis, the equivalence check of the netlist, the flow
through placement with the constraint, macro and supply audit, the floorplan and scan check, and
sign-off's early checks on the placed design.

`make signoff` rebuilds every result from a clean checkout to GDS, writes the hand-off views and then
runs the whole sign-off and the project's own checks. `make handoff` alone writes the views for SoC
integration into `build/handoff/`: GDS, abstract LEF, Liberty models at the slow and the fast corner,
the routed netlist, SPEF, the functional SDC and the pin order.

## Tools

The project needs these installed tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts
with the ASAP7 platform, the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout, Python 3 and
`jq`. `.ci/run` installs `jq` if it is missing.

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

Every figure in the table comes from the release 1.1 run: `make signoff` on a clean checkout of
commit d243465 with an empty build folder, which rebuilt the layout from the RTL, wrote and
checked the hand-off views, passed every project check and ended its whole sign-off with SIGNOFF
PASS (record [Whole sign-off](runs/signoff.rst), release 1.1 run). The last column names the
sign-off check or the make target of that run. The whole sign-off was then run on the same build
with `--record` and with `--release` (Release 1.1 below). Paths and power through the SRAMs rest on
their typical-only views, so those figures are estimates. Slack is in ps. At the ports, setup is
given at SS and hold at FF.

| Target (the specification's) | Result | Check |
|---|---|---|
| Core clock 1.1534 GHz (867 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +23.0 (SS), +165.1 (TT), +220.0 (FF) in mode `func` (estimate) | sign-off `slack` |
| Hold at SS, TT and FF | `func` +22.2, +13.3, +7.5; `shift` +22.2, +13.3, +7.5 | sign-off `slack` |
| Fabric clock 400 MHz, asynchronous to the core clock | met in every mode and corner; six crossings listed, each through a synchronizer or qualified by one | sign-off `slack`, `crossings` |
| Uncertainty: setup 26 ps core, 75 ps fabric; hold 8 ps | applied in both modes, included in every slack here | sign-off `sdc`, `slack` |
| Stream input delay 350 ps (`s_axis_*` in, `s_axis_tready` out) | inputs: setup +177.8 (SS), hold +26.9 (FF); `s_axis_tready`: setup +201.7 (SS), hold +92.3 (FF) | `make check-ports` |
| Write port and its ready 430 ps (`wr_ready` in; `wr_valid`, `wr_addr`, `wr_data` out) | input: setup +59.2, hold +29.6; outputs: setup +81.0, hold +41.2 | `make check-ports` |
| AHB-Lite delays 1.1 ns (inputs; `hrdata`, `hreadyout`, `hresp` out) | inputs: setup +831.3, hold +13.7; outputs: setup +1,164.1, hold +46.0 | `make check-ports` |
| Scan ports in mode `func` (the project's budget of 350 ps, no budget in the specification) | `scan_in`: setup +205.7, hold +8.8; `scan_out`: setup +348.1, hold +39.7 | `make check-ports` |
| Skew at the port registers | `clk` 21.6 ps (at most 43.35), `hclk` 3.8 ps (at most 125) at SS | sign-off `clocks` |
| Modes: functional and scan shift at 100 MHz | `shift` setup +672.8 (SS), +736.2 (TT), +773.0 (FF), hold as above; all eight chains shift a pattern through the routed netlist | sign-off `slack`, `make check-scan-shift` |
| Full scan and clock gating | 10,231 of 10,231 flops on 8 chains (seven of 1,415 to 1,416 on `clk`, one of 324 on `hclk`); 614 clock gates in the routed netlist | `make check-scan-shift`, `make final-check` |
| Stall: one cycle from the registered write-port ready to every datapath register and clock-gate enable | met: 532 clock-gate enables (11 of 11 macro gates) and 357 register data pins reached with no register between, 7,832 registers frozen, worst slack +147.7 ps at SS | `make check-stall` |
| 110 cycles a pixel or fewer, sustained | 67.3 on the workload run: a short revolution with `wr_ready` low in bursts of 1 to 6 cycles between high runs of 1 to 24 (about 22% of cycles low), and `s_axis_tvalid` low for 1 to 6 cycles after 12% of pixels; output bit-exact | sign-off `bench`, goal `bench_cycles_per_pixel` |
| Lanes 3 to 5, planned 4 | five lanes; the workload also passes at three (101.2 cycles a pixel) and four (74.5) | `make lanes` on the testbench of d243465 |
| About 50,000 placed cells, ten SRAM macros | 43,983 placed cells (38,581 synthesized); seven 256x64, two 128x64 and one 256x128 macros | `make check-slvt-share`, sign-off `size`, `macros` |
| 2:1 outline at 53%, fixed at RTL freeze | die 226.8 x 113.4 um (25,719 um2, goal 25,718 to 25,720), 52.4% from the netlist, 58.6% routed | sign-off `goals`, `make final-check` |
| Keep-out 15 x 15 um at 40% of the width from the west edge, no cells, M1 to M4 blocked | met, with M5 blocked as well; the abstract leaves M1 to M5 open there for the monitor | `make final-check`, `make handoff` |
| Monitor connections (the specification's assumptions: 16 M5 wires out, supply from the block, 1 mW) | M5 route of 24 tracks from the keep-out to the north edge, clear of the block's shapes and open in the abstract; ten M5 strap pins of VDD and VSS over the keep-out; drop at those pins with 1 mW drawn 0.41% on VDD and 0.37% on VSS, within the block's 2.0% share (estimate); a stand-in monitor routes out at the top with no violation | `make final-check`, `make handoff` (views check, monitor trial), `make check-monitor-supply` |
| Edges: stream west, write port east, AHB-Lite and both clocks south | 233 ports on their edges | `make final-check` |
| Layers: signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | sign-off `routing`, `make final-check` |
| SLVT at most 35% of cells | 8.5% (3,723 of 43,983) | `make check-slvt-share` |
| Static IR drop within 2.5% per rail, with the stated SRAM power | VDD 0.91%, VSS 0.83% (estimate) | sign-off `ir` |
| Hand-off: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order | written and checked, with Liberty of modes `func` and `shift` at SS and FF; the four models lie within 0.65 ps of the router's flat timing, and against OpenSTA's are looser by at most 0.28 ps and tighter by up to 16.5 ps in hold on the AHB write data, where the router's timer times two gate inputs on one net as switching together | `make handoff` |
| No control output unknown after reset | met | `make check-reset-x` |
| DRC and LVS | no DRC marker in the judged rules (the deck ran on 56 of 276 windows; 51,300 markers in 13 rules that stock blocks break were not judged); LVS without opens, shorts or missing labels | sign-off `drc`, `lvs` |
| Equivalence | netlist proved equal to the RTL | `make eq`, sign-off `equiv`, `rtl` |
| Coverage and mutants at the bars | 99.50% lines, 98.83% branches; 29 of 30 and 18 of 20 mutants caught | sign-off `coverage`, `mutants` |
| Gate-level simulation | 12 tests on the synthesized and the routed netlist, four start states each | sign-off `gatesim` |

Power on the workload run is 45.7 mW at SS (estimate, sign-off `power`).

## Spare cells

Release 1.2 adds 660 spare cells for metal-only changes, in 33 clusters of 20 fixed in the rows
ahead of placement, so that every point of the rows outside the macros, the keep-out and the
monitor route lies within 20 um of a cluster (18.84 um at most, Euclidean). A cluster holds
inverters, NAND, NOR, AOI, OAI, XOR and XNOR gates, two AO32 gates as multiplexers, a BUFx12 of
the clock tree's kind, a scan flop and a clock gate. Its own tie cell holds every input low, the flop's clock
among them, and the outputs are open. Every spare is named `spare_*`, stays off the scan chains
and is kept from repair by dont_touch (records [Spare cells](runs/spare_cells_record.rst) and
[Spare cell report](runs/spare_cells.rst)). `make spare-report` checks the reach and that no net
joins a spare to the design.

Sign-off and the project's checks count the spares among the cells. On the layout built with
them, which passed sign-off's `size`, `structure`, `placement`, `grid`, `equiv`, `rtl`, `lvs`,
`timing`, `power`, `gatesim`, `routing`, `drc`, `macros` and `crossings`, the scan shift, the
placed-design audit and the views check, their share of each such figure is:

| Figure | Layout with spares | Spares |
|---|---|---|
| Placed cells (sign-off `placement`, `make final-check`) | 44,611 | 660 (1.48%) |
| Cell area (sign-off `placement`) | 7,766.2 um2 | 88.0 um2 (1.13%) |
| Routed utilization (sign-off `placement`) | 59.0% | 0.35 points |
| Flops (`make final-check`, `make check-scan-shift`) | 10,231 on the 8 chains, 33 spare flops off them | 33 (0.32%) |
| Clock gates (`make final-check`) | 647 | 33 (5.1%) |
| SLVT share (`make check-slvt-share`) | 9.3% of the design's cells, 9.2% of all | none SLVT |
| Leakage at SS (sign-off `power`) | 2.038 mW | 0.0049 mW (0.24%) |
| Power on the workload at SS (sign-off `power`) | 45.66 mW | 0.0049 mW (0.01%) |

Sign-off's register count (10,231) and its timed endpoints (54,803) hold no spare. The hand-off
abstract is the same with and without the spares, and the Liberty models differ only in area
(88.0 um2). The figures of the table above (Targets and results) are release 1.1's, without spares.

## Release 1.1

Release 1.1 is commit d243465. It keeps release 1.0's RTL function, outline, keep-out and
targets, and makes the monitor keep-out usable: the block gives up M5 over the keep-out and over a
route of 24 M5 tracks to the north edge, and its ten M5 straps over the keep-out are supply pins
for the monitor (records [Monitor route](runs/monitor_route.rst) and
[Monitor connection trial](runs/monitor_trial.rst), integration notes, Connecting the monitor).
It also brings:

- timing models of mode `shift` at SS and FF beside those of `func`, each held to flat timing by
  the views check, whose comparison of the reset and output figures was corrected (record
  [Views check](runs/views_check.rst));
- a test or an equivalence proof for each mutant that survived release 1.0's draws (record
  [Mutants](runs/mutants.rst));
- the output FIFO's bound asserted inside the output port, in every testbench run (record
  [RTL freeze](runs/rtl_freeze.rst)), with a netlist equal to release 1.0's;
- the testbench run `reset_release`, which releases `rst_n` and `hresetn` at random phases of both
  clocks (record [Reset release](runs/reset_release.rst)).

Later commits change only records, documentation, the pending list and the formal checks of the
open mutant survivors (`tests/formal/`), which no build step runs.

Signed off:

- `make signoff` on a clean checkout of d243465 with an empty build folder (32
  minutes) ended its whole sign-off with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt,
  levels and faults not applicable). On the same build the whole sign-off ended with SIGNOFF PASS
  again with `--record` (28 passed, record not applicable since it wrote `runs/signoff.csv`, which
  came out unchanged) and with `--release` (29 passed, nothing open). The die area goal
  (25,719 um2) is among the goals that passed.
- The project's own checks passed in the same `make signoff`: output FIFO bound, placed-design
  audit, floorplan and scan targets (the monitor route among them) on the placed and the routed
  design, four-state reset check, scan shift through all eight chains, SLVT share, stall reach,
  port slack, monitor supply drop, hold classes, the views check and the monitor trial.

### Figures that moved from release 1.0

Release 1.0's figures are those of its release run, and release 1.1's those of its release run;
both were built by `make signoff` from a clean checkout. Figures not listed did not move.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup, func, SS / TT / FF (ps) | +21.8 / +176.2 / +229.1 | +23.0 / +165.1 / +220.0 |
| Hold, func and shift, SS / TT / FF (ps) | +28.1 / +14.8 / +8.5 | +22.2 / +13.3 / +7.5 |
| Setup, shift, SS / TT / FF (ps) | +678.8 / +740.3 / +774.0 | +672.8 / +736.2 / +773.0 |
| Port slack, stream inputs, setup SS / hold FF (ps) | +189.6 / +25.7 | +177.8 / +26.9 |
| Port slack, `s_axis_tready`, setup SS / hold FF (ps) | +172.6 / +95.1 | +201.7 / +92.3 |
| Port slack, write port input, setup / hold (ps) | +72.6 / +25.5 | +59.2 / +29.6 |
| Port slack, write port outputs, setup / hold (ps) | +108.7 / +43.1 | +81.0 / +41.2 |
| Port slack, AHB inputs, setup / hold (ps) | +821.5 / +19.0 | +831.3 / +13.7 |
| Port slack, AHB outputs, setup / hold (ps) | +1,174.0 / +44.7 | +1,164.1 / +46.0 |
| Port slack, `scan_in` / `scan_out` in func, hold (ps) | +13.2 / +32.7 | +8.8 / +39.7 |
| Skew at the port registers, `clk` / `hclk` at SS (ps) | 16.9 / 8.3 | 21.6 / 3.8 |
| Stall reach, worst slack (ps) | +150.1 | +147.7 |
| Placed cells | 43,742 | 43,983 |
| Hold buffers: scan inputs, SRAM inputs, other | 211, 25, 859 (1,095) | 232, 200, 1,171 (1,606) |
| Cell area (um2), routed utilization | 7,650.4, 58.5% | 7,678.8, 58.6% |
| Wire length (um) | 290,389 | 298,163 |
| SLVT share | 8.9% (3,907 cells) | 8.5% (3,723 cells) |
| Power on the workload at SS (mW) | 45.62 | 45.74 |
| Static drop, VDD / VSS | 0.91% / 0.83% | 0.91% / 0.83% |
| Views check, largest difference from the router's flat timing (ps) | 1.06 (SS), 1.19 (FF) | 0.65 (SS), 0.25 (FF) |

## Release 1.0

Release 1.0 is commit 78c1d69. To rebuild it, check out that commit into a folder of its own, with
an empty build folder, and run `make signoff` there:

```
git worktree add ../terceira-1.0 78c1d69
cd ../terceira-1.0
make signoff
```

That build still works with the installed tools: a clean checkout of 78c1d69 rebuilt the release
1.0 layout and views, passed every project check, and ended its whole sign-off with SIGNOFF PASS
with the same figures as its release run (setup +21.8 ps, hold +8.5 ps, 43,742 placed cells,
wire length 290,389 um, power 45.62 mW; record [Whole sign-off](runs/signoff.rst), release 1.0
rebuild). Release 1.0's views have the func models under the names `terceira_enc_slow.lib` and
`terceira_enc_fast.lib` and an abstract that is closed above the keep-out.

Open, and not part of what is signed off:

- The SRAM views are typical only, so setup through the macros, power and IR drop are estimates.
- The monitor's needs are the block's assumptions (16 M5 wires, supply from the block, 1 mW),
  which the SoC has to confirm. The stand-in monitor of the trial is the project's own, and the
  trial joins its supply pins to the block's by placed vias, so their current is not checked.
- The router's timer and OpenSTA differ by up to 16.5 ps in hold on the AHB write data inputs at
  SS, because the router's timer times the two inputs of an AO32 gate on one net as switching
  together. The models follow the router's timer, so they are pessimistic there for an OpenSTA top.
- The scan ports' functional budget is the project's own; the specification gives none.

## Status

The design is signed off at release 1.1. Known weaknesses:

- Of the seven mutants that survived release 1.0's two draws (sign-off's own and a review draw
  with seed 2), two are now caught by new checks in the fabric reset and stalls runs. Five stay
  open and are listed in `signoff/pending`: survivors 12 and 109 drop terms of the pipeline-empty
  condition and are not equivalent, but what they change after an abort (when words leave, and how
  long the broken revolution's prefix is) the interface leaves open, so no test from the
  specification catches them. Survivors 96, 97 and 99 have partial proofs only: 97 is proven
  equivalent at three lanes under two input orders that nothing proves, 96 changes the parameter
  store's read data in cycles without a valid tag and is proven harmless to the core registers but
  not to the weight loader and the attention unit, and on 99 the equivalence check and the formal
  miter gave no answer (record [Mutant survivors](runs/mutants.rst)).
- Sign-off's mutant runs read the RTL with assertions ignored, so the output port's own FIFO
  bound assertion checks every testbench run but no mutant run. This stands as a `tool:` row in
  `signoff/pending`, and `make fifo-bound` stands in for it, on the RTL and on a copy that must
  overflow.
- The reset release run releases each reset at least 10 ps from any clock edge, so the extra
  synchronizer cycle of a release close to an edge is judged as either outcome, as the interface
  allows, but not simulated as metastability. Sign-off allows twelve testbench runs, so
  `reset_release` took the place of `reset_both`, whose random-start resets it runs first.
- In mode `shift` at FF, with ideal drive at the ports, `hresetn` misses its 0 ps hold budget by
  0.3 ps in both timers and in the model. With the SDC's driving cell sign-off finds hold met.
- Hold buffers are 1,606 of the 43,983 placed cells, against 1,095 in release 1.0 and 10,606
  before the hold repair rework (record Hold repair by class). 1,171 of them serve short register
  paths between subtrees of the clock tree. With the monitor route the clock reaches the macros 6
  to 17 ps later at FF than in release 1.0, so 200 buffers serve SRAM inputs against 25. The tree
  builder placed the buffer where the macro clocks branch 16 um further south, which made the
  branch net 187 um long against 133 um (record Monitor route).
- Sign-off's `rtl` check notes that 1,097 of its 31,750 compare points rest on 20,000 random
  cycles, not a proof. `make eq` proves the whole netlist equal to the RTL.
- Excepted endpoints rose from 706 to 710 between the layouts of 5a717b3 and release 1.0, with
  the same nine exceptions, and stayed at 710 in release 1.1. They are, for the maximum delay and the hold false path
  alike, 7 from the resets (three synchronizer first stages and four pins of the reset bypass
  gates, two of them on one gate whose two inputs share a net) and 33 and 141 between the clocks
  in mode `func`, and the same 33 and 141 in mode `shift`. The endpoints of 5a717b3 were not
  listed, so which four are new was not established.
- The scan shift simulation takes about ten minutes, so it runs in `make signoff` and not in CI.
- The reset X check, the scan shift simulation, the SLVT check, the stall reach check, the port
  slack check, the monitor supply check, the monitor trial and the spare cell report are the project's own checks for targets that sign-off does not measure; the
  floorplan check and the placed-design audit hold the floorplan and scan targets in CI.

RTL freeze: commit 08a8e8e, five lanes, outline 226.8 by 113.4 um (die 25,719 um2, core 224.64 by
111.24 um). One RTL change followed, commit 80c126b, which cut the output FIFO to the three
entries that the stall rule needs (records RTL freeze and Output FIFO depth).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module a file; `terceira_enc.v` is the top |
| `tb/` | The top-level testbench, the macro simulation models and the four-state reset bench |
| `model/` | The Python reference model and the generator of the test vectors |
| `tests/` | Generated vectors (`tests/cases/`), the model self-test, the macro model, lane and FIFO bound scripts, the faulty layouts for the spare cell checks, and the formal checks of open mutant survivors (`tests/formal/`) |
| `constraints/` | The SDC for modes `func` and `shift` and the layout flow |
| `flow/` | Floorplan, monitor route, power grid, scan, spare cell, clock tree, repair and check scripts, the monitor trial with its stand-in LEF, and the flow settings |
| `scripts/` | The project's own checks of the layout: floorplan, scan shift, SLVT share, stall reach, port slack, hold classes, spare cells, views check |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review table |
| `runs/` | The run table, run records, report excerpts and layout pictures |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Tests

The test command is `bash .ci/run`. It runs the model self-test, checks that the committed vectors equal
the generator's output, tests the macro models, runs sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` checks (`signoff run signoff/terceira_enc.toml --only lock,design,bench,coverage,mutants`),
the workload run at three and four lanes, synthesis, the equivalence check of the netlist, the flow
through placement with the constraint, macro and supply audit, the floorplan and scan check, and
sign-off's early checks on the placed design.

`make signoff` rebuilds every result from a clean checkout to GDS, including the repair stage on
the routed database (`make eco`), writes and checks the hand-off views, counts the hold buffers by
class, runs the project's own checks (output FIFO bound, placed-design audit, floorplan and scan
targets, reset X, scan shift, SLVT share, stall reach, port slack, the supply drop at the monitor
pins and the spare cell report) and then the whole sign-off.
It fails when any of them fails. `make handoff` alone writes the views for SoC integration into
`build/handoff/` (GDS, abstract LEF, Liberty models of modes `func` and `shift` at the slow and the
fast corner, the routed netlist, SPEF, the SDC of both modes and the pin order), checks them as an
integrator uses them, and routes a stand-in monitor out of the keep-out at a top, as
[Terceira-ENC integration](doc/integration.rst) describes.

## Tools

The project needs these installed tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts
with the ASAP7 platform, the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout, Python 3 and
`jq`. `.ci/run` installs `jq` if it is missing.

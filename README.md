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

Every figure in the table comes from the release run: `make signoff` on a clean checkout of
commit 78c1d69 with an empty build folder, which rebuilt the layout from the RTL, wrote and
checked the hand-off views, passed every project check and ended its whole sign-off with SIGNOFF
PASS (record [Whole sign-off](runs/signoff.rst), release run). The last column names the sign-off
check or the make target of that run. The whole sign-off was then run on the same build with
`--record` and with `--release` (Release 1.0 below). Paths and power through the SRAMs rest on
their typical-only views, so those figures are estimates. Slack is in ps. At the ports, setup is
given at SS and hold at FF.

| Target (the specification's) | Result | Check |
|---|---|---|
| Core clock 1.1534 GHz (867 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +21.8 (SS), +176.2 (TT), +229.1 (FF) in mode `func` (estimate) | sign-off `slack` |
| Hold at SS, TT and FF | `func` +28.1, +14.8, +8.5; `shift` +28.1, +14.8, +8.5 | sign-off `slack` |
| Fabric clock 400 MHz, asynchronous to the core clock | met in every mode and corner; six crossings listed, each through a synchronizer or qualified by one | sign-off `slack`, `crossings` |
| Uncertainty: setup 26 ps core, 75 ps fabric; hold 8 ps | applied in both modes, included in every slack here | sign-off `sdc`, `slack` |
| Stream input delay 350 ps (`s_axis_*` in, `s_axis_tready` out) | inputs: setup +189.6 (SS), hold +25.7 (FF); `s_axis_tready`: setup +172.6 (SS), hold +95.1 (FF) | `make check-ports` |
| Write port and its ready 430 ps (`wr_ready` in; `wr_valid`, `wr_addr`, `wr_data` out) | input: setup +72.6, hold +25.5; outputs: setup +108.7, hold +43.1 | `make check-ports` |
| AHB-Lite delays 1.1 ns (inputs; `hrdata`, `hreadyout`, `hresp` out) | inputs: setup +821.5, hold +19.0; outputs: setup +1,174.0, hold +44.7 | `make check-ports` |
| Scan ports in mode `func` (the project's budget of 350 ps, no budget in the specification) | `scan_in`: setup +247.9, hold +13.2; `scan_out`: setup +342.0, hold +32.7 | `make check-ports` |
| Skew at the port registers | `clk` 16.9 ps (at most 43.35), `hclk` 8.3 ps (at most 125) at SS | sign-off `clocks` |
| Modes: functional and scan shift at 100 MHz | `shift` setup +678.8 (SS), +740.3 (TT), +774.0 (FF), hold as above; all eight chains shift a pattern through the routed netlist | sign-off `slack`, `make check-scan-shift` |
| Full scan and clock gating | 10,231 of 10,231 flops on 8 chains (seven of 1,415 to 1,416 on `clk`, one of 324 on `hclk`); 614 clock gates in the routed netlist | `make check-scan-shift`, `make final-check` |
| Stall: one cycle from the registered write-port ready to every datapath register and clock-gate enable | met: 532 clock-gate enables (11 of 11 macro gates) and 357 register data pins reached with no register between, 7,832 registers frozen, worst slack +150.1 ps at SS | `make check-stall` |
| 110 cycles a pixel or fewer, sustained | 67.3 on the workload run: a short revolution with `wr_ready` low in bursts of 1 to 6 cycles between high runs of 1 to 24 (about 22% of cycles low), and `s_axis_tvalid` low for 1 to 6 cycles after 12% of pixels; output bit-exact | sign-off `bench`, goal `bench_cycles_per_pixel` |
| Lanes 3 to 5, planned 4 | five lanes; the workload also passes at three (101.2 cycles a pixel) and four (74.5) | `make lanes` (CI run of 78c1d69) |
| About 50,000 placed cells, ten SRAM macros | 43,742 placed cells (38,581 synthesized); seven 256x64, two 128x64 and one 256x128 macros | `make check-slvt-share`, sign-off `size`, `macros` |
| 2:1 outline at 53%, fixed at RTL freeze | die 226.8 x 113.4 um (25,719 um2, goal 25,718 to 25,720), 52.4% from the netlist, 58.5% routed | sign-off `goals`, `make final-check` |
| Keep-out 15 x 15 um at 40% of the width from the west edge, no cells, M1 to M4 blocked | met; the abstract leaves M1 to M4 open there for the monitor | `make final-check`, `make handoff` |
| Edges: stream west, write port east, AHB-Lite and both clocks south | 233 ports on their edges | `make final-check` |
| Layers: signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | sign-off `routing`, `make final-check` |
| SLVT at most 35% of cells | 8.9% (3,907 of 43,742) | `make check-slvt-share` |
| Static IR drop within 2.5% per rail, with the stated SRAM power | VDD 0.91%, VSS 0.83% (estimate) | sign-off `ir` |
| Hand-off: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order | written and checked; the models lie within 1.2 ps of the router's flat timing, and against OpenSTA's are looser by at most 1.2 ps and tighter by up to 17.5 ps in hold on the AHB write data, where the router's timer times two gate inputs on one net as switching together | `make handoff` |
| No control output unknown after reset | met | `make check-reset-x` |
| DRC and LVS | no DRC marker in the judged rules (the deck ran on 56 of 276 windows; 51,130 markers in 13 rules that stock blocks break were not judged); LVS without opens, shorts or missing labels | sign-off `drc`, `lvs` |
| Equivalence | netlist proved equal to the RTL | `make eq`, sign-off `equiv`, `rtl` |
| Coverage and mutants at the bars | 99.50% lines, 98.83% branches; 29 of 30 and 18 of 20 mutants caught | sign-off `coverage`, `mutants` |
| Gate-level simulation | 12 tests on the synthesized and the routed netlist, four start states each | sign-off `gatesim` |

Power on the workload run is 45.6 mW at SS (estimate, sign-off `power`).

## Release 1.0

Release 1.0 is commit 78c1d69. The release layout and its hand-off views are those that
`make signoff` and `make handoff` build from it, and the figures above are that run's. Later
commits change only records, documentation and comments. A first candidate, commit e734948, built the same
layout and passed the same runs; the views check was then given its derived tolerance, and the
release was built and signed off again from 78c1d69.

Signed off:

- The whole sign-off of the release layout ends with SIGNOFF PASS in three runs on the same build:
  the one inside `make signoff` (29 checks passed, frozen, antenna, rebuilt, levels and faults not
  applicable), one with `--record` (28 passed, record not applicable since it wrote
  `runs/signoff.csv`, which came out unchanged) and one with `--release` (29 passed, the
  same five not applicable, nothing open).
- The project's own checks pass in the same `make signoff`: output FIFO bound, placed-design
  audit, floorplan and scan targets on the placed and the routed design, four-state reset check,
  scan shift through all eight chains, SLVT share, stall reach, port slack, hold classes and the
  views check.
- The integration notes, [Terceira-ENC integration](doc/integration.rst), describe the views and
  how to place, clock, reset and test the block.

Open, and not part of what is signed off:

- The SRAM views are typical only, so setup through the macros, power and IR drop are estimates.
- The monitor keep-out has no layer open between it and the block's edge, so the monitor's
  signals and supplies have no route out yet.
- The router's timer and OpenSTA differ by up to 17.5 ps in hold on the AHB write data inputs at
  SS, because the router's timer times the two inputs of an AO32 gate on one net as switching
  together. The models follow the router's timer, so they are pessimistic there for an OpenSTA top.
- The scan ports' functional budget is the project's own; the specification gives none.

## Status

The design is signed off at release 1.0. Known weaknesses:

- Three mutants survive sign-off's draw, each within the bars, and each reasoned to be
  equivalent: the pipeline-empty term that ignores the A0 register (a lone A0 beat after an
  abort makes no word, pool entry or swap), the partial-sum write enable that ignores the stall
  (a frozen stage writes the same word again), and the stream input's reset branch (the next
  step 0 clears the only state that matters). They stay listed; no test can show them.
- A review draw of the mutants with another seed passed the bars but left four survivors that
  sign-off's draw does not make: three remove the load condition of a register that is read only
  while a qualifier holds (probably equivalent, not proven), and one widens the pipeline-empty
  survivor above to the activation and multiply stages. No test was added for them (record Whole
  sign-off, Review draws).
- The output FIFO's bound (no push into a full FIFO) is asserted only in `make fifo-bound`,
  because sign-off refuses a testbench that reaches into the design.
- AHB: while the synchronized fabric reset is still low after `hresetn` rises, the slave is held
  idle; the testbench presents the first access in each of the four cycles after release and
  finds every one performed or ended with ERROR, but a release that is not synchronous to `hclk`
  is not simulated.
- Hold buffers are 1,095 of the 43,742 placed cells, down from 10,606 of 54,019 (record Hold
  repair by class). 859 of them serve short register paths between subtrees of the clock tree.
- Sign-off's `rtl` check notes that 1,097 of its 31,750 compare points rest on 20,000 random
  cycles, not a proof. `make eq` proves the whole netlist equal to the RTL.
- Excepted endpoints rose from 706 to 710 between the layouts of 5a717b3 and the release, with
  the same nine exceptions. In the release they are, for the maximum delay and the hold false path
  alike, 7 from the resets (three synchronizer first stages and four pins of the reset bypass
  gates, two of them on one gate whose two inputs share a net) and 33 and 141 between the clocks
  in mode `func`, and the same 33 and 141 in mode `shift`. The endpoints of 5a717b3 were not
  listed, so which four are new was not established.
- The scan shift simulation takes about ten minutes, so it runs in `make signoff` and not in CI.
- The reset X check, the scan shift simulation, the SLVT check, the stall reach check and the port
  slack check are the project's own checks for targets that sign-off does not measure; the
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
| `tests/` | Generated vectors (`tests/cases/`), the model self-test, the macro model and lane scripts |
| `constraints/` | The SDC for modes `func` and `shift` and the layout flow |
| `flow/` | Floorplan, power grid, scan, clock tree, repair and check scripts, and the flow settings |
| `scripts/` | The project's own checks of the layout: floorplan, scan shift, SLVT share, stall reach, port slack, hold classes, views check |
| `signoff/` | The sign-off configuration and the locked limits |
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
targets, reset X, scan shift, SLVT share, stall reach and port slack) and then the whole sign-off.
It fails when any of them fails. `make handoff` alone writes the views for SoC integration into
`build/handoff/` (GDS, abstract LEF, Liberty models at the slow and the fast corner, the routed
netlist, SPEF, the SDC of modes `func` and `shift` and the pin order) and checks them as an
integrator uses them, as [Terceira-ENC integration](doc/integration.rst) describes.

## Tools

The project needs these installed tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts
with the ASAP7 platform, the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout, Python 3 and
`jq`. `.ci/run` installs `jq` if it is missing.

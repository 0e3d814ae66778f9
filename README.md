# Terceira-ENC

Terceira-ENC is the range-image feature encoder of an automotive lidar SoC, delivered as a flat ASAP7
macro. It takes the 128-beam by 4,096-step range image as eight INT8 features a pixel on a 64-bit
AXI4-Stream, runs one 3x3 convolution from 8 to 32 channels, dilated 1 or 2 along azimuth with a
circular seam, applies channel attention and requantization, and writes four channels a word to the
feature buffer through a valid/ready write port. Parameters and configuration arrive over AHB-Lite on the
fabric clock. The block is built at five lanes: a weight-stationary array of 8 rows by 5 lanes, seven
256x64 activation banks, two 128x64 partial-sum register files and a 256x128 parameter memory.
One netlist comes in two outlines: the 2:1 block of 226.8 by 113.4 um and, from release 1.6, a
square of 159.84 by 159.84 um for an SoC with a square slot.

![Routed layout of the block](runs/routed.png)

![Routed layout of the square](runs/routed_square.png)

## Targets and results

The table gives the 2:1 block. Every figure in it comes from the release 1.6 run: `make signoff`
on a clean checkout of commit a2c705b with an empty build folder, which built both outlines from
the RTL at 769 ps, wrote and checked the hand-off views of each at both grades, passed every
project check of both outlines at both grades and ended all four whole sign-offs with SIGNOFF PASS
(record [Whole sign-off](runs/signoff.rst), release 1.6 run). The block's routed layout equals
release 1.5's, and so does every figure of it. The square's figures are in Release 1.6 below. The
last column names the sign-off check or the make target of that run. Figures are given at 1.3 GHz
(769 ps, `signoff/terceira_enc_1300.toml`) and then at 1.1534 GHz (867 ps,
`signoff/terceira_enc.toml`) where they differ. Paths and power through the
SRAMs rest on their typical-only views, so those figures are estimates. Slack is in ps. At the
ports, setup is given at SS and hold at FF. Where a figure counts cells, the 660 spare cells are
given apart.

| Target (the specification's) | Result | Check |
|---|---|---|
| Core clock 1.3 GHz (769 ps) and 1.1534 GHz (867 ps) at SS, 0.63 V, 100 C, 5% OCV | at 769 ps setup +28.5 (SS), +124.1 (TT), +168.8 (FF) in mode `func`; at 867 ps +126.5, +222.1, +266.8 (estimate) | sign-off `slack` |
| Hold at SS, TT and FF | `func` +25.5, +15.0, +9.0; `shift` the same, at both grades | sign-off `slack` |
| Fabric clock 400 MHz, asynchronous to the core clock | met in every mode and corner at both grades; six crossings listed, each through a synchronizer or qualified by one | sign-off `slack`, `crossings` |
| Uncertainty: setup 26 ps core, 75 ps fabric; hold 8 ps | applied in both modes at both grades, included in every slack here | sign-off `sdc`, `slack` |
| Stream input delay 350 ps (`s_axis_*` in, `s_axis_tready` out) | inputs: setup +129.7 at 769 ps and +227.7 at 867 ps, hold +21.9; `s_axis_tready`: setup +106.5 and +204.5, hold +105.3 | `make check-ports` |
| Write port and its ready 430 ps (`wr_ready` in; `wr_valid`, `wr_addr`, `wr_data` out) | input: setup +38.0 and +136.0, hold +27.2; outputs: setup +90.2 and +188.2, hold +55.4 | `make check-ports` |
| AHB-Lite delays 1.1 ns (inputs; `hrdata`, `hreadyout`, `hresp` out) | inputs: setup +832.2, hold +21.8; outputs: setup +1,145.3, hold +48.2, at both grades | `make check-ports` |
| Scan ports in mode `func` (the project's budget of 350 ps, no budget in the specification) | `scan_in`: setup +133.4 and +231.4, hold +18.1; `scan_out`: setup +165.6 and +263.6, hold +41.6 | `make check-ports` |
| Skew at the port registers | `clk` 12.6 ps (at most 38.45 at 769 ps, 43.35 at 867 ps), `hclk` 3.9 ps (at most 125) at SS in mode `func` | sign-off `clocks` |
| Modes: functional and scan shift at 100 MHz | `shift` setup +510.0 (SS), +598.9 (TT), +649.8 (FF), hold as above; all eight chains shift a pattern through the routed netlist | sign-off `slack`, `make check-scan-shift` |
| Full scan and clock gating | 10,249 of 10,249 flops on 8 chains (seven of 1,417 to 1,418 on `clk`, one of 324 on `hclk`), and 33 spare flops off the chains; 618 clock gates in the routed netlist, every one with `scan_en` as its test enable, and 33 spare clock gates | `make check-scan-shift`, `make final-check` |
| Stall: one cycle from the registered write-port ready to every datapath register and clock-gate enable | met from every one of 18 copies in 9 regions: 313 clock-gate enables (11 of 11 macro gates) and 152 register data pins reached with no register between, 7,843 registers frozen, worst slack +79.0 at 769 ps and +177.0 at 867 ps at SS; the 9 ready copies within 100 um of the `wr_ready` pin | `make check-stall`, `make final-check` |
| 110 cycles a pixel or fewer, sustained | 67.3 on the workload run at both grades: a short revolution with `wr_ready` low in bursts of 1 to 6 cycles between high runs of 1 to 24 (about 22% of cycles low), and `s_axis_tvalid` low for 1 to 6 cycles after 12% of pixels; output bit-exact | sign-off `bench`, goal `bench_cycles_per_pixel` |
| Lanes 3 to 5, planned 4 | five lanes; the workload also passes at three (101.1 cycles a pixel at 769 ps, 101.2 at 867 ps) and four (74.5) | `make lanes` (CI) |
| About 50,000 placed cells, ten SRAM macros | 43,162 placed cells: 42,502 of the design and 660 spares (1.5%); 39,037 synthesized; seven 256x64, two 128x64 and one 256x128 macros | sign-off `size`, `macros`, `make spare-report` |
| 2:1 outline at 53%, fixed at RTL freeze | die 226.8 x 113.4 um (25,719 um2, goal 25,718 to 25,720), 52.67% from the netlist | sign-off `goals`, `make final-check` |
| Keep-out 15 x 15 um at 40% of the width from the west edge, no cells, M1 to M4 blocked | met, with M5 blocked as well; the abstract leaves M1 to M5 open there for the monitor | `make final-check`, `make handoff` |
| Monitor connections (the specification's assumptions: 16 M5 wires out, supply from the block, 1 mW) | M5 route of 24 tracks from the keep-out to the north edge, clear of the block's shapes and open in the abstract; ten M5 strap pins of VDD and VSS over the keep-out; drop at those pins with 1 mW drawn 0.41% on VDD and 0.36% on VSS at 769 ps, within the block's 2.0% share (estimate); a stand-in monitor routes out at the top with no violation | `make final-check`, `make handoff` (views check, monitor trial), `make check-monitor-supply` |
| Edges: stream west, write port east, AHB-Lite and both clocks south | 233 ports on their edges | `make final-check` |
| Layers: signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | sign-off `routing`, `make final-check` |
| SLVT at most 35% of cells | 7.9% of the design's cells (3,374 of 42,502) after the swap of SLVT cells with slack to LVT; 7.8% with the spares, none of which is SLVT | `make check-slvt-share` |
| Static IR drop within 2.5% per rail, with the stated SRAM power (scaled by 867/769 at 1.3 GHz) | VDD 1.00%, VSS 0.91% at 769 ps; 0.90% and 0.82% at 867 ps (estimate) | sign-off `ir` |
| Hand-off: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC for each grade, pin order | written and checked, with Liberty of modes `func` and `shift` at SS and FF and the SDC of both modes at each grade; the views check passed at both grades, with each model held to a reference written with joint-input timing off; the abstract equals release 1.4's block by block | `make handoff`, `make abstract-compare` |
| No control output unknown after reset | met at both periods | `make check-reset-x` |
| DRC and LVS | no DRC marker in the judged rules (the deck ran on 56 of 276 windows; 50,720 markers in rules that stock blocks break were not judged); LVS without opens, shorts or missing labels | sign-off `drc`, `lvs` |
| Equivalence | netlist proved equal to the RTL | `make eq`, sign-off `equiv`, `rtl` |
| Coverage and mutants at the bars | 99.51% lines, 98.67% branches; 29 of 30 and 18 of 20 mutants caught | sign-off `coverage`, `mutants` |
| Gate-level simulation | 12 tests on the synthesized and the routed netlist, four start states each, at both grades | sign-off `gatesim` |

Power at SS on the workload run is 43.35 mW at 1.3 GHz (goal 45.45) and 38.98 mW at 1.1534 GHz
(goal 40.9). At the sensor's pace it is 33.94 mW at 1.3 GHz and 31.92 mW at 1.1534 GHz (goal 35.65
at both), and enabled without a stream or disabled 19.80 and 17.80 mW (estimates, sign-off `power`
in both configurations and in the paced ones of the release 1.6 run).

## Release 1.6

Release 1.6 is commit a2c705b. It adds a square derivative of the block for an SoC with a
square slot: release 1.5's netlist laid out again in a die of 159.84 by 159.84 um at 52.94%, and
signed off at both grades in `signoff/terceira_enc_sq.toml` (867 ps) and
`signoff/terceira_enc_sq_1300.toml` (769 ps), which include the derivative's locked limits and
judge its layout files with the block's design files, modes, macros, scan ports, allowances,
crossings and power goals. The 2:1 block stays as released: its routed DEF equals release 1.5's
and every figure of it is release 1.5's. Function, ports and their edges, clocks, modes, budgets,
the monitor keep-out rule and the locked testbench are the same in both outlines (Terceira-ENC
specification, Square outline).

One flow builds both outlines from the one netlist. `OUTLINE=square` selects the square for every
layout, check and hand-off target, with its own build folder (`build/square/`), settings
(`flow/outline_square.mk`) and pin file (`flow/pins_square.tcl`, written from the block's by
`make pins-square`); `OUTLINE=wide`, the default, gives the block. The square's floorplan keeps
what the monitor meets: the keep-out moves between the outlines by whole sites, row pairs and
tracks, every strap layer keeps the block's phase against it, and the abstract's shapes over the
keep-out and across the monitor route, taken from the keep-out's corner, equal the block's
(`make monitor-interface`, seen to fail on a square built with the block's strap offsets). The
regfiles stand east of the banks' halos at the block's place against the keep-out plus 10.8 um,
and the pins keep the block's order along each edge.

Signed off:

- `make signoff` on a clean checkout of a2c705b with an empty build folder (146 minutes, beside
  CI on the same commit and, in its last hour, the `--record` runs below) built both layouts side by side from the RTL, wrote and checked the hand-off views of each at
  both grades, ran every own check of both outlines at both grades, and ended all four whole
  sign-offs with SIGNOFF PASS (29 checks passed in each of the block's configurations and 29 in
  each of the square's; frozen, antenna, rebuilt, levels and faults not applicable). It then
  measured the power at the sensor's pace at both grades on both outlines.
- On the same build the four whole sign-offs ended with SIGNOFF PASS with `--record` and with
  `--release` (record [Whole sign-off](runs/signoff.rst), release 1.6 run).
- CI (`bash .ci/run` in a fresh clone with an empty HOME) passed 25 of 25 steps on a2c705b. The
  commits after it change only the README, `doc/` and `runs/`.

Release 1.5's review findings:

- S1: the paced bench takes the sensor's pixel time in whole cycles of the grade (110 at 867 ps,
  124 at 769 ps), and `make paced-power` measures both grades against 35.65 mW.
- S2: the paced bench judges every stretch of `s_axis_tready` low by its cause, and `make
  tready-bounds` asserts the stall, slot, seam, abort and reset bounds each in a run that drives
  its cause, with a control one cycle under the closest stretch that must fail (Terceira-ENC
  interface, Stream input).
- S3: the flow's false hold miss at FF comes from the router's default of timing a gate's inputs
  that carry one signal as switching together. The stage timing reports now time each input
  alone and read sign-off's figure within 0.3 ps. The routed repair and the Vt swap keep the
  default, since the change would move the block's layout (record [Hold at FF in the layout
  flow](runs/flow_hold.rst)).

### Targets of this release

Figures of the square come from the release run, setup and power at SS, hold at FF. Power and the
paths through the SRAMs rest on their typical-only views, so those figures are estimates.

| Target | Result | Check |
|---|---|---|
| Square at 1.3 GHz: SIGNOFF PASS of `signoff/terceira_enc_sq_1300.toml`, setup at SS with 5% OCV and hold at FF in both modes, port budgets, skew, IR drop, the power goal of 45.45 mW and every other check | SIGNOFF PASS (29 passed); setup +31.2 (SS), +125.7 (TT), +172.1 (FF) in `func`, +550.4 in `shift`; hold +25.2, +15.0, +9.4; port skew `clk` 13.5 ps (at most 38.45); IR drop VDD 0.99%, VSS 0.91%; 43.13 mW on the workload | sign-off in `signoff/terceira_enc_sq_1300.toml` |
| Square at 1.1534 GHz: SIGNOFF PASS of `signoff/terceira_enc_sq.toml`, with its goal of 40.9 mW | SIGNOFF PASS (29 passed); setup +129.2 ps, hold +9.4 ps; IR drop 0.89%, 0.82%; 38.79 mW on the workload | sign-off in `signoff/terceira_enc_sq.toml` |
| The square's own checks at both grades: ports, stall reach, clock slew, SLVT share, reset X, scan shift, spare report, monitor supply, monitor interface, floorplan and placed-design audit, views check and monitor trial | all passed; at 769 ps stream inputs +97.5, `s_axis_tready` +120.3, `wr_ready` +42.3, write outputs +90.7 ps, holds from +21.9 ps (FF); stall reach +151.5 ps; clock slew 20.7 ps; SLVT 7.3%; 8 chains shift; 720 spares in 36 clusters within 19.35 um; 0.60% and 0.52% at the monitor pins with 1 mW; views check at 867 and 769 ps; monitor trial with no violation | `make signoff-outline OUTLINE=square` |
| Square outline: die 159.84 by 159.84 um, 53% plus or minus one point | 25,549 um2 (goal 25,548 to 25,550), 52.94% from the netlist | sign-off `goals`, `make final-check OUTLINE=square` |
| Keep-out 15 by 15 um at 40% of the core width, monitor route to the north edge, the monitor interface the block's | keep-out (56.652, 72.96) to (71.652, 87.96) um, route of 24 M5 tracks 71.88 um long; 13 pin shapes and 4 obstructed areas over the keep-out and 14 across the route equal to the block's from the keep-out's corner | `make final-check`, `make monitor-interface` |
| Regfiles clear of the banks' halos, no macro in another's halo | regfiles at x = 84.452 um, east of the banks' halos (81.96 um) | sign-off `macros` |
| Pins on their edges in the block's order | 233 ports on their edges, each edge in the block's order | `make final-check`, the views' pin order |
| Power at the sensor's pace at both grades on both outlines, at most 35.65 mW | block 33.94 mW at 769 ps and 31.92 mW at 867 ps, square 33.78 and 31.76 mW; enabled without a stream or disabled, as measurements with no goal, block 19.80 and 17.80 mW, square 19.68 and 17.69 mW | `make paced-power` |
| Block at 1.3 GHz: SIGNOFF PASS of `signoff/terceira_enc_1300.toml`, with release 1.5's figures | SIGNOFF PASS (29 passed); setup +28.5 (SS), +124.1 (TT), +168.8 (FF), hold +9.0 (FF); port skew `clk` 12.6 ps; IR drop 1.00%, 0.91%; 43.35 mW on the workload | sign-off in `signoff/terceira_enc_1300.toml` |
| Block at 1.1534 GHz: SIGNOFF PASS of `signoff/terceira_enc.toml`, with release 1.5's figures | SIGNOFF PASS (29 passed); setup +126.5 ps, hold +9.0 ps; IR drop 0.90%, 0.82%; 38.98 mW on the workload | sign-off in `signoff/terceira_enc.toml` |
| The block's layout and abstract unchanged | the routed DEF equals release 1.5's line for line but its header, and every figure of both whole sign-offs equals release 1.5's; the abstract's 235 pins and 51 obstruction shapes equal release 1.4's; every own check of the block passed at both grades | `make abstract-compare`, `make signoff-outline` |
| Function bit-exact at three, four and five lanes; the locked testbench on the RTL and on the synthesized and both routed netlists at both grades | passed: 12 runs on the RTL and, from four start states each, on the synthesized and each routed netlist in all four configurations; lanes 3 and 4 at both periods | sign-off `bench`, `gatesim`; `make lanes` |
| Throughput at most 68.6 cycles a pixel; equivalence; coverage and mutants with `--release` | 67.3; netlist equal to the RTL; 99.51% lines, 98.67% branches, 29 of 30 and 18 of 20 mutants caught | sign-off `bench`, `equiv`, `coverage`, `mutants` |
| Bounds on `s_axis_tready` low, each asserted in a run and seen to fail one cycle tighter | bank, stall, slot, seam, abort and reset met at both periods, every control failed | `make tready-bounds` |
| Hand-off views of the square in a folder of its own | `build/square/handoff/`: GDS, LEF, netlist, SPEF, pin order, Liberty of both modes at SS and FF, an SDC of both modes for each grade | `make handoff OUTLINE=square` |

### Figures that moved from release 1.5

No figure of the block moved: its routed DEF and both whole sign-offs equal release 1.5's. New in
this release are the power at the sensor's pace at 1.3 GHz, which release 1.5 did not measure,
and the square, whose figures stand beside the block's below, at 769 ps unless the row says
otherwise (record [Square outline](runs/square_outline.rst)).

| Figure | Block, releases 1.5 and 1.6 | Square, release 1.6 |
|---|---|---|
| Die, core | 226.8 by 113.4 um, 224.64 by 111.24 um | 159.84 by 159.84 um, 157.68 by 157.68 um |
| Setup at SS, TT, FF in `func` | +28.5, +124.1, +168.8 ps | +31.2, +125.7, +172.1 ps |
| Setup at SS at 867 ps | +126.5 ps | +129.2 ps |
| Hold at SS, FF | +25.5, +9.0 ps | +25.2, +9.4 ps |
| Power on the workload at 769 and 867 ps | 43.35, 38.98 mW | 43.13, 38.79 mW |
| Power at the sensor's pace at 769 and 867 ps | 33.94 mW (not measured in release 1.5), 31.92 mW | 33.78, 31.76 mW |
| Clock power, leakage | 4.12, 1.70 mW | 3.99, 1.67 mW |
| Static drop, VDD and VSS | 1.00%, 0.91% | 0.99%, 0.91% |
| Port skew `clk`, register skew | 12.6, 27.2 ps | 13.5, 30.7 ps |
| Placed cells, spares among them | 43,162, 660 | 42,975, 720 |
| Hold buffers | 418 | 271 |
| SLVT share of the design's cells | 7.9% | 7.3% |
| Wire length | 299,075 um | 294,546 um |
| Stream inputs, `wr_ready` setup | +129.7, +38.0 ps | +97.5, +42.3 ps |
| Stall reach | +79.0 ps | +151.5 ps |
| Bank multiplexer path at placement, wire pin to pin and slack | 181.1 um, +140.7 ps | 202.1 um, +151.2 ps |
| Monitor route | 49.2 um | 71.88 um |

### Rebuilding release 1.5

Release 1.5 rebuilds from its commit, 7bd6058, in a clean checkout of its own beside this one:

```
git worktree add ../terceira-1.5 7bd6058
cd ../terceira-1.5
make signoff
```

Its whole sign-offs then fail their `lock` check, since that commit does not hold the square's
locked limits: on a clean checkout of 7bd6058 `signoff run signoff/terceira_enc.toml --only lock`
and the same for `signoff/terceira_enc_1300.toml` each reported "2 of 67 locked files are missing
or changed: signoff/terceira_enc_sq.limits.toml, signoff/terceira_enc_sq_1300.limits.toml". The
full rebuild of 7bd6058 was not run during this release, so its other checks were not seen
there. The block's layout of this release, built by release 1.6's flow, equals release 1.5's
routed DEF line for line but its header, in the release run and in the development runs, and its
whole sign-offs passed every check with release 1.5's figures.

## Release 1.5

Release 1.5 is commit 7bd6058. It is one new build on all layers, one netlist, GDS and abstract,
signed off at two grades: 1.1534 GHz (867 ps) in the block's configuration
`signoff/terceira_enc.toml`, whose limits and goals are release 1.4's, and 1.3 GHz (769 ps) in
`signoff/terceira_enc_1300.toml`, which includes the 1.3 GHz grade's locked limits and names a
design file of its own (`design_1300.json`, `clk` at 0.769 ns), so that sign-off runs the bench,
the gate-level runs and the power at 769 ps. The SoC picks the grade by the clock that it
supplies. Function, outline, keep-out, monitor route, supply pins and every pin are release
1.4's, and the abstract equals release 1.4's block by block, so the block drops in at either
grade.

One SDC serves both grades: the core period and the one-period bounds on the crossings and the
reset inputs follow `CORE_PERIOD_PS`, which each configuration's modes set (867 or 769), and the
layout flow closes at 769 ps. Synthesis keeps release 1.4's settings. Release 1.4's RTL,
synthesized, placed and repaired at 769 ps, closed every class of path at placement, so no class
took a register (record [The 1.3 GHz speed grade](runs/speed_grade.rst)). The RTL changes only at
the write port and the stall (Terceira-ENC specification, Stall):

- the output FIFO's level, read pointer and occupied flag have their next values for a pop and
  for none formed from registers, and `wr_ready` selects between them, with the pop on the raw
  `wr_ready`;
- the almost-full flag is registered from the level and the push, without the pop, and it and
  the ready register are copied for each of nine regions, the ready copies within 100 um of the
  `wr_ready` pin; each region's stall is one gate and the last input of its enables, with the
  same one-cycle latency;
- the registers behind the unit clock gates no longer hold on the stall themselves.

Signed off:

- `make signoff` on a clean checkout of 7bd6058 with an empty build folder (105 minutes)
  built the block from the RTL, wrote and checked the hand-off views at both grades, held the
  abstract to release 1.4's, ran every own check at both grades, and ended both whole sign-offs
  with SIGNOFF PASS (29 checks passed at 867 ps, 29 at 769 ps; frozen, antenna, rebuilt,
  levels and faults not applicable). It then measured the power at the sensor's pace.
- On the same build both whole sign-offs ended with SIGNOFF PASS with `--record` and with
  `--release` (record [Whole sign-off](runs/signoff.rst), release 1.5 run).
- CI (`bash .ci/run` in a fresh clone with an empty HOME) passed 18 of 18 steps on 7bd6058. The
  commits after it change only the README, `doc/` and `runs/`, and drop one comment line (the
  writer's name) from the reference abstract `tests/abstract/release_1.4.lef`, which leaves
  `make abstract-compare` as it was.

Release 1.4's review findings:

- The interface gives the longest time that `s_axis_tready` stays low at each cause and the
  pixels that the stem block holds at the sensor's pace (three at either grade), derived in the
  specification (Stream waits), and the paced bench holds every low stretch to the bound of a pass
  reading the pixel's bank.
- The registers behind the unit clock gates lost their own stall terms, and branch coverage is
  back at 98.67%.
- `make paced-power` judges the paced run against its goal and shows the idle runs as
  measurements.
- The mutant survivors of the new draws have proofs or stay listed with their reasons (Status).

### Targets of this release

| Target | Result | Check |
|---|---|---|
| 1.3 GHz: SIGNOFF PASS of `signoff/terceira_enc_1300.toml`, setup at SS with 5% OCV at 769 ps and hold at FF in both modes, port budgets, skew, IR drop and every other check | SIGNOFF PASS (29 passed); setup +28.5 (SS), +124.1 (TT), +168.8 (FF) in `func`; hold +25.5, +15.0, +9.0; port skew `clk` 12.6 ps (at most 38.45); IR drop VDD 1.00%, VSS 0.91% (estimate) | sign-off in `signoff/terceira_enc_1300.toml` |
| The project's own checks at 769 ps: ports, stall reach, clock slew, SLVT share, scan shift | stream inputs +129.7, `s_axis_tready` +106.5, `wr_ready` +38.0, write outputs +90.2 ps at SS, holds from +21.9 (FF); stall reach +79.0 ps from the worst of 18 copies; clock slew 21.0 ps at TT; SLVT 7.9%; all eight chains shift | `make check-ports`, `check-stall`, sign-off `clocks`, `make check-slvt-share`, `check-scan-shift` |
| Power on the workload at SS at 1.3 GHz at most 45.45 mW | 43.35 mW | sign-off `power`, goal `power_mw` of `signoff/terceira_enc_1300.toml` |
| 1.1534 GHz: SIGNOFF PASS of `signoff/terceira_enc.toml` on the same layout, with its goals of 40.9 mW on the workload and 35.65 mW at the sensor's pace | SIGNOFF PASS (29 passed); setup +126.5 ps at SS, hold +9.0 ps at FF; 38.98 mW on the workload, 31.92 mW at the sensor's pace, 17.80 mW enabled without a stream or disabled | sign-off in `signoff/terceira_enc.toml`, `make paced-power` |
| Function bit-exact with the model at three, four and five lanes; the locked testbench on the RTL, the synthesized and the routed netlist at both grades | 12 runs pass on the RTL and, from four start states each, on both netlists, in both configurations; lanes 3 and 4 pass at both periods | sign-off `bench`, `gatesim`; `make lanes` |
| Throughput on the workload at most 68.6 cycles a pixel | 67.3 at both grades | sign-off `bench` |
| Outline, keep-out, monitor route, supply pins and every pin at its release 1.4 place; the abstract equal to release 1.4's block by block | 233 ports at their fixed places; 235 pins and 51 obstruction shapes equal to release 1.4's abstract | `make final-check`, `make abstract-compare` |
| At most 337 um2 more synthesized cell area than release 1.4 (the floorplan band of 53% plus or minus one point) | 6,280.6 um2 against 6,274.8 (+5.8 um2), 52.67% from the netlist | `make final-check` |
| 660 spare cells in their clusters, every row point within 20 um of one | 660 in 33 clusters, every row point within 18.84 um | `make spare-report` |
| Coverage and mutants with `--release` | 99.51% lines, 98.67% branches; 29 of 30 and 18 of 20 mutants caught | sign-off `coverage`, `mutants` |
| Mutant survivors 96, 98 and 100: a directed test or a complete proof | on release 1.5's RTL the draws leave survivors 12, 98, 100 and 97 (release 1.4's 96); 98, 100 and 97 are settled by proofs, 98 and 100 under the slave's beam and step limits; 12 is not equivalent and stays open | `make survivor-proofs`, `make survivor-sweep`, `signoff/pending` |
| Hand-off views: one GDS, LEF, netlist, SPEF and pin order, Liberty of both modes at SS and FF, an SDC for each grade; the views check at both grades and the monitor trial | written; views check passed at 867 and 769 ps, each model held to a reference written with joint-input timing off; monitor trial passed | `make handoff` |

### Figures that moved from release 1.4

Release 1.4's figures are those of its release run (commit 8c09012), and release 1.5's those of
its release run (commit 7bd6058), at 867 ps unless the row says 769 ps. Paths and power through
the SRAMs rest on their typical-only views, so those figures are estimates.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Core period that the layout closes at | 867 ps | 769 ps |
| Power on the workload at SS | 39.64 mW | 38.98 mW; 43.35 mW at 769 ps |
| Power at the sensor's pace at SS (paced run) | 32.43 mW | 31.92 mW |
| Power enabled without a stream, and disabled | 17.85 mW | 17.80 mW |
| Leakage at SS on the workload | 1.78 mW | 1.70 mW |
| Setup at SS, TT and FF in `func` | +30.5, +162.4, +222.3 ps | +126.5, +222.1, +266.8 ps; +28.5, +124.1, +168.8 ps at 769 ps |
| Hold at SS, TT and FF | +25.6, +15.4, +8.7 ps | +25.5, +15.0, +9.0 ps |
| Registers, synthesized cells, cell area | 10,232, 38,912, 6,274.8 um2 | 10,249, 39,037, 6,280.6 um2 |
| Clock gates in the routed netlist | 660 | 618 |
| Hold buffers | 596 | 418 |
| Placed cells, the 660 spares among them | 43,841 | 43,162 |
| SLVT share of the design's cells | 2.7% | 7.9% |
| Register skew at SS, largest clock slew at TT | 27.7 ps, 22.2 ps | 27.2 ps, 21.0 ps |
| Port register skew at SS, `clk` and `hclk` | 10.4 and 3.1 ps | 12.6 and 3.9 ps |
| Wire length | 300,213 um | 299,075 um |
| Timed and excepted endpoints | 54,944 and 706 | 54,903 and 706 |
| Utilization from the netlist | 52.65% | 52.67% |
| Stall reach | one ready register: 359 register data pins, 539 gate enables, 7,834 registers frozen, +71.2 ps | 18 copies in 9 regions: 152, 313, 7,843, +177.0 ps (+79.0 ps at 769 ps) |
| Port slack at SS, `wr_ready` in and write outputs, setup | +46.5, +102.2 ps | +136.0, +188.2 ps (+38.0, +90.2 ps at 769 ps) |
| Branch coverage | 97.34% | 98.67% |
| Static drop at SS, VDD and VSS | 0.91%, 0.83% | 0.90%, 0.82% (1.00%, 0.91% at 769 ps) |

### Rebuilding release 1.4

Release 1.4 rebuilds from its commit, 8c09012, in a clean checkout of its own beside this one:

```
git worktree add ../terceira-1.4 8c09012
cd ../terceira-1.4
make signoff
```

A clean checkout of 8c09012 was built so on this machine during the work on release 1.5 (81
minutes, beside other runs). Every own check passed, and the whole sign-off failed only its
`lock` check (28 checks passed), since that commit does not hold the locked limits of the 1.3 GHz
grade. It gave the figures of the release 1.4 run: 39.637 mW, setup +30.5 ps at SS and hold
+8.7 ps at FF, 38,912 synthesized cells, and 32.433 mW at the sensor's pace. Releases 1.3 and 1.2
rebuild from their own commits as Release 1.4 below says.

## Release 1.4

Release 1.4 is commit 8c09012. It is a new build on all layers that lowers the block's power at
release 1.3's function, frequency, outline and pins, so that it drops into the SoC in place of
release 1.3. Change 1 (STATUS bit 2) is now part of the main RTL, model and testbench, and the
testbench and vectors are those locked at release 1.3. The power work changed the RTL, the clock
tree and the last layout stage (record [Power recovery](runs/power.rst)):

- the parameter SRAM's clock, which ran free, sits behind a clock gate that opens for each read
  and write;
- each datapath unit's pipeline stages (activation register, M1 to M3, P1, R1 to R5) sit behind
  one clock gate, open while the core reset is asserted and while a valid beat enters or sits in
  the unit and the stall is low, so the gates close when no pass runs and the pipeline is empty;
- the attention unit's stage registers load only beside a valid operation, and its pool and
  layer-1 sums and the output port's stored-word flags have gates of their own;
- the clock tree's leaves take 24 sinks on buffers from BUFx4f up, in place of 12 sinks on BUFx12
  and up;
- a stage on the routed database swaps SLVT cells with at least 40 ps of setup slack to their LVT
  twins (`make vt`).

Every new gate takes `scan_en` as its test enable, and no register was added for power. Power at
the sensor's pace is measured by sign-off's own `power` check in a measurement configuration,
`signoff/terceira_enc_paced.toml`, on the block's layout. Its bench is the paced bench
(`bench/paced/tb_paced.sv`): 128 beams, one pixel offered every 110 cycles, `wr_ready` high, one
revolution of 16 steps with its seam outputs, every word checked against the model, and two idle
runs, enabled without a stream and disabled. The block's own configuration is the one that is
signed off.

Signed off:

- `make signoff` on a clean checkout of 8c09012 with an empty build folder (55 minutes) built
  the block from the RTL, ran every own check, wrote and checked the hand-off views, held the
  abstract to release 1.3's, and ended the whole sign-off with SIGNOFF PASS (29 checks passed;
  frozen, antenna, rebuilt, levels and faults not applicable). It then measured the power at the sensor's pace (`make paced-power`).
- On the same build the whole sign-off ended with SIGNOFF PASS with `--record` and with
  `--release` (record [Whole sign-off](runs/signoff.rst), release 1.4 run).

### Targets of this release

| Target | Result | Check |
|---|---|---|
| Power on the workload at SS at most 40.9 mW, 10% below release 1.3's 45.45 mW | 39.64 mW, 12.8% below | sign-off `power`, goal `power_mw` |
| Power at the sensor's pace at least 10% below release 1.3's 39.62 mW on the same run (at most 35.65 mW) | 32.43 mW, 18.1% below; enabled without a stream and disabled 17.85 mW against 25.54 | `make paced-power` (sign-off `power` and the goal of `signoff/terceira_enc_paced.toml`) |
| Function bit-exact with the model at three, four and five lanes; the locked testbench on the RTL, the synthesized and the routed netlist | 12 runs pass on the RTL and, from four start states each, on both netlists; the workload and saturation runs pass at three and four lanes; the paced run checks all 16,384 words of its revolution | sign-off `bench`, `gatesim`; `make lanes`, `make paced-power` |
| Throughput on the workload at most 68.6 cycles a pixel | 67.3, as in release 1.3 | sign-off `bench` |
| Every target of release 1.3 | met; the table in Targets and results gives each figure of the release run | |
| Outline, keep-out, monitor route, supply pins and every pin at its release 1.3 place; the abstract equal to release 1.3's block by block | 233 ports at their fixed places; 235 pins and 51 obstruction shapes equal to release 1.3's abstract | `make final-check`, `make abstract-compare` |
| Utilization from the netlist 53% plus or minus one point; at most about 400 um2 more synthesized cell area, registers added for power counted | 52.65%; 6,274.8 um2 against 6,198.0 (+76.8 um2), no register added | `make final-check`, sign-off `size` |
| 660 spare cells, every row point within 20 um of one | 660 in 33 clusters, every row point within 18.84 um | `make spare-report` |
| Coverage and mutants at the bars on the locked testbench alone, before the power work and after each RTL change | passed on the RTL with change 1 folded in and after each of the three RTL changes, with the same three survivors of the draw each time and no new one; 99.51% lines, 97.34% branches, 29 of 30 and 18 of 20 mutants caught in the release run | sign-off `coverage`, `mutants` (also with `--release`) |
| Change 1's open test points: a set in the same cycle as a clearing write wins; the flag's surviving mutations | a directed bench of the core registers sweeps a clip over the clear's cycle; 178 of 178 mutations of the flag's lines caught | `make core-regs-test` (CI), `make flag-mutants` |
| Hand-off views of release 1.4, views check and monitor trial | written and checked | `make handoff` |

### Figures that moved from release 1.3

Release 1.3's figures are those of its release run (commit 80e19e8), and release 1.4's those of
its release run (commit 8c09012). Paths and power through the SRAMs rest on their typical-only
views, so those figures are estimates.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Power on the workload at SS | 45.45 mW | 39.64 mW |
| Power at the sensor's pace at SS (paced run) | 39.62 mW | 32.43 mW |
| Power enabled without a stream, and disabled | 25.54 mW | 17.85 mW |
| Clock, sequential, combinational and macro power on the workload | 6.57, 6.40, 3.49 and 28.99 mW | 3.98, 5.43, 3.30 and 26.93 mW |
| Leakage at SS on the workload | 2.03 mW | 1.78 mW |
| Setup at SS, TT and FF in `func` | +29.2, +158.8, +219.7 ps | +30.5, +162.4, +222.3 ps |
| Hold at SS, TT and FF | +26.8, +14.1, +8.2 ps | +25.6, +15.4, +8.7 ps |
| Synthesized cells, cell area | 38,302, 6,198.0 um2 | 38,912, 6,274.8 um2 |
| Clock gates in the routed netlist | 614 | 660 |
| Clock tree buffers and inverters, both clocks | 1,610 | 975 |
| Register skew at SS, largest clock slew at TT | 25.7 ps, 20.1 ps | 27.7 ps, 22.2 ps |
| Port register skew at SS, `clk` and `hclk` | 11.1 and 9.9 ps | 10.4 and 3.1 ps |
| SLVT share of the design's cells | 9.4% | 2.7% |
| Hold buffers | 795 | 596 |
| Placed cells, the 660 spares among them | 43,899 | 43,841 |
| Wire length, vias | 297,954 um, 426,729 | 300,213 um, 431,699 |
| Timed and excepted endpoints | 54,808 and 710 | 54,944 and 706 |
| Utilization from the netlist | 52.4% | 52.65% |
| Stall reach | 358 register data pins, 532 gate enables, 7,833 registers frozen, +182.9 ps | 359, 539, 7,834, +71.2 ps |
| Port slack at SS, stream and write outputs, setup | +125.9, +110.2 ps | +102.4, +102.2 ps |
| DRC markers in rules that stock blocks break, not judged | 51,135 | 50,179 |

### Rebuilding releases 1.3 and 1.2

Release 1.3 rebuilds from its commit, 80e19e8, in a clean checkout of its own beside this one:

```
git worktree add ../terceira-1.3 80e19e8
cd ../terceira-1.3
make signoff
```

Its `make signoff` builds release 1.2 from the RTL with its own checks and whole sign-off, and
then change 1 on that routed database with the change's checks and whole sign-off. `make
signoff-base` there builds release 1.2 alone; release 1.2 also rebuilds from its own commit,
b3f9546, as release 1.1 and 1.0 do (Rebuilding releases 1.0 and 1.1). A clean checkout of 80e19e8
was built so on this machine during the work on release 1.4 (about 80 minutes). Every own check
of both layouts passed, and each whole sign-off failed only its `lock` check (28 checks passed for
release 1.2, 29 for the change), since the testbench and vectors now locked are release 1.3's
patched ones, while that commit's `tb/` and `tests/cases/` are release 1.2's. The rebuild gave the
figures of the release runs: 45.44 and 45.45 mW, setup +29.2 ps at SS and hold +8.2 ps at FF on
both, 38,581 and 38,302 synthesized cells, and its abstract equals release 1.3's.

## Release 1.3

Release 1.3 is commit 80e19e8. It adds STATUS bit 2, a sticky flag that is set when
requantization clips a result at 127 (Terceira-ENC specification, Saturation flag; Terceira-ENC
interface, Registers), as a metal-only change on the base layers of release 1.2. At commit
80e19e8, release 1.2's RTL, scripts and routed database stay as they are, and its `make` builds
both (Rebuilding releases 1.3 and 1.2). Release 1.4 took the change into the main sources, and
the change's patches, stages and configuration are kept at that commit:

- the RTL, model and testbench changes are patches in `eco/`, which `make eco-src` applies to a
  copy of the sources in `build/eco1/src`;
- the layout change is a run of scripted stages on release 1.2's routed database. Nets of release
  1.2's netlist that carry the flag logic's terms are tapped, each proved equal to its term, and
  13 spare cells of two clusters are wired to them. The 37 nets whose connections change are
  routed on M2 to M5 with every other net held, so that no cell moves and M6 to M9 and the vias
  above M5 stay as they were (record [Change 1](runs/eco1.rst), picture
  [eco1.png](runs/eco1.png), record [Change 1 taps and equivalence](runs/change1_equivalence.rst));
- the change has its own sign-off configuration, `signoff/terceira_enc_eco1.toml`, with the
  block's locked limits, a `[frozen]` table that starts at release 1.2's routed DEF, and goals of
  no cell added, removed, moved or resized and no net rerouted beyond the 37 whose connections
  change.

Signed off:

- `make signoff` on a clean checkout of 80e19e8 with an empty build folder (80 minutes) built
  release 1.2 and ended its whole sign-off with SIGNOFF PASS (29 checks passed), then built the
  change and ended the change's whole sign-off with SIGNOFF PASS (30 checks passed; antenna,
  rebuilt, levels and faults not applicable). The lock check passed in both configurations, with
  the testbench and vectors locked as released. On the same build the change's whole sign-off
  ended with SIGNOFF PASS again with `--record` (29 passed, record not applicable since it wrote
  `runs/signoff.csv`) and with `--release` (30 passed, release flag set, nothing open; record
  [Whole sign-off](runs/signoff.rst), release 1.3 run).
- Every own check passed on both layouts in the same `make signoff`. On the changed layout: the
  tap proofs, the patched model's self-test, the workload and saturation runs at three and four
  lanes, scan shift through the changed chain, four-state reset of the patched RTL, SLVT share,
  stall reach, port slack, monitor supply drop, floorplan and scan targets, the spare cell
  report, hold classes, clock arrival, the views check and the monitor trial, each spare check
  failing on lists that leave out a used spare, and the abstract held to release 1.2's.

### Targets of this release

| Target | Result | Check |
|---|---|---|
| STATUS bit 2 as the specification gives it | 12 testbench runs pass on the patched RTL, the synthesized and the routed netlist; the AHB run goes on to the saturation run, which also passes at three and four lanes; 29 of 30 and 18 of 20 mutants caught, 99.50% lines and 98.84% branches | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make eco-lanes`, `make eco-model-test` |
| Metal only: no cell added, removed, moved or resized, fill unchanged | 0, 0, 0, 0; base layers and placement unchanged | sign-off `frozen`, `goals` |
| Nets rerouted at most those whose connections change | 37 of 37 (listed in the Change 1 record) | goal `nets_rerouted` |
| M6 to M9 and the vias above M5 held; clock tree, ports, pins, pin order and outline kept | no change on V5 to M9; one clock pin added to the tree, the flag's, as the listed exception | sign-off `frozen` |
| The flag's flop on a live `clk` leaf, between two consecutive flops of that leaf on a `clk` chain | `clknet_leaf_73_clk`, 0.9 ps from the mean arrival of the 87 registers it reads and feeds; chain 3, now 1,417 flops | Change 1 record, `make check-scan-shift` |
| Both new scan links timed in shift at FF before routing | hold +30.3 and +38.3 ps at placement, +32.4 and +37.4 ps routed | `make eco-place-timing`, `make eco-timing` |
| Timing met with spare cells only | the set path at SS +32.4 ps at placement, +42.1 ps routed; the block's setup at SS +29.2 ps and hold at FF +8.2 ps as in release 1.2 | `make eco-timing`, sign-off `slack` |
| `equiv` against the patched RTL synthesized again, `rtl` against the patched RTL | both passed; the routed netlist also proved equal to the patched RTL, and each of 19 taps to its term | sign-off `equiv`, `rtl`; `make eco-final-eq`, `make eco-taps` |
| Used spares listed and read by every own check | 13 spares listed; every check passes with the list, and each spare check fails on two lists that leave out a used spare | `make eco-checks`, `make eco-spare-faults` |
| Spare report after the change | 13 used and 647 left; every row point within 18.84 um of a cluster that keeps spares; each kind's reach from the cells left, at most 30.1 um (AOI22x1) around cluster 22 | [runs/eco1_spare_cells.rst](runs/eco1_spare_cells.rst) |
| Hand-off views of release 1.3, abstract unchanged | GDS, LEF, Liberty of both modes at SS and FF, netlist, SPEF, SDC and pin order written and checked; 235 pins and 51 obstruction shapes equal to release 1.2's | `make eco-handoff`, `make eco-abstract` |

### Figures that moved from release 1.2

Release 1.2's figures are those of its release run (commit b3f9546), and release 1.3's those of
its release run (commit 80e19e8). Figures not listed did not move, among them every setup and
hold slack of sign-off, the port skew at SS, the drop, the hold buffers and the placed cells.
Paths and power through the SRAMs rest on their typical-only views, so those figures are
estimates.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Registers, flops on the chains | 10,231 | 10,232 (the flag's spare flop on chain 3) |
| Spare cells used, left | 0, 660 | 13, 647 |
| Synthesized cells (the patched RTL built like release 1.2) | 38,581 | 38,302 |
| Register skew at SS, largest clock slew | 25.7 ps, 18.0 ps | 25.7 ps, 20.1 ps (at the flag's clock pin) |
| Wire length, vias | 297,151 um, 426,232 | 297,954 um, 426,729 |
| Wire on M6 and M7 | 48,715 and 19,320 um | 48,715 and 19,320 um |
| Power on the workload at SS | 45.44 mW | 45.45 mW |
| Port slack at SS, stream and write outputs, setup | +126.5, +110.9 ps | +125.9, +110.2 ps |
| Stall reach | 357 register data pins, 7,832 registers frozen | 358, 7,833 (the flag's flop) |
| DRC markers in rules that stock blocks break, not judged | 51,127 | 51,135 |
| Timed endpoints | 54,803 | 54,808 |

## Release 1.2

Release 1.2 is commit b3f9546. It keeps release 1.1's RTL function, outline, keep-out, monitor
route and targets, and changes the base layers once more:

- 660 spare cells for metal-only changes, in 33 clusters of 20 fixed in the rows ahead of
  placement, so that every point of the rows outside the macros, the keep-out and the monitor
  route lies within 20 um of a cluster (18.84 um at most, Euclidean; picture
  [spares.png](runs/spares.png); records [Spare cells](runs/spare_cells_record.rst) and
  [Spare cell report](runs/spare_cells.rst));
- the macro clocks on a trunk of fixed buffers planned from the macros and the clock port, in
  place of a branch at whichever buffer the tree builder put two levels below the port, which
  takes hold buffers from 1,606 to 795 and the register skew from 48.2 to 25.7 ps (record
  [Clock tree](runs/clock_tree.rst), Macro clock trunk);
- every signal pin held at its place in release 1.1, since the spare cells moved the placement
  that the pins follow (record [Pin freeze](runs/pin_freeze.rst));
- hold repaired on the routed database also with the ports driven ideally, as the hand-off models
  are timed, so that every input of the four models holds with an ideal driver, which the views
  check now checks (record [Views check](runs/views_check.rst)).

The testbench and the test vectors are locked as released, and sign-off's lock check holds them.
Later commits change only records, documentation and the run's pictures, and join the scripts of
the port slack and clock arrival reports and of the two pictures, which give the same results.

Signed off:

- `make signoff` on a clean checkout of b3f9546 with an empty build folder (40 minutes) ended its
  whole sign-off with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults
  not applicable). The lock check passed with the testbench locked, and the die area goal
  (25,719 um2) is among the goals that passed. On the same build the whole sign-off ended with
  SIGNOFF PASS again with `--record` (28 passed, record not applicable since it wrote
  `runs/signoff.csv`) and with `--release` (29 passed, release flag set, nothing open; record
  [Whole sign-off](runs/signoff.rst), release 1.2 run).
- The project's own checks passed in the same `make signoff`: output FIFO bound, placed-design
  audit, floorplan and scan targets on the placed and the routed design, four-state reset check,
  scan shift through all eight chains, SLVT share, stall reach, port slack, monitor supply drop,
  the spare cell report, hold classes, clock arrival, the views check and the monitor trial.

### Targets of this release

| Target | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Spare cells, every row point within 20 um of a cluster | none | none | 660 in 33 clusters, 18.84 um at most |
| Hold buffers (`make hold-classes`): scan inputs, SRAM inputs, scan and test ports, other | 1,095: 211, 25, 0, 859 | 1,606: 232, 200, 3, 1,171 | 795: 96, 177, 0, 522 |
| Clock skew at SS (sign-off `clock_skew_ns`) | 35.9 ps | 48.2 ps | 25.7 ps |
| Placed cells without the spares, at most 43,742 | 43,742 | 43,983 | 43,239 |
| Setup slack at SS, at least +21.8 ps | +21.8 ps | +23.0 ps | +29.2 ps |
| Worst input hold with an ideal driver in the four models | not checked | -0.34 ps (`hresetn`, shift FF) | +8.9 ps (`hresetn`, shift FF) |

The macro clock pins arrive at FF between 82.5 and 123.9 ps, against 83.2 to 128.8 ps in release
1.0 and 97.5 to 139.5 ps in release 1.1, all before the earliest register (130.4 ps). A layout of
the same netlist placed at another density moved them by at most 1.5 ps, and the spare cells with
the held pins by at most 1.6 ps (record Clock tree, Macro clock trunk, with the pin by pin table).

### Figures that moved from release 1.1

Release 1.1's figures are those of its release run (commit d243465), and release 1.2's those of
its release run (commit b3f9546); both were built by `make signoff` from a clean checkout.
Figures not listed did not move.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup, func, SS / TT / FF (ps) | +23.0 / +165.1 / +220.0 | +29.2 / +158.9 / +219.6 |
| Hold, func and shift, SS / TT / FF (ps) | +22.2 / +13.3 / +7.5 | +26.8 / +14.1 / +8.2 |
| Setup, shift, SS / TT / FF (ps) | +672.8 / +736.2 / +773.0 | +665.9 / +733.2 / +769.4 |
| Output hold, func and shift, SS / TT / FF (ps) | +84.9 / +56.0 / +39.5 | +84.6 / +54.8 / +38.5 |
| Clock skew at SS, mean register latency at SS (ps) | 48.2, 267.2 | 25.7, 251.1 |
| Skew at the port registers, `clk` / `hclk` at SS in func (ps) | 21.6 / 3.8 | 11.2 / 9.9 |
| Macro clock pins at FF (ps, `make clock-arrival`) | 97.5 to 139.5 | 82.5 to 123.9 |
| Port slack, stream inputs, setup SS / hold FF (ps) | +177.8 / +26.9 | +173.1 / +27.2 |
| Port slack, `s_axis_tready`, setup SS / hold FF (ps) | +201.7 / +92.3 | +126.5 / +117.4 |
| Port slack, write port input, setup / hold (ps) | +59.2 / +29.6 | +42.3 / +33.9 |
| Port slack, write port outputs, setup / hold (ps) | +81.0 / +41.2 | +110.9 / +43.9 |
| Port slack, AHB inputs, setup / hold (ps) | +831.3 / +13.7 | +824.8 / +20.2 |
| Port slack, AHB outputs, setup / hold (ps) | +1,164.1 / +46.0 | +1,177.0 / +40.8 |
| Port slack, `scan_in` / `scan_out` in func, setup (ps) | +205.7 / +348.1 | +252.6 / +333.2 |
| Port slack, `scan_in` / `scan_out` in func, hold (ps) | +8.8 / +39.7 | +22.4 / +39.2 |
| Stall reach, worst slack (ps) | +147.7 | +182.9 |
| Placed cells | 43,983 | 43,899 (43,239 and 660 spares) |
| Hold buffers: scan inputs, SRAM inputs, scan and test ports, other | 232, 200, 3, 1,171 (1,606) | 96, 177, 0, 522 (795) |
| Clock gates in the routed netlist | 614 | 614 and 33 spares |
| Cell area (um2), routed utilization | 7,678.8, 58.6% | 7,703.8 (88.0 of it spares), 58.7% |
| Wire length (um), vias | 298,163, 430,552 | 297,151, 426,232 |
| SLVT share | 8.5% (3,723 cells) | 9.4% of the design's cells (4,085), 9.3% with the spares |
| Power on the workload at SS (mW) | 45.74 | 45.44 |
| Static drop, VDD / VSS | 0.91% / 0.83% | 0.90% / 0.83% |
| Drop at the monitor pins with 1 mW, VDD / VSS | 0.41% / 0.37% | 0.44% / 0.41% |
| Views check, largest difference from the router's flat timing (ps) | 0.65 (SS), 0.25 (FF) | 0.65 (SS), 0.27 (FF) |
| Worst input hold with an ideal driver, four models (ps) | -0.34 (`hresetn`, shift FF) | +8.9 (`hresetn`, shift FF) |
| DRC markers in rules that stock blocks break, not judged | 51,300 in 13 rules | 51,127 in 15 rules |

### Power by kind

Sign-off's `power` check of the release 1.2 run gives, on the workload run at SS in mode `func`
(estimate, since the SRAMs' power is their stated figure):

| Kind | Power (mW) | Share |
|---|---|---|
| Macros | 28.99 | 63.8% |
| Clock | 6.57 | 14.4% |
| Sequential | 6.40 | 14.1% |
| Combinational | 3.49 | 7.7% |
| Total | 45.44 | 100% |
| Leakage, within the four kinds above | 2.03 | 4.5% |

### Spare cells in the counted figures

Sign-off and the project's checks count the spares among the cells. Their share of each such
figure in the release 1.2 run:

| Figure | Release 1.2 | Spares |
|---|---|---|
| Placed cells (sign-off `placed_cells`, `make final-check`) | 43,899 | 660 (1.5%) |
| Cell area (sign-off `cell_area_um2`) | 7,703.8 um2 | 88.0 um2 (1.1%) |
| Routed utilization (sign-off `utilisation_pct`) | 58.7% | 0.35 points |
| Flops (`make check-scan-shift`, `make final-check`) | 10,231 on the chains, and 33 spare flops | 33 |
| Clock gates (`make final-check`) | 647 | 33 |
| SLVT share (`make check-slvt-share`) | 9.3% of all cells, 9.4% of the design's | none is SLVT |

Sign-off's register count (10,231) and its timed endpoints (54,803) hold no spare, and no hold
buffer lies on a spare's path (`make hold-classes`). On the layout of the spare cell record the
spares drew 0.005 mW of leakage at SS, and the hand-off abstract was the same with and without
them, the Liberty models differing only in area.

## Rebuilding releases 1.0 and 1.1

Each release rebuilds from its commit with `make signoff`, in a clean checkout of its own beside
this one, with an empty build folder:

```
git worktree add ../terceira-1.1 d243465    # release 1.1
git worktree add ../terceira-1.0 78c1d69    # release 1.0
cd ../terceira-1.1
make signoff
```

Both builds still work with the installed tools. During the work on release 1.2, clean checkouts
of both commits were built on this machine with the steps of their `make signoff` (synthesis,
equivalence, layout, views and views check, hold classes and every project check, all of which
passed), and the whole sign-off was then run on each build (record [Whole sign-off](runs/signoff.rst),
rebuilds of releases 1.0 and 1.1):

| Figure | Release 1.0 rebuilt | Release 1.1 rebuilt |
|---|---|---|
| Whole sign-off | 28 checks passed; `lock` failed, since the testbench now locked is release 1.1's | SIGNOFF PASS, 29 checks passed |
| Setup at SS, hold at FF (ps) | +21.8, +8.5 | +23.0, +7.5 |
| Cell area (um2), wire length (um), power (mW) | 7,650.4, 290,389, 45.62 | 7,678.8, 298,163, 45.74 |
| Placed cells | 43,742 | 43,983 |
| Hold buffers (`make hold-classes`) | 1,095 | 1,606 |
| `record` against the release's own `runs/signoff.csv` | passed | passed |

Each rebuild gave the figures of its release run. Release 1.0's testbench lacks the run
`reset_release` that release 1.1 added, so it differs from the locked copy, and only that check
failed.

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

Its views have the func models under their own names beside the shift models, and no spare cells
(Rebuilding releases 1.0 and 1.1).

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

Release 1.0 is commit 78c1d69 (Rebuilding releases 1.0 and 1.1). A rebuild before the testbench
was locked ended its whole sign-off with SIGNOFF PASS and the figures of its release run (record
[Whole sign-off](runs/signoff.rst), release 1.0 rebuild). Release 1.0's views have the func models
under the names `terceira_enc_slow.lib` and `terceira_enc_fast.lib` and an abstract that is closed
above the keep-out.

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

The design is signed off at release 1.6, in both outlines at both grades. Known weaknesses:

- Three mutants of sign-off's draw survive on release 1.5's RTL, as on release 1.2's, and one of
  the review draw with seed 2; all four are listed in `signoff/pending`, since sign-off's mutants
  check keeps counting them. Survivors 98, 100 and 97 of the review draw are settled by proofs
  (`make survivor-proofs`, about 18 minutes, outside CI), 98 and 100 under the beam and step
  counts that the AHB slave accepts (8 to 128 beams, 16 to 4,096 steps), which no proof carries
  from the bus to the registers. Survivor 12 drops the A0 register from the pipeline-empty
  condition and is not equivalent: at one of 55 abort pauses it sent the next revolution's words
  12 cycles earlier (`make survivor-sweep`), which the interface leaves open, so no test from the
  specification catches it and no proof settles it (record [Mutant survivors](runs/mutants.rst)).
  No survivor has a directed test.
- Sign-off's mutant runs read the RTL with assertions ignored, so the output port's own FIFO
  bound assertion checks every testbench run but no mutant run. This stands as a `tool:` row in
  `signoff/pending`, and `make fifo-bound` stands in for it, on the RTL and on a copy that must
  overflow. Sign-off's help still says so at 1.6d, and its mutants check run again on the
  release RTL with 1.6d wrote a mutated design that holds no assertion.
- The partial-sum regfiles' clock edges are the largest item left (about 9 mW on the workload).
  Accumulating the taps along the beam axis in registers would halve their accesses, but its held
  weights need about 370 um2, which the floorplan check's band does not leave, so it was not built
  (record Power recovery).
- Synthesis built like release 1.2 keeps 144 of 207 operators as release 1.2 built them on the
  release RTL, and which effort stands moved between the power steps. Sign-off's `equiv` and `make
  eq` pass on the release netlist.
- Each power step of release 1.4 was measured after the tree at placement with its own netlist's
  activity, so a step's saving also holds what synthesis moved. The paced bench runs one
  revolution of 16 steps at five lanes with random pixel data and `wr_ready` high, offers a pixel
  at the sensor's pace (every 110 cycles at 867 ps and every 124 at 769 ps), and holds every
  stretch of `s_axis_tready` low to the bound of its cause.
- `make tready-bounds` asserts each cause's bound in one configuration (d = 1, B = 128, 16 steps,
  five lanes), and its controls go one cycle under the closest stretch that a run meets, not under
  the bound: the bank, stall and abort bounds hold with 4 to 10 cycles of margin, the slot bound
  with 399, so a regression within the margin passes. The stall run's seed was the tightest of 24
  tried, the abort is driven by an early start only, the measured step is one cycle shorter than
  the formula's, the seam-store wait cannot occur and is shown as the take alone, and register
  writes and dropped pixels have no run of their own (Terceira-ENC interface, Stream input).
- The four-state reset bench is locked with its clock period as a local parameter, so `make
  check-reset-x` simulates a copy of it in the build folder with that one line set from
  `CORE_PERIOD_PS`.
- The write port's ready input reaches the FIFO's level, read pointer and occupied flag through
  three to five gates in the netlist, not the one multiplexer of the RTL, since synthesis
  restructures the select, and the input's setup slack at 769 ps (+38.0 ps) is no better than
  the baseline's (+42.9 ps). The budget is met at both grades (`make check-ports`).
- The routed repair and the Vt swap read one end of the attention's layer-2 sums at -1.6 ps of
  hold at FF in mode `func`, where sign-off reads +15.4 ps, because the router times a gate's
  inputs that carry one signal as switching together. Timing each input alone there would move
  the block's layout, so only the stage timing reports do so (record [Hold at FF in the layout
  flow](runs/flow_hold.rst)), and the repair still pads that end. The placement, tree and global
  route repairs were not measured for the same effect.
- The square's bank multiplexer path runs 202.1 um pin to pin at placement, and the block's
  181.1 um, both above the specification's estimate of 155 um, though the path keeps +151.2 and
  +140.7 ps of slack at 769 ps. Why the square needed 271 hold buffers against the block's 418,
  and why its stream inputs keep 32 ps less setup slack, was not traced.
- The monitor interface check compares the abstracts only, over the keep-out and across the route;
  the layout under them is held by the monitor trial and the monitor supply check. The square's
  regfiles stand at the block's place against the keep-out plus 10.8 um, a rule found when the
  nearest place failed sign-off's routing and drc, and the Vt swap's final judgement allows setup
  0.05 ps under its value before the swap, as it allows hold (record [Square
  outline](runs/square_outline.rst)).
- The reset release run releases each reset at least 10 ps from any clock edge, so the extra
  synchronizer cycle of a release close to an edge is judged as either outcome, as the interface
  allows, but not simulated as metastability. Sign-off allows twelve testbench runs, so
  `reset_release` took the place of `reset_both`, whose random-start resets it runs first.
- The saturation run cannot tell a set that wins over a clear in the same cycle from a clear that
  wins, since reads come through the handshake. The directed bench of the core registers
  (`make core-regs-test`, in CI) checks it at the module, and its top-level bench makes a clip by
  forcing requantization's R4 registers (record [Saturation flag tests](runs/flag_test.rst)).
- The spare cells' reach is a Euclidean 20 um from a cluster's centre to points along the middle
  of each row. Checks tell the spares apart by their name prefix `spare_` alone (record
  [Spare cells](runs/spare_cells_record.rst)).
- The ideal-driver scenes of the repair stage time the nets that the layout repair just changed
  with their wires from before it. Every scene is timed again from a fresh extraction after
  routing, and the views check and sign-off time the final layout.
- The scan shift simulation takes about ten minutes, so it runs in `make signoff` and not in CI,
  and the paced power checks take about a quarter of an hour a grade, so they run in `make
  signoff` only. CI places the square but does not route it.
- The reset X check, the scan shift simulation, the SLVT check, the stall reach check, the port
  slack check, the monitor supply check, the monitor trial, the abstract comparison, the monitor
  interface check, the pin order check and the spare cell report are the project's own checks for targets that sign-off does not measure; the
  floorplan check and the placed-design audit hold the floorplan and scan targets in CI.
- `make spare-use-faults` takes 14 minutes and runs outside CI and `make signoff`.
- CI proves the synthesized netlist and both placed netlists equal to the RTL, the placed ones
  with `scan_en` and `test_mode` at 0, so the scan side of the chains is held by the scan check
  at placement and the scan shift simulation, not by a proof (record [Placed netlist
  equivalence](runs/placed_equivalence.rst)). The routed netlists are proved by sign-off's
  `equiv` in `make signoff` only.

RTL freeze: commit 08a8e8e, five lanes, outline 226.8 by 113.4 um (die 25,719 um2, core 224.64 by
111.24 um). Later RTL changes: commit 80c126b cut the output FIFO to the three entries that the
stall rule needs (records RTL freeze and Output FIFO depth), release 1.4 took change 1 into the RTL
and added the power gates (record Power recovery).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module a file; `terceira_enc.v` is the top |
| `tb/` | The top-level testbench, the macro simulation models and the four-state reset bench, as locked at release 1.3 |
| `bench/` | The paced bench for power at the sensor's pace and idle (`bench/paced/`) and its make rules |
| `model/` | The Python reference model and the generators of the test vectors and the paced vectors |
| `tests/` | Generated vectors (`tests/cases/`, and `tests/paced/` for the paced bench), the model self-test, the macro model, lane and FIFO bound scripts, the saturation flag's directed benches and mutants (`tests/core_regs/`), release 1.4's abstract (`tests/abstract/`), the faulty layouts for the spare cell checks, a copy of the routed layout with spares wired in and its faulty lists of used spares (`make spare-use-faults`, record [Spares used by a change](runs/spare_use.rst)), the formal checks of the mutant survivors (`tests/formal/`) and their abort sweep (`tests/survivors/`), the `s_axis_tready` bound runs (`tests/run_tready_bounds.sh`) and the monitor interface test (`tests/monitor_interface/`) |
| `constraints/` | The SDC for modes `func` and `shift` and the layout flow, at either grade's core period (`CORE_PERIOD_PS`) |
| `flow/` | Floorplan, monitor route, power grid, scan, spare cell, clock tree, repair, Vt swap, power and check scripts, the monitor trial with its stand-in LEF, the flow settings, the outline settings (`outline_wide.mk`, `outline_square.mk`, selected by `OUTLINE`) and each outline's fixed pins |
| `scripts/` | The project's own checks and reports of the layout: floorplan, scan shift, SLVT share, stall reach, port slack, hold classes, clock arrival, spare cells, views check, abstract comparison, monitor interface, pin order, power by unit and kind, the configuration check, and the generators of the fixed pins and of the square's pins; those that tell spares apart take a change's list of used spares (`SPARES_USED`) |
| `signoff/` | The sign-off configurations of the block and of the square at 1.1534 GHz and at 1.3 GHz, the measurement configurations at the sensor's pace at both grades, the locked limits (those of change 1, the 1.3 GHz grade and the square among them) and the pending list |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the review table |
| `runs/` | The run table, run records, report excerpts and layout pictures |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Tests

The test command is `bash .ci/run`. It runs the model self-test, checks that the committed vectors
and paced vectors equal their generators' output, tests the macro models, runs sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks (`signoff run signoff/terceira_enc.toml --only
lock,design,bench,coverage,mutants`) and the bench at 769 ps in the 1.3 GHz configuration, the
workload run at three and four lanes, the saturation flag's directed benches (`make
core-regs-test`), the checks that the paced configurations, the 1.3 GHz configuration and the
square's configurations hold the block's at their grade (`make paced-config`, `make
grade-config`), the monitor interface check on copies of the block's abstract (`make
monitor-interface-test`), that the square's pin file equals its generator's output (`make
pins-square`), the paced bench's runs on the RTL at both grades (`make paced-bench`), the bounds
on `s_axis_tready` low with their controls at 769 ps (`make tready-bounds`), synthesis, the
equivalence check of the synthesized netlist, and the flow through placement at 769 ps for the
block and for the square. Each placed design gets the constraint, macro and supply audit at both
grades, the floorplan and scan check, the equivalence check of its placed netlist with `scan_en`
and `test_mode` held at 0 (`make eq-place`) and sign-off's early checks in both of its
configurations. For the block, CI also runs that check on a copy of the placed netlist with one
flop on its scan input, where it must find a difference (`make eq-place-fault`). CI runs 28
steps.

`make signoff` rebuilds every result from a clean checkout: synthesis and its equivalence check
once, then both outlines side by side to GDS at 769 ps (`OUTLINE=wide` with 8 threads and
`OUTLINE=square` with 6), each including the repair stage on the routed database (`make eco`)
and the swap of SLVT cells with slack to LVT behind it (`make vt`). For each outline it writes
and checks the hand-off views at both grades, holds the block's abstract to release 1.4's and
each outline's monitor interface to the block's, counts the hold buffers by class and runs the
project's own checks (placed-design audit at both grades, floorplan and scan targets, the
equivalence of the placed netlist, and at both
grades reset X, stall reach, port slack and the supply drop at the monitor pins, then scan shift,
SLVT share and the spare cell report). Beside the layouts it runs the output FIFO bound, lanes,
the saturation flag's directed benches and the `s_axis_tready` bounds at both periods. Then come
the four whole sign-offs, one at a time, and the power at the sensor's pace and idle at both
grades on both outlines (`make paced-power`). It fails when any of them fails. `make handoff`
alone writes one outline's views for SoC integration into `build/handoff/` or
`build/square/handoff/` (GDS, abstract LEF, Liberty models of modes `func` and `shift` at the slow
and the fast corner, the routed netlist, SPEF, the SDC of both modes for each grade and the pin
order), checks them as an integrator uses them, and routes a stand-in monitor out of the keep-out
at a top, as [Terceira-ENC integration](doc/integration.rst) describes. `make survivor-proofs`
(about 16 minutes) and `make survivor-sweep` run the proofs and the abort sweep of the mutant
survivors.

## Tools

The project needs these installed tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts
with the ASAP7 platform, the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout, Python 3
(3.11 or later) and `jq`, and `git` with the project's history, since synthesis builds release
1.2's RTL from its commit. `.ci/run` installs `jq` if it is missing.

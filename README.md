# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/rt-01.png" alt="Routed layout of ppmd: the eight SRAM macros in one row along the north edge, M4 wiring and the M9 supply straps over the cells" width="600">

Routed run rt-01: the macro row along the north edge (pulse store left, symbol buffer right), the M4 wiring dense in the west zone and under the macros, and the M9 supply straps.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from run rt-01 (RTL of commit 3190025, flow of commit ae2de7f; later commits change no flow command), the first routed database, unless a row says otherwise. Timing is at SS (0.63 V, 100 °C) in the functional mode with the 5% derates and the setup uncertainties. Setup and hold come from the sign-off command's own run on the routed database (OpenRCX parasitics, every mode and corner); the per-clock setup figures of the lanes and of hk_clk come from the flow's report on the same parasitics. The whole `signoff run signoff/ppmd.toml` on rt-01 ended SIGNOFF FAIL before the open items below were listed in signoff/pending: 21 checks passed, 6 were not applicable, and routing, IR drop, DRC, LVS, slack, clocks and electrical failed. The design is not signed off.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| core_clk setup | 1.0 ns period | worst setup slack −47.6 ps, 552 endpoints, TNS −5.8 ns | rt-01 | no |
| lane0_clk to lane3_clk setup | 2.0 ns period | worst setup slack +909.9 ps | rt-01 | yes |
| hk_clk setup | 10 ns period | worst setup slack +4,920 ps | rt-01 | yes |
| Hold | SS and FF | functional mode: at least +3.7 ps at every corner; shift mode: removal −68 ps on the reset synchronizers | rt-01 sign-off | no in shift mode |
| Clock insertion | at most 350 ps on core_clk and each lane clock | core_clk 332.3 ps at SS and 230.7 ps at FF, lanes at most 213.7 ps (with the 5% derate) | rt-01 clock report | yes |
| Clock skew | at most 80 ps in every domain | core_clk 89.7 ps at SS and 78.8 ps at FF, lanes at most 36.8 ps, hk_clk 8.6 ps | rt-01 clock report | no on core_clk at SS |
| Gray-bit delay and skew | each bit at most 600 ps, at most 250 ps bit to bit | every bit within 136 ps and every bus within 36 ps at SS and FF | rt-01 clock report | yes |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | bench run `workload` | yes |
| Loop latency | at most 11 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| Equalizer latency | at most 5 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| NCO phase update | one cycle | one cycle by construction (`rtl/ppmd_nco.sv`) | RTL | yes |
| Outline | 3:2 at 52% routed | 230.04 × 153.36 µm core (die 236.52 × 157.68 µm), 51.4% routed with macros | rt-01 | yes |
| Pins, macros, keep-outs, chains | the plan's sides, macro row north | all items pass | floorplan check on the placed design | yes |
| Scan | 13 chains, one domain each, each flushing | all 13 chains (8,048 flip-flops) flush on the final netlist | rt-01 scan shift | yes |
| SLVT share | at most 35% of cells | 19.2% | rt-01 SLVT check | yes |
| Routing | signals on M1 to M7, no overflow, no router marker | no global-route overflow, signals on M2 to M7, 401,878 µm of wire; detailed routing stopped after two passes with 1,911 markers | rt-01 | no |
| IR drop | 3% per rail | 5.18% on VDD, 4.10% on VSS, at the SRAM clock buffers beside the macro row | rt-01 sign-off | no |
| DRC, LVS | no class beyond a stock block's | 45 markers in 5 rules that stock blocks do not break; 65 shorts, from the unfinished detailed routing | rt-01 sign-off | no |
| Power | 8 mW per 256x128 and 5 mW per 256x64 macro assumed | 94.4 mW over the workload at TT, 74.6 mW of it in the macros (estimate, typical-only macro views) | rt-01 sign-off | recorded |
| Instances | about 50,000 planned | 57,880 synthesized, 64,312 placed, 75,555 routed (72,324 cells, 3,223 taps, 8 macros) | pl-12, rt-01 | no |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with the first review, a second set of cases and a review of the specification itself.
- The bit-accurate reference model and its 26 tests, and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers. Four slots per cycle is the only setting that meets the specification's throughput goal of 5,025 cycles per 1,000 symbols, because three would give about 6,700.
- The testbench: 12 runs, all passing bit for bit against the model, with 100% of the RTL's lines and branches, and mutants 28 of 30 and 19 of 20 caught (`signoff run --only lock,design,bench,coverage,mutants` at commit 8562a5b). Every run also passes on the synthesized and on the placed netlist from three random starts and from all ones.
- Placement within 5% of the core period: −11.7 ps, TNS −36 ps at SS with ideal clocks (pl-12).
- On the routed rt-01, sign-off passes lock, design, bench, coverage, mutants, gate simulation, size, structure, crossings, equivalence with the synthesized netlist and with the RTL, placement, macros, the power grid, power, corners, parasitics, the SDC, constraints, exceptions and goals.
- The flow to GDS: clock trees, global and detailed routing, fill and streaming (rt-01), and the hand-off views (LEF, a Liberty model per mode at SS and FF, netlist, SPEF, GDS and both SDC files), written from rt-01.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state simulation, the clock-tree and Gray-bit report and the SLVT share, each seen to fail on a bad input.

Open (each in signoff/pending with its figure):

- Detailed routing: rt-01 stopped the router after two passes, so 1,911 router markers remain, which sign-off sees as 65 LVS shorts and 45 DRC markers in five rules. The next routed run must let the router finish.
- Setup on core_clk: −47.6 ps at SS after routing (552 endpoints), the window buffer behind `symbol_parity` and `align_ready`. No setup repair ran after global routing, and the routed figure is 24 ps better than the global-route one.
- Shift mode: `core_rst_n` misses setup into `u_lane_rx3.u_hold_sync` by 2.63 ns and removal at the 12 reset synchronizer stages by 68 ps, because the shift SDC lacks the functional mode's bounds on the reset wires.
- Slew: 16 pins over 320 ps at SS (22 at FF) around the symbol buffer's address.
- IR drop: 5.18% on VDD and 4.10% on VSS against 3%, at the top of the core beside the macro row.
- core_clk skew: 89.7 ps at SS against 80 ps. The builder delays the ungated register branch to match the branch through the 70 clock gates only coarsely.
- `scan_out` is unknown in functional mode after reset on the final netlist, because four chains end on flip-flops that no reset clears; the scan stage must gate `scan_out` with `scan_mode`. Icarus rejects four constructs of the RTL, so the four-state run of the RTL cannot run, and the netlist run stands in for it.
- Size: 75,555 routed instances against the plan's estimate of 50,000, with 3,541 hold buffers among them.
- Weaknesses found so far: frame lock is not checked again after it is gained, so a channel with a strong tail into slot 16 can stay misframed until a flush, and the `misframe` case shows an output that stays wrong to its end; the lane reset runs check decided slots rather than metrics after a flush, because the specification leaves the flushed symbols open; the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show. The lane units sit in the west zone in lane order but not beside their own pins (runs/pl-08.rst). The testbench and the four-state testbench instantiate the block with the same port list.

Three mutants survive, and no legal input can expose them: a basepoint constant in `u_farrow3`, whose strobe always has basepoint 6 to 8, and the write-side capture reset in `ppmd_lane_rx` (two mutants), which the restart handshake hides. runs/bench-01.rst gives the reasons.

RTL is frozen at commit 3190025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,coverage,mutants` (the testbench on the RTL against the reference model, coverage and the mutants), the reference model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`, `gds` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/` |
| `make views` | the hand-off views in `build/ppmd/views/`: GDS, LEF, netlist, SPEF, both SDC files and a Liberty model for each mode and corner |
| `make signoff` | rebuilds to GDS and the views, runs `signoff run signoff/ppmd.toml`, then every own check below |
| `make check-floorplan`, `check-floorplan-test` | holds the placed design to the floorplan and scan targets, and shows the check failing on a bad floorplan |
| `make scan-shift`, `scan-shift-test` | shifts a pattern through all 13 chains of a database (`DATABASE`, default the final one) in Icarus |
| `make four-state`, `four-state-netlist`, `four-state-test` | the four-state reset simulation on the RTL and on a database's netlist |
| `make clock-report`, `clock-report-test` | insertion and skew per domain and the Gray-bit delays, at SS and FF |
| `make slvt`, `slvt-test` | the SLVT share of the standard cells |
| `make image IMAGE=6_final` | a layout picture of a stage |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |
| `python3 -m pytest model` | the reference model's tests |

`build/` may be a link to a folder elsewhere. Everything in it is rebuilt from the committed files.

## Tools

The project needs these installed tools: the `signoff` command (the sign-off, configured in `signoff/ppmd.toml` with the locked limits in `signoff/ppmd.limits.toml`), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top module `ppmd` |
| `tb/` | the self-checking testbench `ppmd_tb` and write-correct models of the two SRAM macros |
| `model/` | the Python reference model, the case generator and the model's tests |
| `tests/` | test inputs written by the generator, bad inputs for the own checks, and the testbenches of the scan shift and four-state simulations |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the floorplan, power grid, scan, placement, clock tree, routing, finishing and view stages |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, the clock-tree and Gray-bit report, the SLVT share and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, review and integration notes |

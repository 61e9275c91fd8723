# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/rt-04-units.png" alt="Placement of ppmd in run rt-04, cells coloured by unit: the lane units stacked at the west edge, the Farrow bank, NCO and window in the south-west, the framer, metric and symbol buffer control under the macro row and in the east strip, and the eight SRAM macros along the north edge" width="600">

Run rt-04, the placed design of the present RTL: each unit's cells in a colour of their own (a cell that synthesis left without its unit's name takes the unit of most of its neighbours), the eight SRAM macros in grey along the north edge, pulse store left with a gap in each stack, symbol buffer right. Data flows from the lane units at the west edge to the output stage in the east strip. runs/rt-04-tree.png shows the core_clk tree of the same run, and runs/rt-03-units.png and runs/rt-03-tree.png the previous design.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is not signed off. Two runs give the figures, and each row names its run:

- **rt-04** is `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at commit 24fd9a3, with the frame-lock RTL of commit 4bcb916, restarted from the floorplan at 820ab8f and from the clock trees at 102bf6c. Its flow up to global routing is that of commit efd7d65. It reached detailed routing, which was stopped unfinished, so its figures are estimates from placement and global-route parasitics and no sign-off run was made (runs/rt-04.rst).
- **rt-03** is the last routed and signed-off run, `make signoff` at commit 3962be4 with the RTL of commit 350f1f2, before the frame-lock check and before the planned clock tree (runs/rt-03.rst). Its sign-off ended SIGNOFF FAIL with 24 checks passed and routing, slack and electrical open.

Timing is at SS (0.63 V, 100 °C) in the functional mode with the 5% derates and the setup uncertainties.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk setup | 1.0 ns period | rt-04 after global routing: −16.2 ps (global-route parasitics, which read 21.7 ps pessimistic against the routed design in rt-02), worst the sample window's buffer inputs and `u_nco.take`. rt-03 signed off: −50.0 ps at SS, 772 endpoints, TNS −13.6 ns; +166.7 ps at TT, +234.3 ps at FF | rt-04 flow report; rt-03 sign-off | no |
| lane0_clk to lane3_clk setup | 2.0 ns period | worst setup slack +909.9 ps | rt-01 | yes |
| hk_clk setup | 10 ns period | worst setup slack +4,920 ps | rt-01 | yes |
| Hold | SS and FF | rt-04 after global routing: +18.8 ps at SS and +5.0 ps at FF. rt-03 signed off: −13.0 ps at FF on 10 endpoints | rt-04 flow report; rt-03 sign-off | not signed off |
| Clock insertion | at most 350 ps | rt-04 after global routing: core_clk 315.9 ps at SS (tree stage 303.2 ps against its 320 ps target), SRAMs 194.5 to 240.4 ps, lanes at most 232.0 ps. rt-03 routed: 413.8 ps | rt-04 and rt-03 clock report | yes in rt-04 before detailed routing |
| Clock skew | at most 80 ps in every domain | rt-04 after global routing: core_clk 88.1 ps at SS and 64.3 ps at FF (tree stage 78.3 and 55.2 ps against its 60 ps target), lanes at most 48.1 ps, hk_clk 10.7 ps. rt-03 routed: 101.1 and 94.8 ps | rt-04 and rt-03 clock report | no on core_clk at SS |
| Gray-bit delay and skew | each bit at most 600 ps, at most 250 ps bit to bit | every bit within 134.5 ps and every bus within 34.8 ps at SS and FF | rt-03 clock report | yes |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | bench run `workload` at 6511b9c | yes |
| Loop latency | at most 11 cycles | RTL assertion holds in all 12 bench runs | bench at 6511b9c | yes, in simulation |
| Equalizer latency | at most 5 cycles | RTL assertion holds in all 12 bench runs | bench at 6511b9c | yes, in simulation |
| Frame lock | a wrong lock must not stay | the lock check drops a wrong lock within 260 symbols of its first symbol (516 for a slip in lock), bit for bit with the model in `misframe` | bench and model study | yes, in simulation and in the model, with three known misses listed below |
| NCO phase update | one cycle | one cycle by construction (`rtl/ppmd_nco.sv`) | RTL | yes |
| Outline | 3:2, die area at most 37,295 µm² | 230.04 × 153.36 µm core, 236.52 × 157.68 µm die (37,294.5 µm²), fixed at RTL freeze; 47.0% placed with macros | rt-04 | yes |
| Pins, macros, keep-outs, chains, stack gap | the plan's sides, macro row north, stacks apart | all items pass, the pulse-store stacks 1.06 µm apart | rt-04 floorplan and scan check | yes |
| Scan | 13 chains, one domain each, each flushing | all 13 chains (8,048 flip-flops) trace and flush on the final netlist | rt-03 scan shift | yes on rt-03 |
| SLVT share | at most 35% of cells | 22.4% | rt-03 SLVT check | yes on rt-03 |
| Routing | no overflow, no router marker | rt-04: no global-route overflow, 14,599 markers after the router's first pass (rt-03: 16,866), the route not finished. rt-03: 2 M4 spacing markers at the seams of the abutted pulse-store macros, which rt-04's floorplan now keeps apart | rt-04 flow; rt-03 sign-off | not measured on rt-04 |
| IR drop | 3% per rail | 1.84% on VDD, 2.03% on VSS | rt-03 sign-off | yes on rt-03 |
| DRC, LVS | no class beyond a stock block's | no judged DRC marker in the windows checked, 0 shorts and 0 opens | rt-03 sign-off | yes on rt-03 |
| Power | 8 mW per 256x128 and 5 mW per 256x64 macro assumed | 95.0 mW over the workload at TT, 74.6 mW of it in the macros (estimate, typical-only macro views) | rt-03 sign-off | recorded |
| Instances | about 58,000 synthesized cells and 70,000 to 76,000 placed instances (the corrected estimate) | rt-04: 55,654 synthesized cells, 65,267 instances after global routing (51,646 logic, 5,197 repair, 3,340 hold, 3,227 taps, 1,474 clock, 349 port, 26 scan, 8 macros). rt-03 finished: 76,331 | rt-04 and rt-03 instance count | yes |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with its reviews, the last of them on the frame-lock check.
- The bit-accurate reference model and its 54 tests, the frame-lock study (`model/frame_study.py`), and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers. Four slots per cycle is the only setting that meets the throughput goal, because three would give about 6,700 cycles per 1,000 symbols.
- Frame-lock supervision (RTL commit 4bcb916): the framer searches on slot hits, checks lock every 256 framed symbols, drops a wrong lock, counts it in `FRAME_LOSS` and locks again. A flush lets started symbols finish, so the output after a lane reset is predictable bit for bit.
- The testbench: 12 runs, all passing bit for bit against the model, `misframe` and `lane_reset` included, with 100% of the RTL's lines and branches and mutants 27 of 30 and 17 of 20 caught (6511b9c).
- The planned core_clk tree: clock gates cloned and sized before the tree, stranded buffers re-centred and the SRAMs clocked at a planned lead (runs/ct-01.rst, runs/rt-04.rst). core_clk insertion meets its limit in rt-04 after global routing.
- Hold repair by path class: 3,340 hold buffers after global routing in rt-04, against 9,786 in rt-03.
- The outline is fixed at RTL freeze, and the pulse-store stacks are apart, checked by the floorplan and scan check.
- The thread count is fixed in the Makefile, so that runs repeat.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state simulation of the RTL and of a netlist, the clock-tree and Gray-bit report and the SLVT share, each seen to fail on a bad input.
- `.ci/run` on a clean clone of efd7d65 with an empty HOME passed in 28 minutes.

Open (each in signoff/pending with its figure):

- No routed design of the present RTL. rt-04 stopped in detailed routing, so `make signoff` from an empty build folder has not run to its end at this RTL, and its time is not measured. Up to global routing it took 1 h 55 min.
- The timing ECO still routes every net again. Routing only its changed nets was tried and blew up in the router's first pass (runs/dr-01.rst), as rt-02's ECO had.
- core_clk skew: 88.1 ps at SS after global routing in rt-04, against 80 ps, between gated branches of the symbol buffer's read data.
- Setup on core_clk: −16.2 ps with global-route parasitics in rt-04; −50.0 ps signed off in rt-03.
- Slew: 4 pins over 320 ps in rt-04 after global routing, two of them the `scan_mode` inputs of the `scan_out` gates; 2 pins in rt-03 (`u_symbol_buffer.bank_address[0]` at 331.8 ps).
- 2,312 hold buffers on scan inputs, between chain neighbours on different gated branches; chain ordering by leaf is not made.
- Frame lock, known misses of the model study: an early first lock on the `tail` case's channel survives its first check in 55 of 100 cases, and late locks at 235 LSB (4 of 98) and 45 LSB (1 of 98) survive their first check; each is dropped at a later check. The `tail` channel can take up to 772 symbols to recover. The bench has no case at 45 LSB and none that writes `FRAME_LOG2` during a search.
- Weaknesses found so far: the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show; the lane units sit in the west zone in lane order but not beside their own pins (runs/pl-08.rst); the testbench and the four-state testbench instantiate the block with the same port list; the flush drains a fixed 12 cycles rather than when the pipeline is seen empty; the framer's hit search writes out again the four-way maximum of the decision unit instead of sharing one function.

Six mutants survive in the draw of the mutants check at 6511b9c, and no legal input can expose them: a basepoint constant in `u_farrow3`, the write-side capture reset in `ppmd_lane_rx` (two mutants), bit 22 of the NCO's upper step clamp, the reset value of the window's flush pulse and the start-position compare of the framer's drop sequence. runs/bench-01.rst and tests/cases/README.rst give the reasons.

RTL was frozen at commit 3190025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Commit 350f1f2 wrote out the selects that Icarus rejected. Commit 4bcb916 adds the frame-lock check and the new flush, for the `misframe` case that stayed wrong to its end and the review of the frame-lock check.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,coverage,mutants` (the testbench on the RTL against the reference model, coverage and the mutants), the reference model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan. The flow runs at 12 threads, fixed in the Makefile.

CI places the design with `make ci-place`, which runs the placement stage with `CI_PLACE=1`. This leaves out the two rounds of setup repair, because CI does not judge slack, and keeps everything else: the constraint and supply checks, scan stitching, the port and `scan_out` buffers, electrical repair and legal placement. The database goes to `build/ppmd/ci/`, so the clock tree stage never starts from it. You can point the floorplan and scan check at it with `FLOORPLAN_DB=build/ppmd/ci/4_place.odb`.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/`. `eco` repairs slew, setup and hold on the routed design with extracted parasitics, and routes the whole design again |
| `make views` | the hand-off views in `build/ppmd/views/`: GDS, LEF, netlist, SPEF, both SDC files and a Liberty model for each mode and corner, each model written in an OpenROAD session of its own with one corner loaded and without the SDC's driving cell, so that the integrator's driver is not counted twice |
| `make signoff` | rebuilds to GDS and the views, runs `signoff run signoff/ppmd.toml`, then every own check below |
| `make ci-place` | the placement stage without setup repair, for CI, in `build/ppmd/ci/` |
| `make check-floorplan`, `check-floorplan-test` | holds the placed design (`FLOORPLAN_DB`, default the flow's `4_place.odb`) to the floorplan and scan targets, and shows the check failing on a bad floorplan |
| `make scan-shift`, `scan-shift-test` | shifts a pattern through all 13 chains of a database (`DATABASE`, default the final one) in Icarus |
| `make four-state`, `four-state-netlist`, `four-state-test`, `four-state-rtl-test` | the four-state reset simulation on the RTL and on a database's netlist, and its tests without the core reset |
| `make clock-report`, `clock-report-test` | insertion and skew per domain and the Gray-bit delays, at SS and FF |
| `make slvt`, `slvt-test` | the SLVT share of the standard cells |
| `make image IMAGE=6_final` | a layout picture of a stage |
| `make pictures DATABASE=...` | the placement with each unit's cells in its own colour and the core_clk tree, as PNG files in `build/ppmd/reports/` |
| `make instance-count DATABASE=...` | the instances of a database by class, and the hold buffers by what they feed |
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
| `flow/` | synthesis settings and the floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and view stages |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, the clock-tree and Gray-bit report, the SLVT share, the instance count and the layout pictures |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, review and integration notes |

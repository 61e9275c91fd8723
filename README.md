# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/rt-02.png" alt="Finished layout of ppmd in run rt-02b: the macro block in the upper middle, cells and wiring in the west zone, the band below the macros and the east strip, and the M9 supply straps" width="600">

Run rt-02b, the finished rt-02 routing: the eight SRAM macros in the upper middle along the north edge (pulse store left, symbol buffer right), the wiring dense in the west zone and under the macros, and the M9 supply straps.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from run rt-02b unless a row names rt-01. rt-02 is `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean clone of commit f6c74a7 (RTL of commit 350f1f2), resumed at detailed routing in the same clone at commit a43b3d3, whose stage inputs hash the same. Its timing ECO stage could not route its changes, so rt-02b finished rt-02's routed database without the ECO (fill, extraction, GDS, views), and ran the whole sign-off and the own checks on it (runs/rt-02.rst). Timing is at SS (0.63 V, 100 °C) in the functional mode with the 5% derates and the setup uncertainties, from the sign-off command's own run (OpenRCX parasitics, every mode and corner); the per-clock setup figures of the lanes and of hk_clk are rt-01's, from the flow's report. The whole `signoff run signoff/ppmd.toml` on rt-02b ended SIGNOFF FAIL: 20 checks passed, routing, slack, clocks and electrical are open in signoff/pending, and IR, DRC and LVS failed only on their pending rows from rt-01, which had nothing left to cover and are now removed. The design is not signed off.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| core_clk setup | 1.0 ns period | worst setup slack −39.0 ps at SS, 564 of 17,091 endpoints, TNS −4.9 ns (rt-01: −47.6 ps); +184.6 ps at TT, +247.8 ps at FF | rt-02b sign-off | no |
| lane0_clk to lane3_clk setup | 2.0 ns period | worst setup slack +909.9 ps | rt-01 | yes |
| hk_clk setup | 10 ns period | worst setup slack +4,920 ps | rt-01 | yes |
| Hold | SS and FF | −1.2 ps at FF on 2 endpoints in both modes, from the input `sm_ready` to `u_output_stage.in_ready`; +18.2 ps at SS and +9.1 ps at TT. Shift-mode setup (+278.7 ps) and recovery (+1.64 ns) pass with the new reset bounds | rt-02b sign-off | no, by 1.2 ps at one input |
| Clock insertion | at most 350 ps on core_clk and each lane clock | core_clk 396.6 ps at SS (latest pin `u_metric.symbol_data[20]`, mean 352.3 ps; the SRAMs up to 355.0 ps) and 288.5 ps at FF; lanes at most 217.0 ps (with the 5% derate). rt-01: 332.3 ps | rt-02b clock report | no on core_clk at SS |
| Clock skew | at most 80 ps in every domain | core_clk 84.9 ps at SS and 89.8 ps at FF, lanes at most 38.6 ps, hk_clk 6.9 ps. rt-01: 89.7 and 78.8 ps on core_clk | rt-02b clock report | no on core_clk |
| Gray-bit delay and skew | each bit at most 600 ps, at most 250 ps bit to bit | every bit within 135.8 ps and every bus within 35.1 ps at SS and FF | rt-02b clock report | yes |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | bench run `workload` | yes |
| Loop latency | at most 11 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| Equalizer latency | at most 5 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| NCO phase update | one cycle | one cycle by construction (`rtl/ppmd_nco.sv`) | RTL | yes |
| Outline | 3:2 at 52% routed | 230.04 × 153.36 µm core (die 236.52 × 157.68 µm), 51.4% routed with macros | rt-01 | yes |
| Pins, macros, keep-outs, chains | the plan's sides, macro row north | all items pass | floorplan check on the placed design | yes |
| Scan | 13 chains, one domain each, each flushing | all 13 chains (8,048 flip-flops) trace and flush on the final netlist with the scan shift script of commit d20380d; the script of a43b3d3, which `make signoff` ran, stopped every path at the `scan_out` gate | rt-02b scan shift | yes, with the new script |
| SLVT share | at most 35% of cells | 22.3% (16,259 of 72,957 cells) | rt-02b SLVT check | yes |
| Routing | signals on M1 to M7, no overflow, no router marker | no global-route overflow; detailed routing ran to its end with 2 markers (M4 spacing at the seams of the abutted pulse-store macros); signals on M2 to M7, 423,265 µm of wire, 690,576 vias; no antenna violation | rt-02, rt-02b sign-off | no, 2 markers |
| IR drop | 3% per rail | 1.84% on VDD, 2.03% on VSS (rt-01: 5.18% and 4.10%) | rt-02b sign-off | yes |
| DRC, LVS | no class beyond a stock block's | no judged DRC marker in the 77 of 384 windows the deck ran on; 0 shorts and 0 of 73,929 nets open (rt-01: 45 markers, 65 shorts) | rt-02b sign-off | yes, on the windows checked |
| Power | 8 mW per 256x128 and 5 mW per 256x64 macro assumed | 94.9 mW over the workload at TT, 74.7 mW of it in the macros (estimate, typical-only macro views) | rt-02b sign-off | recorded |
| Instances | about 50,000 planned | 58,090 synthesized cells (sign-off count), 72,957 placed cells and 76,188 instances with taps and macros after routing, 52% utilization | rt-02b sign-off, rt-02 | no |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with the first review, a second set of cases and a review of the specification itself.
- The bit-accurate reference model and its 26 tests, and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers. Four slots per cycle is the only setting that meets the specification's throughput goal of 5,025 cycles per 1,000 symbols, because three would give about 6,700.
- The testbench: 12 runs, all passing bit for bit against the model, with 100% of the RTL's lines and branches, and mutants 27 of 30 and 19 of 20 caught (`make ci` at commit e025fea). Every run also passes on the synthesized and on the placed netlist from three random starts and from all ones.
- On the routed rt-02b, sign-off passes design, bench, coverage, mutants, gate simulation, size, structure, crossings, equivalence with the synthesized netlist and with the RTL, placement, macros, the power grid, power, corners, parasitics, the SDC, constraints, exceptions and goals, and IR drop, DRC on the windows checked and LVS have nothing left to fail. lock passes in the project's checkout (`make ci`).
- The flow to GDS and the hand-off views, with detailed routing run to the end (rt-02: 2 markers). The views are written one corner a session and without the SDC's driving cell.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state simulation of the RTL and of a netlist, the clock-tree and Gray-bit report and the SLVT share, each seen to fail on a bad input.
- On rt-02b, the four-state simulation of the RTL and of the final netlist, the floorplan and scan check and the SLVT share pass; the scan shift passes with the script of commit d20380d.
- The four-state simulation of the RTL runs and passes, after the selects that Icarus rejected were written out (RTL commit 350f1f2, proven equivalent module by module). The four-state run of rt-02's clock-tree netlist passes too, since every `scan_out` is now gated with `scan_mode`.
- The shift mode's reset bounds: each reset port is bounded to 5 ns with no hold check, and removal passes on rt-01's database.

Open (each in signoff/pending with its figure):

- The timing ECO stage did not converge on rt-02: its setup repair reached −1.2 ps before routing, but the router's count in its first pass rose past a million markers, and the stage was stopped. The cause is not found. Its hold repair also ran on wire-load models for the changed nets (EST-0027). Until it is fixed, a `make signoff` cannot finish through the committed sequence, and rt-02b stands in, finished without the ECO.
- Setup on core_clk: −39.0 ps at SS, 564 endpoints, TNS −4.9 ns (rt-02b). Hold: −1.2 ps at FF on 2 endpoints behind the input `sm_ready`.
- Slew: 4 data pins over 320 ps at SS around the symbol buffer's bank address; clock-pin slew up to 200.3 ps at TT on 24 of 8,060 pins, worst `u_metric.symbol_data[20]`, cause not yet traced; and the 13 `scan_out` ports are driven straight by their `scan_mode` gates (port_buffers).
- Routing: 2 M4 spacing markers at the seams where the pulse-store macros abut in two stacks; a gap between the stacked macros is the planned fix, not yet made.
- The scan shift simulation, as committed at a43b3d3, stopped each chain's path at the last flip-flop, because it did not follow the `scan_mode` gates added in front of `scan_out`. The script now follows them (runs/rt-02.rst has the result of the new script on rt-02b).
- core_clk insertion 396.6 ps at SS against 350 ps, and skew 84.9 ps at SS and 89.8 ps at FF against 80 ps; the latest pin, `u_metric.symbol_data[20]`, is also the worst clock-pin slew, so one slow leaf branch sets both. The delayed gated branches made the tree later without bringing the skew under its limit.
- Size: 58,090 synthesized cells and 76,188 instances after routing against the plan's estimate of 50,000, with 9,698 hold buffers among them.
- Weaknesses found so far: frame lock is not checked again after it is gained, so a channel with a strong tail into slot 16 can stay misframed until a flush, and the `misframe` case shows an output that stays wrong to its end; the lane reset runs check decided slots rather than metrics after a flush, because the specification leaves the flushed symbols open; the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show. The lane units sit in the west zone in lane order but not beside their own pins (runs/pl-08.rst). The testbench and the four-state testbench instantiate the block with the same port list. The early-branch delay in the clock tree stage picks branches from placement estimates, and its effect on the routed skew is not measured yet.

Four mutants survive in the draw of `make ci` at commit e025fea, and no legal input can expose them: a basepoint constant in `u_farrow3`, whose strobe always has basepoint 6 to 8, the write-side capture reset in `ppmd_lane_rx` (two mutants), which the restart handshake hides, and bit 22 of the NCO's upper step clamp stuck at 0, which only a step of at least 0x3FF001 could show, far outside the legal range of 0x1E0000 to 0x21FFFF. The last one entered the draw with the RTL rewrite of commit 350f1f2, since the draw follows the RTL's text. runs/bench-01.rst gives the reasons for the first three.

RTL is frozen at commit 3190025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Commit 350f1f2 is the one such change so far: it writes out the selects that Icarus rejected, because the four-state check could not compile the RTL, and leaves the function unchanged.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,coverage,mutants` (the testbench on the RTL against the reference model, coverage and the mutants), the reference model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/`. `eco` repairs timing on the routed design with extracted parasitics and routes the changed nets again |
| `make views` | the hand-off views in `build/ppmd/views/`: GDS, LEF, netlist, SPEF, both SDC files and a Liberty model for each mode and corner, each model written in an OpenROAD session of its own with one corner loaded and without the SDC's driving cell, so that the integrator's driver is not counted twice |
| `make signoff` | rebuilds to GDS and the views, runs `signoff run signoff/ppmd.toml`, then every own check below |
| `make check-floorplan`, `check-floorplan-test` | holds the placed design to the floorplan and scan targets, and shows the check failing on a bad floorplan |
| `make scan-shift`, `scan-shift-test` | shifts a pattern through all 13 chains of a database (`DATABASE`, default the final one) in Icarus |
| `make four-state`, `four-state-netlist`, `four-state-test`, `four-state-rtl-test` | the four-state reset simulation on the RTL and on a database's netlist, and its tests without the core reset |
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
| `flow/` | synthesis settings and the floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and view stages |
| `scripts/` | the floorplan and scan check, the scan shift and four-state simulations, the clock-tree and Gray-bit report, the SLVT share and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, review and integration notes |

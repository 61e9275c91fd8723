# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/rt-03.png" alt="Finished layout of ppmd in run rt-03: the macro block in the upper middle, cells and wiring in the west zone, the band below the macros and the east strip, and the M9 supply straps" width="600">

Run rt-03, the finished database after the timing ECO: the eight SRAM macros in the upper middle along the north edge (pulse store left, symbol buffer right), the wiring dense in the west zone and under the macros, and the M9 supply straps.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from run rt-03 unless a row names rt-01. rt-03 is `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` at commit 3962be4 (RTL of commit 350f1f2), run in the clone in which rt-02 ran from an empty build folder at commit f6c74a7. The stage keys up to detailed routing hashed the same, so make kept rt-02's databases to detailed routing and ran the timing ECO, finishing, the GDS, the views, the whole sign-off and the own checks (runs/rt-03.rst). It is the first run of the committed `make signoff` sequence to its end. Timing is at SS (0.63 V, 100 °C) in the functional mode with the 5% derates and the setup uncertainties, from the sign-off command's own run (OpenRCX parasitics, every mode and corner); the per-clock setup figures of the lanes and of hk_clk are rt-01's, from the flow's report. The whole `signoff run signoff/ppmd.toml` on rt-03 ended SIGNOFF FAIL: 24 checks passed, routing, slack and electrical are open in signoff/pending, and clocks failed only on its pending row, which had nothing left to cover once clock-pin slew passed and is now removed. The design is not signed off.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| core_clk setup | 1.0 ns period | worst setup slack −50.0 ps at SS, 772 of 17,091 endpoints, TNS −13.6 ns (rt-02b without the ECO: −39.0 ps; rt-01: −47.6 ps); +166.7 ps at TT, +234.3 ps at FF | rt-03 sign-off | no |
| lane0_clk to lane3_clk setup | 2.0 ns period | worst setup slack +909.9 ps | rt-01 | yes |
| hk_clk setup | 10 ns period | worst setup slack +4,920 ps | rt-01 | yes |
| Hold | SS and FF | −13.0 ps at FF on 10 endpoints in both modes (TNS −44 ps), worst `u_symbol_buffer.write_data[19]` to the scan input of `u_metric.symbol_data[14]`, at registers that the ECO moved onto new clock buffers; +18.0 ps at SS and +10.3 ps at TT. The `sm_ready` miss of rt-02b is gone. Shift-mode setup (+281.8 ps) passes | rt-03 sign-off | no |
| Clock insertion | at most 350 ps on core_clk and each lane clock | core_clk 413.8 ps at SS (latest pin `u_metric.symbol_data[20]`, mean 353.2 ps; the SRAMs up to 355.3 ps) and 293.9 ps at FF; lanes at most 217.4 ps (with the 5% derate). rt-02b: 396.6 ps | rt-03 clock report | no on core_clk at SS |
| Clock skew | at most 80 ps in every domain | core_clk 101.1 ps at SS and 94.8 ps at FF, lanes at most 40.4 ps, hk_clk 7.0 ps. rt-02b: 84.9 and 89.8 ps on core_clk | rt-03 clock report | no on core_clk |
| Gray-bit delay and skew | each bit at most 600 ps, at most 250 ps bit to bit | every bit within 134.5 ps and every bus within 34.8 ps at SS and FF | rt-03 clock report | yes |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | bench run `workload` | yes |
| Loop latency | at most 11 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| Equalizer latency | at most 5 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| NCO phase update | one cycle | one cycle by construction (`rtl/ppmd_nco.sv`) | RTL | yes |
| Outline | 3:2 at 52% routed | 230.04 × 153.36 µm core (die 236.52 × 157.68 µm), 51.4% routed with macros | rt-01 | yes |
| Pins, macros, keep-outs, chains | the plan's sides, macro row north | all items pass | floorplan check on the placed design | yes |
| Scan | 13 chains, one domain each, each flushing | all 13 chains (8,048 flip-flops) trace and flush on the final netlist, each `scan_out` through its `scan_mode` gate and a port buffer | rt-03 scan shift | yes |
| SLVT share | at most 35% of cells | 22.4% (16,400 of 73,100 cells) | rt-03 SLVT check | yes |
| Routing | signals on M1 to M7, no overflow, no router marker | no global-route overflow (rt-02); the ECO's full second route ran to its end with 2 markers (M4 spacing at the seams of the abutted pulse-store macros, as in rt-02); signals on M2 to M7, 423,728 µm of wire, 692,533 vias; no antenna violation | rt-03 sign-off | no, 2 markers |
| IR drop | 3% per rail | 1.84% on VDD, 2.03% on VSS (rt-01: 5.18% and 4.10%) | rt-03 sign-off | yes |
| DRC, LVS | no class beyond a stock block's | no judged DRC marker in the windows the deck ran on (24,546 markers in rules that stock blocks break too); 0 shorts and 0 of 74,072 nets open (rt-01: 45 markers, 65 shorts) | rt-03 sign-off | yes, on the windows checked |
| Power | 8 mW per 256x128 and 5 mW per 256x64 macro assumed | 95.0 mW over the workload at TT, 74.6 mW of it in the macros (estimate, typical-only macro views) | rt-03 sign-off | recorded |
| Instances | about 50,000 planned | 58,090 synthesized cells (sign-off count), 73,100 placed cells and 76,331 instances with taps and macros after the ECO, 51.7% utilization | rt-03 sign-off | no |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with the first review, a second set of cases and a review of the specification itself.
- The bit-accurate reference model and its 26 tests, and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers. Four slots per cycle is the only setting that meets the specification's throughput goal of 5,025 cycles per 1,000 symbols, because three would give about 6,700.
- The testbench: 12 runs, all passing bit for bit against the model, with 100% of the RTL's lines and branches, and mutants 27 of 30 and 19 of 20 caught (`make ci` at commit e025fea). Every run also passes on the synthesized and on the placed netlist from three random starts and from all ones.
- On rt-03, sign-off passes lock, design, bench, coverage, mutants, gate simulation, size, structure, crossings, equivalence with the synthesized netlist and with the RTL, placement, macros, the power grid, power, corners, parasitics, the SDC, constraints, exceptions, goals, IR drop, DRC on the windows checked and LVS. Clock-pin slew and the port buffers, open on rt-02b, now pass.
- The committed `make signoff` sequence runs to its end through the timing ECO (rt-03), whose second route ran to the end with 2 markers, to GDS and the hand-off views. The views are written one corner a session and without the SDC's driving cell.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state simulation of the RTL and of a netlist, the clock-tree and Gray-bit report and the SLVT share, each seen to fail on a bad input.
- On rt-03, the scan shift simulation, the four-state simulation of the RTL and of the final netlist, the floorplan and scan check and the SLVT share pass.
- The four-state simulation of the RTL runs and passes, after the selects that Icarus rejected were written out (RTL commit 350f1f2, proven equivalent module by module). The four-state run of rt-02's clock-tree netlist passes too, since every `scan_out` is now gated with `scan_mode`.
- The shift mode's reset bounds: each reset port is bounded to 5 ns with no hold check, and removal passes on rt-01's database.

Open (each in signoff/pending with its figure):

- The timing ECO gives back what it repairs. The detailed router cannot route only the changed nets of a routed design, so the stage routes every net again (2 h 42 min at 12 threads), and the new wires moved setup from the −1.2 ps that its repair reached to −50.0 ps. Its repairs judge the changed nets on wire-load models (EST-0027). A run of `make signoff` from an empty build folder takes about 9 hours, more than one working session.
- Setup on core_clk: −50.0 ps at SS, 772 endpoints, TNS −13.6 ns (rt-03); the worst path loses 46 ps to the tree's skew and is SLVT already. Hold: −13.0 ps at FF on 10 endpoints at registers that the ECO moved onto new clock buffers, whose input wires its hold repair did not see.
- Slew: 2 data pins over 320 ps at SS (331.8 ps at `u_symbol_buffer.bank_address[0]`).
- Routing: 2 M4 spacing markers at the seams where the pulse-store macros abut in two stacks; a gap between the stacked macros is the planned fix, not yet made.
- core_clk insertion 413.8 ps at SS against 350 ps, and skew 101.1 ps at SS and 94.8 ps at FF against 80 ps. The tree builder delays every branch to match its slowest gated branch, the spread leaf of `u_metric.gen_group[0]`; splitting that leaf after the tree cured the clock-pin slew but made the latest pin later. Cloning the clock gates whose registers lie across the die, ahead of the tree, is the planned fix.
- Size: 58,090 synthesized cells and 76,331 instances after the ECO against the plan's estimate of 50,000, with 9,787 hold buffers among them (9,698 from global routing, 89 from the ECO).
- Weaknesses found so far: frame lock is not checked again after it is gained, so a channel with a strong tail into slot 16 can stay misframed until a flush, and the `misframe` case shows an output that stays wrong to its end; the lane reset runs check decided slots rather than metrics after a flush, because the specification leaves the flushed symbols open; the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show. The lane units sit in the west zone in lane order but not beside their own pins (runs/pl-08.rst). The testbench and the four-state testbench instantiate the block with the same port list. The early-branch delay in the clock tree stage picks branches from placement estimates, and its effect on the routed skew has not been measured on its own.

Four mutants survive in the draw of `make ci` at commit e025fea, and no legal input can expose them: a basepoint constant in `u_farrow3`, whose strobe always has basepoint 6 to 8, the write-side capture reset in `ppmd_lane_rx` (two mutants), which the restart handshake hides, and bit 22 of the NCO's upper step clamp stuck at 0, which only a step of at least 0x3FF001 could show, far outside the legal range of 0x1E0000 to 0x21FFFF. The last one entered the draw with the RTL rewrite of commit 350f1f2, since the draw follows the RTL's text. runs/bench-01.rst gives the reasons for the first three.

RTL is frozen at commit 3190025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Commit 350f1f2 is the one such change so far: it writes out the selects that Icarus rejected, because the four-state check could not compile the RTL, and leaves the function unchanged.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,coverage,mutants` (the testbench on the RTL against the reference model, coverage and the mutants), the reference model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/`. `eco` splits long clock leaves, buffers the `scan_out` ports, repairs slew, setup and hold on the routed design with extracted parasitics, and routes the whole design again |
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

# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/place.png" alt="Placed layout of ppmd: the eight SRAM macros in one row along the north edge, lanes on the west, soft-metric outputs on the east" width="600">

Placement run pl-07: the macro row along the north edge (pulse store left, symbol buffer right), the lane units in the west zone and the output stage in the east strip.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from commit eaac913 unless a row says otherwise. Placement figures are from run pl-10 (RTL after 1eba66b, flow of eaac913). Placement timing uses ideal clocks at SS in the functional mode with the 5% derates and the setup uncertainties. Nothing has been routed yet, so no figure below is signed off.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| core_clk period | 1.0 ns | worst setup slack −79.2 ps, TNS −6.3 ns at placement | pl-10 | no |
| lane0_clk to lane3_clk | 2.0 ns | worst setup slack +1,006 ps at placement | pl-10 | at placement |
| hk_clk | 10 ns | worst setup slack +4,971 ps at placement | pl-10 | at placement |
| Crossing bounds (Gray bits, handshake) | 600 ps to 1.6 ns | worst +287 ps at placement | pl-10 | at placement |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | bench run `workload` | yes |
| Loop latency | at most 11 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| Equalizer latency | at most 5 cycles | RTL assertion holds in all 12 bench runs | bench | yes, in simulation |
| NCO phase update | one cycle | one cycle by construction (`rtl/ppmd_nco.sv`) | RTL | yes |
| Outline | 3:2 at 52% routed | 226.8 × 151.2 µm core, 50.4% placed with macros | pl-10, floorplan check | at placement |
| Pins and macros | plan's sides, macro row north, pins west | all pass | floorplan check | yes |
| Scan | 13 chains, one domain each | 13 chains (8 core, 4 lane, 1 hk) | floorplan check | stitched, not yet simulated |
| SLVT share | at most 35% of cells | 18.8% | pl-10 | at placement |
| Instances | about 50,000 planned | 57,794 synthesized, 67,300 placed | pl-10 | no |
| Clock trees, insertion and skew | 350 ps, 80 ps | not built yet | | open |
| Gray-bit skew | 250 ps bit to bit, 600 ps each | constrained, not yet measured | | open |
| IR drop | 3% per rail | not analysed yet | | open |
| Hold | SS and FF | not meaningful before clock trees | | open |
| DRC, LVS, antennas | clean | not routed yet | | open |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with the first review, a second set of cases and a review of the specification itself.
- The bit-accurate reference model and its 26 tests, and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers.
- The testbench: 12 runs, all passing against the model, reaching 100% of the RTL's lines and branches, and `signoff run --only lock,design,bench,mutants` passes (mutants 28 of 30 and 19 of 20 caught). Every run also passes on the synthesized netlist from three random starts and from all ones (runs/bench-01.rst).
- Constraints for both modes, and the flow through placement with the floorplan, power grid, scan stitching and repair, and `signoff run --early` passing on the placed database.

Open (also in signoff/pending):

- Setup at placement: core_clk misses by 79.2 ps (TNS −6.3 ns), against the goal of −50 ps at this stage. The worst paths are the NCO's next-cycle sums after the window's start decision, the Farrow's second stage and the step clamp (runs/pl-07.rst lists them by unit).
- Size: 67,300 placed instances against the plan's 50,000, with 4 slots per cycle (runs/trial_synthesis.rst gives the counts and an estimate for 3).
- Clock trees, routing, GDS, the whole sign-off run, the gate simulation of the final netlist, the scan shift simulation, the four-state simulation, the clock-tree and Gray-bit report, IR drop and the hand-off views are not done.
- Utilization grew about 11% from synthesis to placement, so clock trees and the SRAM hold buffers may take the routed design past 52%, and the 1.16 growth factor of the sizing rule may be low. The lane units sit in the west zone in lane order, each lane's pointers and synchronizers within 9 µm of each other, but not beside their own pins, because a fence beside the pins stalled legalization (runs/pl-08.rst).
- Weaknesses found so far: frame lock is not checked again after it is gained, so a channel with a strong tail into slot 16 can stay misframed until a flush, and the `misframe` case shows an output that stays wrong to its end; the lane reset runs check decided slots rather than metrics after a flush, because the specification leaves the flushed symbols open; the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show.

Three mutants survive, and no legal input can expose them: a basepoint constant in `u_farrow3`, whose strobe always has basepoint 6 to 8, and the write-side capture reset in `ppmd_lane_rx` (two mutants), which the restart handshake hides. runs/bench-01.rst gives the reasons.

RTL is not frozen.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,mutants` (the testbench on the RTL against the reference model, and the mutants), the reference model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make image` | layout picture of the placed design |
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
| `tests/cases/` | test inputs written by the generator |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and the floorplan, power grid, scan and placement stages |
| `scripts/` | the floorplan and scan check, and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, review and integration notes |

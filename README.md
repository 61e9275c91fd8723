# Limpkin-PPMD

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes 8 GS/s ADC samples from four SerDes lanes on their own recovered 500 MHz clocks, deskews them into a 1.0 GHz core, recovers the slot timing with eight piecewise-parabolic Farrow interpolators steered by a decision-directed timing loop, subtracts the previous pulse's tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is one flat ASAP7 block, `ppmd`, with eight SRAM macros and a register port on a 100 MHz housekeeping clock.

<img src="runs/rt-15-units.png" alt="Placement of ppmd in run rt-15, the release 1.1 outline, cells coloured by unit: the lane units stacked at the west edge, the window, NCO and Farrow bank in the south-west, the framer, metric and symbol buffer control under the macro row and in the east region, and the eight SRAM macros along the north edge" width="600">

Run rt-15, the layout of main (228.42 × 151.20 µm die), finished and signed off: each unit's cells in a colour of their own (a cell that synthesis left without its unit's name takes the unit of most of its neighbours), the eight SRAM macros in grey along the north edge. runs/rt-15-tree.png shows its core_clk tree and runs/rt-15-lane-trees.png its four lane trees. Release 1.1's finished design is runs/rt-12-units.png and release 1.0's runs/rt-06-units.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the chip-level notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.0 is commit c3a31f3, and it is **signed off**: `make signoff` from an empty build folder at that commit ended SIGNOFF PASS with every own check passing, and `signoff run signoff/ppmd.toml --release` on its build ended SIGNOFF PASS (runs/release-1.0.rst, figures of run rt-06). Its die of 37,294.5 µm² at 48.7% routed utilization misses the specification's later goal of at most 34,991 µm² for 52%. Release 1.0 stays rebuildable: clone the repository at c3a31f3 and run `make signoff` there from an empty build folder.

Release 1.1 puts the design into a 228.42 × 151.20 µm die (34,537 µm²) and adds the two RTL fixes of runs/bench-02.rst. It is **signed off** in run **rt-12** (runs/rt-12.rst): `make gds` and `make views` from an empty build folder with the flow of commit dc3d42d, its views committed to release/ (commit 64b430f, flow key ca14d5a75233), then `make signoff SIGNOFF_FLAGS=--record` at 64b430f ended SIGNOFF PASS with 29 checks passed, every own check passed, and `signoff run signoff/ppmd.toml --release` on the same build ended SIGNOFF PASS with 30 checks passed. Every stage key of rt-12's build equals that of 64b430f, so that sign-off rebuilt nothing. Release 1.1 is commit 4ee6ec4: its release run, `make signoff` from an empty build folder in a fresh clone at that commit, took 1 h 32 min, built databases equal to rt-12's and ended SIGNOFF PASS with 30 checks passed, `record` among them, with every own check passing, and `--release` on its build ended SIGNOFF PASS with 30 checks passed (runs/release-1.1.rst, with its clock-tree and Gray reports runs/release-1.1-clock-trees.txt and runs/release-1.1-gray.txt). Run rt-13 (runs/rt-13.rst) rebuilt rt-12's layout after a comment change in the RTL and gave the same figures. The earlier candidates missed: rt-10 on two slew pins and on core_clk skew at FF in the own clock report, rt-11 in its ECO's route rounds (runs/rt-10.rst, runs/rt-11.rst). Release 1.1 has the deskew fault that main mends.

Main mends a fault of deskew search (runs/bench-03.rst). A write that lowered `AM_PERIOD` below a marker hold already under way let that lane keep its marker until its hold count wrapped, so the other lanes could reach the next marker and deskew could lock across two markers. Commit 859830b ends the hold when the count reaches or passes the limit. The testbench's `period_change` run, in the extra bench, fails on the RTL before that commit and passes after it. Run **rt-14** (runs/rt-14.rst) laid the mended RTL out from an empty build folder and signed off, with `--record` and with `--release`, but missed the own floorplan check on lane 1's pointer group (20.5 µm against 20 µm). Run **rt-15** (runs/rt-15.rst) gathers each lane's Gray pointers and synchronizers at placement (commit a2f2541) and is the layout of main, **signed off**: release/ holds its views since commit 1bfe706 (flow key 7785879a7f09), `make signoff SIGNOFF_FLAGS=--record` there ended SIGNOFF PASS with 29 checks passed and every own check passed, and `signoff run signoff/ppmd.toml --release` on that build, with an output folder of its own, ended SIGNOFF PASS with 30 checks passed, `record` among them. rt-15 reused rt-14's synthesis, floorplan and power grid, whose inputs are the same. No release number was cut for it. Every figure below is from rt-15's sign-off at 1bfe706 unless its row names another run. Timing is at SS (0.63 V, 100 °C) in the functional mode with the 5% derates and the setup uncertainties.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| core_clk setup | 1.0 ns period | +5.10 ps (`u_ted.lead_slope_q[7]` to `u_ted.step_shifted[9]`); +210.8 ps at TT, +266.8 ps at FF; shift mode +219.0 ps | rt-15 sign-off | yes |
| lane0_clk to lane3_clk, hk_clk setup | 2.0 ns and 10 ns periods | met in every mode and corner | rt-15 sign-off | yes |
| Hold | SS, TT and FF, both modes | +24.6 ps at SS, +11.7 ps at TT, +5.06 ps at FF | rt-15 sign-off | yes |
| Clock insertion and skew | at most 350 ps and 80 ps in every domain | core_clk 272.0 ps latest and 57.9 ps skew at SS, 175.9 ps and 34.8 ps at FF (own clock report); worst skew 54.8 ps in sign-off's `clocks` check, which passed all 40 items; clock slew 37.4 ps | rt-15 sign-off | yes |
| Throughput | at most 5,025 cycles per 1,000 symbols | 5,001.2 | rt-15 sign-off bench | yes |
| Loop and equalizer latency | at most 11 and 5 cycles | RTL assertions hold in all 12 bench runs and the 4 extra runs, within the `NCO_STEP` limit that doc/interface.rst gives at short marker periods | rt-15 sign-off bench, `make extra-bench` at a31eb46 | yes, in simulation |
| Outline | 3:2, 52% routed utilization, die area at most 34,991 µm² | 221.94 × 147.96 µm core, 228.42 × 151.20 µm die (34,537 µm²), 52.5% utilization (8,819.3 µm² of cells and 8,426.9 µm² of macros) | rt-15 sign-off | yes |
| Slew and capacitance | 320 ps, 23.04 fF | no pin over; worst slew 316.2 ps at FF and 302.4 ps at SS (`_073029_/A`), worst capacitance 13.05 fF | rt-15 sign-off | yes |
| Routing | no overflow, no router marker | no global-route overflow; no marker, short or open on the finished design | rt-15 sign-off | yes |
| IR drop | 3% per rail | 1.76% on VSS (12.3 mV), 1.69% on VDD (11.8 mV) | rt-15 sign-off | yes |
| DRC, LVS | no class beyond a stock block's | LVS passes; no judged DRC marker in the 74 of 368 windows that the deck ran on | rt-15 sign-off | yes |
| Power | 8 mW per 256x128 and 5 mW per 256x64 macro assumed | 93.5 mW over the workload at TT, 74.6 mW of it in the macros (estimate, typical-only macro views) | rt-15 sign-off | recorded |
| Instances | about 58,000 synthesized cells and 70,000 to 76,000 placed instances | 61,484 synthesized cells; 68,161 placed instances without fill: 58,040 logic (7,948 flip-flops), 4,651 repair, 1,217 clock, 1,048 hold, 349 port, 26 scan, 2,822 taps and 8 macros. Below the planned range, because hold repair needed 1,048 buffers where the plan allowed for about 4,000 | rt-15 sign-off, `make instance-count` | an estimate, not a limit; below its range |
| Own checks | the project's own checks | scan shift (13 chains, 7,936 flip-flops flush), four-state on the RTL and the netlist, clock report, floorplan and SLVT share (17.7% of 65,318 cells) pass | rt-15, 1bfe706 | yes |
| Flow time | `make signoff` from an empty build folder within 6 hours | 1 h 32 min in all: 1 h 5 min to the GDS, 7 min of views, 10 min 46 s of sign-off and 9 min 15 s of own checks | release run at 4ee6ec4 | yes |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table with its reviews, the last of them on the frame-lock check.
- The bit-accurate reference model and its 54 tests, the frame-lock study (`model/frame_study.py`), and the generated cases in tests/cases/.
- The full-size RTL at 4 slots per cycle, every unit of the plan, with SRAMs, clock gates and synchronizers behind their wrappers. Four slots per cycle is the only setting that meets the throughput goal, because three would give about 6,700 cycles per 1,000 symbols.
- Frame-lock supervision (RTL commit 4bcb916) and the flush that lets started symbols finish.
- The testbench: 12 runs and 4 extra runs, all passing bit for bit against the model, with 100% of the RTL's lines and branches and the mutants above their bars. Sign-off's gate-level check passes the 12 runs on rt-15's synthesized and final netlists.
- Deskew search at short marker periods and the core reset at a read (runs/bench-02.rst): a lane in search holds its marker for `AM_PERIOD` core cycles, at most 20, so deskew locks again after a lane reset at periods of 16 to 19, and locks on the right marker with a lane 8 words behind at 20, with no lane overflowing in the searches of those runs. The register port loads its read data at every edge at which the acknowledge can rise. Three runs of the testbench (`make extra-bench`, an extra bench of the sign-off, because its bench holds twelve runs) and `make reset-race`, which splits the core reset's arrival at the port's registers in a gate-level simulation, fail on the RTL of 4bcb916 and pass on that of 952f9a7. CI runs both.
- Deskew hold after an `AM_PERIOD` write (runs/bench-03.rst): a lane in search gives up its marker once its hold count reaches or passes the limit, so a write that lowers `AM_PERIOD` below a hold under way ends that hold at once. No other running count in the RTL is compared with a limit that a write can lower while it runs. The `period_change` run of the extra bench resets lane 2 in lock, changes the stream's marker period from 20 to 16 words, writes `AM_PERIOD` = 16 and releases the lane while the write is in progress, in six episodes, and compares every symbol after each relock with the model. It fails on the RTL of 8f5df02 in three episodes, where deskew locked across two markers, and passes on that of 859830b. CI runs it.
- The documents state the loop bound's limit on `NCO_STEP` at short marker periods, the outputs at the first edge of a reset, the register port's access time by its edges, the `TAPn` read just after a record, the reset value of `STATUS` (0x08), and when a lane can overflow in deskew search.
- The planned core_clk tree, with clock gates cloned and sized before the tree, the SRAMs clocked at a planned lead and a Vt skew repair at the tree stage. In rt-06 every clock domain meets its insertion and skew limits after routing.
- Hold repair by path class, and scan chains ordered by clock leaf after the tree: 850 hold buffers at the tree stage and 953 after global routing, no class above 1,000 (rt-06).
- Layout of the mended RTL (the deskew hold and the register port's read data): rt-12 (runs/rt-12.rst) signs off with the flow of dc3d42d. Its ECO copies each routed net's wire before the repairs and gives an unchanged net its wire back where the resizer's Vt swaps took it off (307 nets in rt-11 and rt-12), so it routed no net, and it lifts the early core_clk branches against a target at SS and one at FF, which brought the own clock report's core_clk skew at FF from 83.5 ps (rt-10) to 64.9 ps. Global routing and the ECO keep M2 and M3 out of the strip north of the core, where rt-10's two slew misses lay. rt-15 (runs/rt-15.rst) lays out the deskew hold mend of 859830b with each lane's Gray pointers and synchronizers gathered at placement, and signs off with every own check passing. Its ECO routed 33 nets in four rounds (rt-14: 15 nets in two).
- Closure: rt-06 met setup, hold, slew, capacitance, routing, DRC, LVS and IR drop at sign-off, and all own checks passed, with the flow of commit 79535d7: global routing repairs setup to zero, the timing ECO on the routed design keeps every unchanged wire (92 nets routed in seven rounds, 21 minutes) and feeds a scan-enable load over the slew limit from a nearer branch of the tree (runs/rt-06.rst).
- Global routing on layer values fitted to extraction (runs/gr-01.rst): rt-10's stage took 10 minutes with 31 s of setup repair, against 36.7 minutes in rt-08. Detailed routing took 33 minutes in rt-09 and rt-10 against 82 in rt-08 with the same first-pass count, so machine load set rt-08's time.
- Flow time: `make signoff` from an empty build folder took 1 h 32 min at 12 threads in release 1.1's release run (synthesis 1 min, placement 9 min beside another sign-off, clock trees 6 min, global routing 7 min, detailed routing 34 min, ECO 4 min, finishing and GDS 2 min, views 7 min, sign-off 11 min, own checks 9 min), 1 h 16 min to the GDS in rt-14 from an empty build folder, and 2 h 31 min in rt-06 (synthesis 2 min, placement 7 min, clock trees 13 min, global routing 38 min, detailed routing 37 min, ECO 21 min, finishing and views 10 min, sign-off 12 min, own checks 10 min).
- Hand-off views: the LEF abstract with supply pins on M8 and M9, both netlists, SPEF, the SDC of each mode and a Liberty model for each mode at SS, TT and FF, with a check of pin sides, obstructions and arcs (`make check-views`). release/ holds the abstract and the six models of run rt-15 (flow key 7785879a7f09), and sign-off's `rebuilt` check compares them with the views it has just built. Release 1.1's views (run rt-12, flow key ca14d5a75233) are in release/ at 4ee6ec4. Release 1.0's views (flow key 1142311a5f38) are in release/ at c3a31f3, where its release run rebuilt them equal.
- Release 1.1 (4ee6ec4): its release run from an empty build folder read SIGNOFF PASS with every own check passing (runs/release-1.1.rst).
- Release 1.0 (c3a31f3): its release run from an empty build folder and the `--release` sign-off of that build both read SIGNOFF PASS, and its clock-tree and Gray-pointer reports are runs/release-1.0-clock-trees.txt and runs/release-1.0-gray.txt.
- The project's own checks, each seen to fail on a bad input: the floorplan and scan check, the scan shift simulation, the four-state simulation of the RTL and of a netlist, the clock-tree and Gray report, the SLVT share and the views check. All pass on rt-06, rt-12, rt-13 and rt-15. On rt-14 the floorplan check missed lane 1's pointer group, 20.5 µm long against 20 µm.
- CI: `.ci/run` on a fresh clone of commit be72cce with an empty HOME passed in 578 s (9 min 38 s), with the four extra runs and reset-race. Earlier runs on fresh clones with an empty HOME passed in 623 s at a34ae19, 492 s at d1bfd65, 487 s at a39f14e and 520 s at 7a84349, and the CI run of commit 00b3279 passed in 477 s (7 min 57 s), inside the 20 minutes aimed at. The run of commit 5b541bc had taken 1,075 s.

Open:

- Earlier layouts of the mended RTL: rt-09 (runs/rt-09.rst) stopped in its ECO at -82.5 ps, because the speed script's netlist of the new RTL was 52 ps slower with no wire than that of release 1.0's RTL; rt-10 (runs/rt-10.rst), with the area script, failed sign-off on two slew pins and the own clock report on core_clk skew at FF; rt-11 (runs/rt-11.rst) did not converge in its ECO's route rounds. Why the resizer's Vt swaps took the wires off 307 nets in rt-11 and rt-12, 336 in rt-14, 423 in rt-15 and none in rt-10 was not found; the ECO now puts the wires back. Each net that had a wire before the ECO either gets its copy back or is routed again, but no step counts the nets left without a wire against that rule: the ECO's assembly stops only on a net that the edited design still lists as routed, so sign-off's check of open nets (0 of 66,301 in rt-15) is the guard for the rest.
- The ECO's route rounds routed 33 nets in four rounds in rt-15 and 15 in two in rt-14. Each of rt-15's checks also reported 7 markers that name only nets the ECO kept, which no round routes again and which sign-off's routing check does not report (see the item on those markers below).
- Hold margin at FF is +5.06 ps in rt-15, on the scan input `u_reassembly.third[47]/SI` (+4.76 ps in rt-12). The ECO's buffer repair starts only on a negative slack.
- dr-06 (runs/dr-06.rst) settled both ECO questions on rt-08: the ECO's and sign-off's slew readings agree exactly there (same extraction), and the kept-net markers of the ECO's checks lie on the router's tile edges, were present before the ECO, and are not errors that the flow's KLayout deck sees. Release 1.0's own routed database was not rebuilt to check its two lines.
- Setup margin is small: +5.10 ps at SS in rt-15, +0.24 ps in rt-14 and +5.71 ps in rt-12 (+10.16 ps in rt-06). In rt-14 the ECO's own extraction read +5.1 ps and the finishing stage's +0.2 ps on the sample window's fill path, and why the two differed there, but not in rt-12 or rt-15, was not found. The worst slew in rt-15 is 316.2 ps at FF on one of 59 loads of a `BUFx5`, 3.8 ps under the limit. The loop from the window's control through its fill logic into `u_nco.take` is the one that the speed script's netlist missed by 82.5 ps in rt-09. Pipelining that decision in the RTL was not tried.
- Synthesis maps the whole flat block in one ABC run, so a small RTL change can move every path: with the speed script, the deskew fix cost 52 ps with no wire on paths it does not touch (runs/rt-09.rst). The area script gave +172 ps with no wire for 1.9% more area, and a later RTL change can move it too.
- The global placer's timing-driven net weights change nothing in this flow: three weight settings gave exactly the same placement, and the placer read -4.5 ns on paths from `hk_clk` at each of its reweights (runs/rt-09.rst). Placement timing rests on the synthesized netlist and the two setup repairs of the placement stage.
- The symbol buffer's `bank_address` registers are legalized at the west end of the macro row, far from both their input logic (east strip) and their address pins, so their nets cross the 158 µm row with no site for a buffer under it. Sign-off reads 293.2 ps of slew on one of them, 27 ps under the limit. A placement change that moves such cells to the side of their nets was tried on rt-06's global placement and is not in the flow (runs/rt-06.rst).
- The ECO's route checks report markers that name only nets it kept (95 in rt-06's first check), which sign-off does not find on the finished design. dr-05 (runs/dr-05.rst) found 84 of those in one row already on the routed database before the ECO, with the same checker, lying on the edges of the router's work tiles; whether they are real errors that the router's own count misses or misjudgements of the checker run alone is open. The ECO's slew readings (up to 464.8 ps before its fix) are higher than sign-off's on the same pins, and the gap was not looked into.
- Detailed routing's first pass leaves about 14,600 markers (rt-06: 14,627), which the router clears in seven passes and 35 minutes. dr-04 read them (runs/dr-04.rst): two thirds are on M2, mostly end-of-line keep-outs and recheck windows, and their count follows the local cell area. The west zone beside the lane pins reaches 78 to 92% cell area after the tree stage, which adds 341 `BUFx16f` clock buffers of the lane trees (about five below each lane clock gate, whose word has 16 to 32 flip-flops) and 176 hold buffers there, and its 12 densest tiles hold 16% of the markers. Smaller buffers in the H-trees (runs/ct-02.rst) took up to 57 µm² out of that strip but left the first pass at 14,815 and 14,901 markers, so no fix is shown yet; a root buffer of `BUFx12f` there gave 7 ps more setup after global routing and is not yet in the flow. Room kept for the tree in the west zone at placement was not tried.
- Frame lock, known misses of the model study: an early first lock on the `tail` case's channel survives its first check in 55 of 100 cases, and late locks at 235 LSB (4 of 98) and 45 LSB (1 of 98) survive their first check; each is dropped at a later check. The `tail` channel can take up to 772 symbols to recover. The `late_lock` case gives the bench a late lock at 45 LSB from its own search that the first check keeps and the second drops, and the RTL matches the model there bit for bit. The `offsets` run writes `FRAME_LOG2` during a search and finds the search, the lock and the output unchanged, but no run checks that the value takes effect at the next deskew lock.
- A lane can overflow in deskew search while another lane is in reset, as the specification's Deskew and reassembly section states. The lost words lie behind a marker on which no lock can be made while a lane is in reset, and deskew locks on a later one. The `period_change` run drives the second case (lanes 0, 1 and 3 overflow while `AM_PERIOD` still differs from the stream's period), and every symbol after its relocks matches the model. No run drives the first (a lane ahead when lock ends), so the claim that no symbol is lost there rests on that reasoning.
- Weaknesses of the two RTL fixes (runs/bench-02.rst): no run puts the skew at the new limit below a period of 20 words (6 words at 16, for example); a hold of 18 or 19 cycles at a period of 20 would pass every run; a write that the core performs at the edge at which a core reset arrives is acknowledged while the register takes its reset value; nothing checks that the register port's read data never depends on the core reset without a register between. `make extra-bench` rebuilds the testbench with Verilator for its four runs (about 3 minutes), since the sign-off's bench check does not run an extra bench.
- Weaknesses found so far: the core half's wait for a new acknowledge in `ppmd_lane_rx` has no effect that a test can show; the lane units sit in the west zone in lane order but not beside their own pins (runs/pl-08.rst); the testbench and the four-state testbench instantiate the block with the same port list; the flush drains a fixed 12 cycles rather than when the pipeline is seen empty; the framer's hit search writes out again the four-way maximum of the decision unit instead of sharing one function; the scan order by leaf adds 50% of scan wire; the functional Liberty models give the late clock to output only; the `late_lock` case rests on one rare seed (2 of 2,334 late locks from the search survived their first check at its channel), so a change in how the channel generator draws its numbers would lose it, and the generator would then stop rather than write another case; the `FRAME_LOG2` write of `offset_06` lands inside the search by timing only.
- Weaknesses of the `period_change` run (runs/bench-03.rst): only three of its six moments reach the fault, within a window a few nanoseconds wide that depends on the testbench's clock phases, so a change to the stream layout, the lane clock phases or `hk_clk` needs the moments measured again; the `LANE_OVERFLOW` bits are sticky and already set by the allowed overflows before each relock, so the check after the relock sees a new overflow on lane 2 only; a relock on either of two markers is accepted; no final register reads are compared; it does not exercise lane clock wander, a skew above one word, another lane than lane 2, another change of period, a write that raises `AM_PERIOD` or another `sm_ready` duty. In one of its episodes the old RTL's long hold caused only overflows before the relock, which the run cannot tell from the allowed ones.
- rt-05's build folder, with its sign-off reports and its second ECO pass, was lost when the machine was replaced; runs/rt-05.rst keeps the figures read from it before.

Seven mutants survive in the draw of the mutants check at 9d3fd6f, and the same seven at a2b2314 and 1bfe706, and no legal input can expose them: a basepoint constant in `u_farrow3`, the write-side capture reset in `ppmd_lane_rx` (two mutants), bit 22 of the NCO's upper step clamp, the reset value of the window's flush pulse, the start-position compare of the framer's drop sequence, and bit 2 of `AM_PERIOD` in the deskew hold, which matters only at periods below 16. runs/bench-01.rst, runs/bench-02.rst and tests/cases/README.rst give the reasons. Both bars are met by the design's own bench alone (26 of 30 and 17 of 20).

RTL was frozen at commit 3190025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Commit 350f1f2 wrote out the selects that Icarus rejected. Commit 4bcb916 adds the frame-lock check and the new flush, for the `misframe` case that stayed wrong to its end and the review of the frame-lock check. Commit 56032b7 loads the register port's read data at every core edge at which the acknowledge can rise, for `make reset-race`, and commit 952f9a7 lets a lane in deskew search give up its marker after `AM_PERIOD` core cycles, at most 20, for the three runs of `make extra-bench` (runs/bench-02.rst). Commit 859830b ends that hold when its count reaches or passes the limit, for the `period_change` run (runs/bench-03.rst).

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs `signoff run signoff/ppmd.toml --only lock,design,bench,coverage,mutants` (the testbench on the RTL against the reference model, coverage and the mutants), the four extra runs of the testbench (`make extra-bench`), the reference model's own tests, the register port's reset race (`make reset-race`), the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check together with its test on a bad floorplan. The flow runs at 12 threads, fixed in the Makefile.

CI places the design with `make ci-place`, which runs the placement stage with `CI_PLACE=1`. This leaves out the two rounds of setup repair, because CI does not judge slack, and keeps everything else: the constraint and supply checks, scan stitching, the port and `scan_out` buffers, electrical repair and legal placement. The database goes to `build/ppmd/ci/`, so the clock tree stage never starts from it. You can point the floorplan and scan check at it with `FLOORPLAN_DB=build/ppmd/ci/4_place.odb`.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds` | the flow's stages, each restarted only when the content of its inputs changes; databases in `build/ppmd/`. `eco` delays early `core_clk` branches and repairs slew, setup and hold on the routed design with extracted parasitics, Vt swaps first, routes only the nets that it changed, with every other wire held, checks the result with the router's checker and routes the nets of its markers again, and repairs once more on the extracted result if a miss is left (`ECO_ROUNDS`, `ECO_PASSES`) |
| `make views` | the hand-off views in `build/ppmd/views/`: GDS, the LEF abstract, the netlist for simulation and the one for LVS, SPEF, both SDC files and a Liberty model for each mode at SS, TT and FF, each model written in an OpenROAD session of its own with one corner loaded and without the SDC's driving cell, so that the integrator's driver is not counted twice |
| `make check-views`, `check-views-test` | pin sides, obstructions, supply pins and port arcs of the views, and the check failing on broken views |
| `make release-views` | copies the checked LEF and Liberty models into `release/`, which sign-off compares with the views it has just built |
| `make clock-tree-report`, `gray-report` | the clock-tree report (insertion, skew, latest and earliest sink, clock-pin slew per domain) and the Gray-bus report (every bit's delay and the skew of each bus), at SS and FF, with the limits beside each figure |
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
| `make extra-bench` | builds the testbench with Verilator and runs the plusargs of the `[[extra_bench]]` entry of signoff/ppmd.toml (deskew search at short marker periods), each to BENCH PASS |
| `make reset-race` | the register port in Icarus with each branch of the core reset's fanout late in turn, on two Yosys netlists (`tests/reset_race.py`) |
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

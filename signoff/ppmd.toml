include = "signoff/ppmd.limits.toml"
design = "design.json"

# The checks of 67,000 cells take several times the stock time-outs.
patience = 4

# An earlier database can be judged with -D stage=5_cts, for the checks that need no routing.
[vars]
stage = "6_final"

[files]
synth = "build/ppmd/synth.v"
odb = "build/ppmd/$stage.odb"
gds = "build/ppmd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]

# An abutting block drives every input, clocks included, through a mid-size buffer, and every
# output sees 10 fF: two or three gate inputs and up to 40 um of wire to the next block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode keeps the functional port budgets. The tester drives the resets, which the reset
# synchronizers pass straight through while scan_mode is high, with 3 ns.
[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "lane*_valid"
modes = ["shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "sm_data*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sm_valid"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sm_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

# The scan ports have 30% of their chain clock's period outside the block in both modes.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 30.0]

# The kit's models OR a write into the old word, so simulation uses models that replace it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Deskew at short marker periods: lane resets with the lanes in phase, a lane clock that starts
# late, a lane reset with lane 0 just under 8 words behind, and a lane reset across a change of the
# marker period from 20 to 16 words with AM_PERIOD written while the lane leaves reset. The design's
# bench already has its twelve runs, so these run as a second bench of the same top.
[[extra_bench]]
top = "ppmd_tb"
files = ["tb/ppmd_tb_clock.sv", "tb/ppmd_tb_lane.sv", "tb/ppmd_tb.sv"]
plusargs = ["+test=short_period_relock", "+test=late_lane_clock", "+test=lagging_lane_reset", "+test=period_change"]

# The placement stage swaps every flip-flop but the reset synchronizer stages for its scan twin
# and stitches 13 chains from scan_in to scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# No register has a field above bit 23, so the top byte of a write has nowhere to go.
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no field in bits 31 to 24, and writes there are dropped"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray", "u_lane_rx*.read_pointer"]
gated_by = ["u_lane_rx*.u_hold_sync.q", "u_lane_rx*.in_reset"]
reason = "Gray-coded buffer pointers into two-stage synchronizers, cleared while the core holds the lane or the lane is in reset; synthesis shares the top bit of the read pointer between its Gray and binary forms"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.overflow_lane", "u_lane_rx*.request", "u_lane_rx*.write_ack", "u_reg_port.core_ack", "u_reg_port.request_level"]
reason = "level flags of the lane restart handshake and of the register request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.gen_word[*].stored"]
to = ["u_lane_rx*.word"]
reason = "elastic buffer words are read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data"]
reason = "the request fields are held on hk_clk while the request level is high and are used on core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data_held"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is loaded on core_clk at every edge at which the acknowledge can rise, the last time at the edge at which it rises, and is taken on hk_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hk_rst_n", "lane*_rst_n"]
reason = "asynchronous reset inputs, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_hk_reset_sync.stage2", "u_lane_rx*.u_lane_reset_sync.stage2"]
reason = "a domain's synchronized reset reaches another domain only through a two-stage synchronizer there"

# The released abstract and models must be the ones that this run builds from its final database.
[[rebuilt]]
committed = "release/ppmd.lef"
built = "build/ppmd/views/ppmd.lef"

[[rebuilt]]
committed = "release/ppmd_*.lib"
built = "build/ppmd/views/ppmd_*.lib"

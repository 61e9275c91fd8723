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

# The placement stage swaps every flip-flop but the reset synchronizer stages for its scan twin
# and stitches 13 chains from scan_in to scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

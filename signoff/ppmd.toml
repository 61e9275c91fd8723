include = "signoff/ppmd.limits.toml"
design = "design.json"

[files]
synth = "build/ppmd/synth.v"
odb = "build/ppmd/6_final.odb"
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

# The kit's models OR a write into the old word, so simulation uses models that replace it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

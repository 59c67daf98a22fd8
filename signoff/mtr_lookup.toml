include = "signoff/mtr_lookup.limits.toml"
design = "designs/mtr_lookup.json"

[files]
synth = "build/mtr_lookup/1_synth.v"
odb = "build/mtr_lookup/12_final.odb"
gds = "build/mtr_lookup/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_lookup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_lookup.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.v"]

# SRAMs of the other partition, which the top's testbench also builds
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# Partition budgets, one set for every placement (specification, section Partition port budgets)
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [-0.04, 0.300]
output_ns = [-0.04, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

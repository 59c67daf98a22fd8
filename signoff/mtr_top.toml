include = ["signoff/mtr_top.limits.toml", "signoff/mtr_top.bumps.toml"]
design = "designs/mtr_top.json"

# Partition outputs
[vars]
lookup = "build/mtr_lookup"
meter = "build/mtr_meter"

[files]
synth = "build/mtr_top/1_synth.v"
odb = "build/mtr_top/12_final.odb"
gds = "build/mtr_top/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.v"]

# Ports that the interface leaves unused (Egersund-MTR interface, sections
# Descriptor interface, Verdict interface and AXI4-Lite slave)
[[allow]]
what = "unread_input"
names = ["desc_data[144]", "desc_data[145]", "desc_data[146]", "desc_data[147]", "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "descriptor bits [159:144] are spare and ignored; AXI address bits [1:0] are ignored"

[[allow]]
what = "constant_output"
names = ["verdict_data[37]", "verdict_data[38]", "verdict_data[39]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "verdict bits [39:37] are always 0; the slave answers only OKAY (0b00) or SLVERR (0b10)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# Scan inputs into the partitions in functional mode. The functional constraints
# take their setup paths out (specification, section Timing constraints), so the
# crossings check reads them as asynchronous; they reach only scan flops' SI pins,
# whose muxes scan_en = 0 closes (make scan-in-proof), and shift mode times them.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lookup.scan_in", "u_meter*.scan_in"]
modes = ["func"]
reason = "scan data, read only through the SI pins of scan flops while scan_en is 0; timed in shift mode"

# Hardened partitions; their views come from each partition's own flow
[[macro]]
name = "mtr_lookup"
lef = "$lookup/views/mtr_lookup.lef"
gds = "$lookup/12_final.gds"
lib = { slow = "$lookup/views/mtr_lookup_ss.lib", typical = "$lookup/views/mtr_lookup_tt.lib", fast = "$lookup/views/mtr_lookup_ff.lib" }

[[macro]]
name = "mtr_meter"
lef = "$meter/views/mtr_meter.lef"
gds = "$meter/12_final.gds"
lib = { slow = "$meter/views/mtr_meter_ss.lib", typical = "$meter/views/mtr_meter_tt.lib", fast = "$meter/views/mtr_meter_ff.lib" }

# Egersund-MTR top, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock; the divider keeps running in shift
# Defined on the output of the divider's kit buffer rather than on the register
# itself, because a generated clock on a register output stops the tree builder.
set divider_buffer [get_cells -filter "ref_name =~ BUF*" *divider*]
if {[llength $divider_buffer] != 1} {
  error "expected one buffer in the clock divider, found [llength $divider_buffer]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins -of_objects $divider_buffer -filter "direction == output"]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Derates for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_period 10000
set axi_period 20000
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Scan chains and enable, south edge; the tester drives and samples them on clk
# scan_en is high through a shift, but is timed as an input rather than held by case
# analysis: a port held constant starts no path, and the timer passes no clock edge
# through an ICG whose SE is held at 1, which would leave its tree and the shift paths
# into the gated registers untimed. The functional paths are timed here as well, at
# the shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# AXI4-Lite slave on the divided clock, at half its period
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max [expr {0.5 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.5 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Every other port at half the core period
set core_inputs [get_ports {rst_n axi_rst_n desc_valid desc_data[*]}]
set core_outputs [get_ports {desc_ready verdict_* axi_phase}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

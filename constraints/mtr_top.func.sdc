# Egersund-MTR top, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock, divided by two from the divider register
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

# Hold the scan enable low in functional mode
# Its 6,000 loads across the outline and the SI paths are timed in shift mode at
# 10 ns. The flow repairs their hold with this case analysis lifted.
set_case_analysis 0 [get_ports scan_en]

# Derates for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 3 [get_ports desc_ready]
set_load 10 [get_ports verdict_*]

source /opt/signoff/sdc.tcl
set core_period 941
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Descriptor port, west edge; the parser abuts
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 376 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 376 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Verdict port, east edge, across a channel to the queue manager
set_output_delay {*}$core -max 470 [get_ports verdict_*]
set_output_delay {*}$core -min 0 [get_ports verdict_*]

# AXI4-Lite slave, north edge, on the divided clock
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1035 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1035 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets, AXI phase and scan ports, at half the core period
set half_inputs [get_ports {rst_n axi_rst_n scan_en scan_in[*]}]
set half_outputs [get_ports {axi_phase scan_out[*]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $half_inputs
set_input_delay {*}$core -min 0 $half_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $half_outputs
set_output_delay {*}$core -min 0 $half_outputs

# Scan inputs carry no functional data
# With scan_en held at 0, every scan flop loads D and ignores SI, and the scan_in ports
# reach nothing but SI pins (make scan-in-proof), so their setup paths are false here.
# The kit's setup arcs on SI are unconditional. Hold from the ports stays checked.
set_false_path -setup -from [get_ports scan_in*]

# Meter partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sub-banks have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads as at the top's stations
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The chains and scan_en get 40% of the period each way. scan_en is high through a shift
# and is timed as an input, not held by case analysis: a port held constant starts no path,
# and the timer passes no clock edge through an ICG whose SE is held at 1, so its tree and
# the shift paths into the gated registers would go untimed. Its minimum keeps the
# functional -40 ps, since its tree and the clock's do not change with the period. The
# other ports keep their functional budgets for the same reason.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set chain_in [get_ports scan_in*]
set scan_enable [get_ports scan_en]
set chain_out [get_ports scan_out*]
set inputs [get_ports {mt_req_* rst_n}]
set outputs [get_ports mt_rsp_*]
set_input_delay {*}$outside -max 4000 $chain_in
set_input_delay {*}$outside -min 0 $chain_in
set_input_delay {*}$outside -max 4000 $scan_enable
set_input_delay {*}$outside -min -40 $scan_enable
set_output_delay {*}$outside -max 4000 $chain_out
set_output_delay {*}$outside -min 0 $chain_out
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min -40 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min -55 $outputs

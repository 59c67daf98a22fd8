# Meter functional constraints with scan_en held at 1, so that every clock gate is
# held open and the registers behind the gates are untimed; the constraint check
# must stop on it. Copied from the meter's functional constraints, with the case
# analysis at the end.

# Core clock
create_clock -name clk -period 941 [get_ports clk]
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
# Inputs come from a station register beside the pin edge: about 60 ps clock to output,
# 20 ps of wire, 30 ps of tap mismatch and 15 ps of tree variation arrive near 125 ps,
# budgeted at 300 ps. Outputs must arrive by 941 - 28 - 450 = 463 ps, leaving the top
# 450 ps to its station. The minimum of -40 ps covers 30 ps of tap mismatch and 5% of a
# 250 ps branch, so the partition itself holds the boundary's hold margin. Outputs are held
# 15 ps later still (-55 ps): the partition alone cannot see the early derate on the H-tree
# ahead of its clock port (5% of up to 250 ps at the lookup's branch) nor the top's load on
# its output buffers, which together bring an output about 15 ps earlier against the
# copy's mean clock in flat timing than in the partition's own timing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {mt_req_* rst_n scan_en scan_in*}]
set outputs [get_ports {mt_rsp_* scan_out*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min -40 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min -55 $outputs

# The bad input: every clock gate held open
set_case_analysis 1 [get_ports scan_en]

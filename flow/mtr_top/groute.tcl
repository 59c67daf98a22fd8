# Top global routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 9_cts
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route signals on M2 to M7 and clock nets above the leaves on M6 and M7, the
# H-tree's layers. The router takes its clock nets from the timer, so the local
# trees' upper nets keep to M6 and M7 as well. The spine stays congested after 50
# extra iterations, and the router then drops the trees' non-default rules net
# by net and starts again, for hundreds of iterations; the rules are dropped
# here, and the remaining overflow is left to detailed routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $route_iterations
estimate_parasitics -global_routing
flow_report 10_groute_first

# Repair with the routes' parasitics, then legalize and reroute what moved. Hold
# between clk and axi_clk is left out, because both corners are loaded (see the
# clock tree stage); it is repaired at each corner alone after routing. The
# do-not-touch cells are released for hold repair (RSZ-3009), the kit's delay cells
# serve hold repair alone, and no buffer is removed.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
repair_design
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks clk]
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
top_check_sides
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# Connect supplies while the do-not-touch cells are released, then hold them again
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies

flow_save 10_groute
estimate_parasitics -global_routing
flow_report 10_groute
top_report_paths 10_groute

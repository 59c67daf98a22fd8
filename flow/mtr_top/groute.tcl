# Top global routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 9_cts
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route signals on M2 to M7. OpenROAD has no layer range for a single net, so every
# clock net above the leaves keeps to M6 and M7 with the H-tree.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report 10_groute_first

# Repair with the routes' parasitics, then legalize and reroute what moved. The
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
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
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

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

# No repair on the routes' parasitics yet. On this congested route the worst
# setup path reads -686 ps at SS, and repair_design made no progress in 20
# minutes; timing is judged and repaired on the extracted layout instead.
flow_check_supplies

flow_save 10_groute
estimate_parasitics -global_routing
flow_report 10_groute
top_report_paths 10_groute

# Top detailed routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 10_groute
set reports $build/reports
file mkdir $reports

# Stop after two iterations. Global routing leaves overflow over the partitions
# and in the west channel, so the router would otherwise work through all 64
# iterations on markers that only a new floorplan removes; sign-off counts them.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -drc_report_iter_step 2 -droute_end_iter 2 -verbose 1

# Count the markers that the router left; sign-off judges them, so the stage goes on
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Detailed routing: $markers markers left"
set out [open $reports/11_route_markers.rpt w]
puts $out "route_drc_markers $markers"
close $out

flow_save 11_route

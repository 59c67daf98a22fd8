# Top route repair: the markers that the repaired top's detailed routing left

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
set ::clock_tree_built 1
set started [clock seconds]
read_db $build/11_eco.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports $build/logs

# A full route of the repaired top can stop with a few markers, each between a
# signal net and a supply shape of the grid (run record top-eco-route). The signal
# nets that the markers name lose their wires and are routed again among the kept
# wires, in the partitions' rounds of up to 8 iterations, three at most. With only
# a few nets to route, the router's first iterations, which keep every other net,
# leave it room around them. Without markers it is the repaired top unchanged.
set drc_report $reports/eco_drc.rpt
if {![file exists $drc_report]} {
  flow_fail "no marker report of the repaired top's routing: $drc_report"
}
lassign [repair_markers $drc_report] markers_before marked
set markers $markers_before
set cleared 0
if {$markers_before} {
  set cleared [repair_destroy_wires $marked]
  if {!$cleared} {
    flow_fail "$markers_before markers name no signal net with wires: $marked"
  }
  puts "Route repair: $markers_before markers, wires of $cleared nets removed: $marked"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # The rounds write their marker report in a folder of their own, so that the
  # routing stage's report, an input of this stage, stays as it was
  set reports $build/reports/fix
  file mkdir $reports
  set markers [repair_route]
  set reports $build/reports
}

set lines [list "route_markers_before_fix $markers_before" "nets_rerouted_fix $cleared" \
  "route_drc_markers $markers" "runtime_11_fix_s [expr {[clock seconds] - $started}]"]
set out [open $reports/11_fix.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
flow_save 11_fix

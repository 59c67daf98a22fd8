# Top post-route repair

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
set ::clock_tree_built 1
set started [clock seconds]
set step $::env(TOP_ECO_STEP)
set stage_in $::env(TOP_ECO_IN)
set stage_out $::env(TOP_ECO_OUT)
set reports $build/reports
set touched_file $reports/11_eco_touched.txt
file mkdir $reports $build/logs
if {![file exists $build/11_route.spef]} {
  flow_fail "no parasitics of the routed database $build/11_route.spef"
}

# Open the checkpoint with the routed wires' parasitics. Nets that an earlier step
# changed keep their old parasitics or, when new, get placement estimates.
if {$step eq "hold"} {
  set corner $::env(FLOW_CORNER)
  top_read_corner $corner
  read_db $build/$stage_in.odb
  flow_read_sdc $::env(FLOW_SDC)
  flow_set_rc
  set scenes [list $corner]
} else {
  top_open $stage_in
  set scenes {ss ff}
}
set_dont_use $kit_dont_use
set block [ord::get_db_block]
if {![grt::have_detailed_routes]} {
  flow_fail "$stage_in.odb has no detailed routing"
}
estimate_parasitics -placement
foreach scene $scenes {
  read_spef -corner $scene $build/11_route.spef
}
est::set_parasitics_src placement

# Release the do-not-touch cells for repair (RSZ-3009 on hold repair)
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
set before [repair_snapshot]
set lines {}

# Repair slew, capacitance and setup at SS on the routed parasitics. Hold between
# clk and axi_clk waits for the sessions of one corner each: with both corners
# loaded, axi_clk gets the SS latency up to the divider at FF as well.
if {$step eq "repair"} {
  repair_check_annotation $stage_in
  set slew_before [repair_slew_violations ss $reports/11_route_slew_ss.rpt]
  flow_report 11_eco_before
  repair_design -slew_margin 10
  set sized_up [repair_size_up_slew_drivers]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
  lappend lines "slew_violations_ss_before $slew_before" "slew_drivers_sized_up $sized_up"
}

# Repair hold at this step's corner with the level's margin; the kit's delay cells
# serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
if {$step in {repair hold}} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
  set_dont_use $hold_cells
  set changes [repair_changes $before]
  repair_legalize [concat [dict get $changes added] [dict get $changes resized]]
  top_check_sides
  foreach kind {added resized rewired} {
    lappend lines "cells_${kind}_$stage_out [llength [dict get $changes $kind]]"
  }
  lappend lines "cells_removed_$stage_out [dict get $changes removed]"

  # Append the nets whose pins changed, for the routing step
  set out [open $touched_file [expr {$step eq "repair" ? "w" : "a"}]]
  puts $out [join [dict get $changes touched] \n]
  close $out
}

# Route the nets that the repair steps changed. Their wires come off, and global
# routing of the whole design gives every net new guides: the incremental router
# marks only nets made in its own session, so the new nets of the earlier steps
# would get none. Detailed routing keeps the wires of the other nets.
if {$step eq "route"} {
  set report [open $touched_file]
  set touched [lsort -unique [split [string trim [read $report]] \n]]
  close $report
  set destroyed [repair_destroy_wires $touched]
  puts "Routing: wires of $destroyed of [llength $touched] touched nets removed"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_report_file $reports/congestion_eco.rpt -allow_congestion \
    -congestion_iterations $route_iterations
  set markers [repair_route]
  lappend lines "nets_rerouted $destroyed" "route_drc_markers $markers"
}

# Connect supplies while the do-not-touch cells are released, then hold them again
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies
flow_save $stage_out

# Add the step's figures to the stage report
lappend lines "runtime_${stage_out}_s [expr {[clock seconds] - $started}]"
set out [open $reports/11_eco.rpt [expr {$step eq "repair" ? "w" : "a"}]]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

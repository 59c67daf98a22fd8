# Top global routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 9_cts
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route the H-tree's long nets on M6 and M7 and everything else on M2 to M7. The
# router keeps every clock net that drives no register to the clock layers, and
# with the local trees' 900 nets there as well the first run did not converge.
# The local trees are therefore marked as signals while they are routed.
set htree_long {}
set list [open $build/htree_nets.txt]
foreach line [split [read $list] \n] {
  if {[string match #* $line] || [llength $line] < 3} continue
  if {[lindex $line 2] ne "any"} {
    lappend htree_long [lindex $line 0]
  }
}
close $list
if {![llength $htree_long]} {
  flow_fail "no long H-tree net in $build/htree_nets.txt"
}
proc groute_mark_local {type} {
  global htree_long
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set current [$net getSigType]
    if {$current ni {CLOCK SIGNAL} || [$net getName] in $htree_long} continue
    if {$type eq "SIGNAL" && $current eq "CLOCK"} {
      $net setSigType SIGNAL
      set ::groute_local_clocks([$net getName]) 1
      incr count
    } elseif {$type eq "CLOCK" && [info exists ::groute_local_clocks([$net getName])]} {
      $net setSigType CLOCK
      incr count
    }
  }
  puts "Global routing: $count local clock nets marked [string tolower $type]"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
groute_mark_local SIGNAL
global_route -congestion_report_file $reports/congestion.rpt -verbose
groute_mark_local CLOCK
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
groute_mark_local SIGNAL
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
top_check_sides
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
groute_mark_local CLOCK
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

# Top global routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/chains.tcl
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
# here. The stage reports the overflow that is left, and detailed routing
# starts only without any.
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

# Repair slew, capacitance and setup on the routes' parasitics, then hold, and
# legalize after each step with the moved nets routed again. Hold between clk and
# axi_clk was repaired one corner at a time after the tree: with both corners in
# this session, axi_clk gets the SS latency up to the divider at FF as well.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
proc groute_legalize {} {
  global legalize_displacement reports
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_displacement
  top_check_sides
  file delete $reports/congestion.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
}

# The H-tree's taps keep the trim of the clock tree stage, made on placement
# estimates. Trimming them again here on the route's parasitics, as the stage did
# up to commit 252c27e, moved them away from what the routed design reads: at
# commit 8eeb45e the global route put 231.7 ps at SS on the west branch's end at
# the strip's first delay stage, against 144.4 ps on placement estimates and
# 153.8 ps in the final extraction, so the strip's tap read 105 ps late, lost six
# stages and ended 115 ps ahead of the top's registers at sign-off (run record
# top-strip-keepouts).

# The clock gate clones join scan_en's nets, which the functional case analysis
# holds constant, and repair_design leaves a constant net alone: the dispatch
# FIFO's clone SE pins read 828 ps of slew at SS after routing (run record
# top-route-adjustment). Its nets are repaired with the case lifted.
repair_design
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
groute_legalize
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
groute_legalize
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
top_repair_hold $hold_margin_ps
set_dont_use $hold_cells
groute_legalize

# Relieve the gcells that still overflow: the cells in and around each get two
# sites of padding on both sides, are legalized, and their nets routed again, in
# up to three rounds. On the partitions' new views the stage had stopped twice on
# one or two such gcells in the spine; one round cleared both (run record
# top-clock-tree-trials).
proc groute_overflow_boxes {file} {
  set boxes {}
  if {[file exists $file]} {
    set report [open $file]
    set text [read $report]
    close $report
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}
set dbu [$block getDbUnitsPerMicron]
set padded_cells {}
set last_count ""
for {set round 1} {$round <= 3} {incr round} {
  set boxes [groute_overflow_boxes $reports/congestion.rpt]
  if {![llength $boxes]} break
  # The relief is for a few gcells: with 80 (clock gate clones on every entry of
  # the reorder buffer) padding 839 cells gave 86 gcells and then 220, and setup
  # fell from -82 to -223 ps (run record top-clock-gate-clones), so it stops
  # when there are more than 20 or a round left no fewer than the one before
  if {[llength $boxes] > 20 || ($last_count ne "" && [llength $boxes] >= $last_count)} {
    puts "Global routing: round $round, [llength $boxes] gcells over capacity, no relief"
    break
  }
  set last_count [llength $boxes]
  set cells {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {round(($x0 - 0.6) * $dbu)}]
    set y0 [expr {round(($y0 - 0.3) * $dbu)}]
    set x1 [expr {round(($x1 + 0.6) * $dbu)}]
    set y1 [expr {round(($y1 + 0.3) * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set b [$inst getBBox]
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      lappend cells [$inst getName]
    }
  }
  puts "Global routing: round $round, [llength $boxes] gcells over capacity, [llength $cells] cells padded"
  if {![llength $cells]} break
  set_placement_padding -instances [get_cells $cells] -left 2 -right 2
  lappend padded_cells {*}$cells
  groute_legalize
}
if {[llength $padded_cells]} {
  set_placement_padding -instances [get_cells [lsort -unique $padded_cells]] -left 0 -right 0
}
check_placement -verbose
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
flow_check_supplies

# Sum the overflow that the last route left. The router writes its congestion
# report only when a gcell overflows, so a finished route without one has none.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set report [open $reports/congestion.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $count
  }
  close $report
}
puts "Global routing: overflow $overflow"
set out [open $reports/10_groute_overflow.rpt w]
puts $out $overflow
close $out

flow_save 10_groute
estimate_parasitics -global_routing
flow_report 10_groute
top_report_paths 10_groute

# Top final ECO, second stage: the marker-spot step, outside the build
#
# Not run by make or CI. Up to commit 551a7eb this step stood in
# flow/mtr_top/final_eco_routed.tcl: it ran, switched on, in the trials on the top
# at commit 8eeb45e that the comment below gives, and from commit ab90d56 on it
# stood there switched off (clear_marker_spots 0). It is kept as it stood. It runs
# only inside that script's session at those commits (the routed database open,
# and $block, $build, $untouchable_names, $signal_layers, $clock_layers,
# $route_adjustment and the repair procedures set), and sets $markers_full,
# $marked, $moved, $cleared and $markers. The top placed at commit 677777f routes
# without markers, so the build no longer carries the step.

# Clear each marker's spot of cells, then route their nets and the marked ones again.
# On this top the markers sit beside the grid's stacks in the spine (x 185 and
# 196 um, y 76 to 79 um, among the dispatch FIFO's logic), where the route of the
# whole design left 6 after 20 iterations. Routing the marked nets again among the
# kept wires did not converge there: 7 iterations sat over 30 minutes on one worker
# at the first on guide tiles, twice, and rounds of 3 went from 6 markers to 106
# and 1,078. A hard placement blockage over each spot, 0.35 um wider on each side,
# moves the cells out for one legalization and then goes again. On this top that
# did not converge either: with 18 cells moved (7.6 um at most) and 62 nets routed
# again, the first of 3 iterations read 944 markers at 40%, so the step is off and
# the route's markers stay for sign-off to count.
set clear_marker_spots 0
set full_report $build/reports/final_eco/eco_drc.rpt
if {![file exists $full_report]} {
  flow_fail "no marker report of the final ECO's route: $full_report"
}
lassign [repair_markers $full_report] markers_full marked
set dbu [$block getDbUnitsPerMicron]
set spots {}
set handle [open $full_report]
foreach line [split [read $handle] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend spots [list [expr {round(($x1 - 0.35) * $dbu)}] [expr {round(($y1 - 0.15) * $dbu)}] \
      [expr {round(($x2 + 0.35) * $dbu)}] [expr {round(($y2 + 0.15) * $dbu)}]]
  }
}
close $handle
if {[llength $spots] != $markers_full} {
  flow_fail "[llength $spots] marker boxes for $markers_full markers in $full_report"
}
set markers $markers_full
set moved {}
set cleared 0
if {$markers_full && $clear_marker_spots} {
  set blockages {}
  foreach spot $spots {
    lassign $spot x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $untouchable_names} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      if {$inst ni $moved} {
        lappend moved $inst
      }
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -start_incremental
  repair_legalize $moved
  set nets $marked
  foreach inst $moved {
    set box [$inst getBBox]
    foreach spot $spots {
      lassign $spot x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        flow_fail "[$inst getName] still overlaps a marker's spot after legalization"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set cleared [repair_destroy_wires [lsort -unique $nets]]
  puts "Marker spots: [llength $moved] cells moved out, wires of $cleared nets removed"
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set reports $build/reports/final_eco_routed
  file mkdir $reports
  # A pin without access point (DRT-1231), on a cell that the move left alone, goes
  # once the wires of that cell's nets go too
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $reports/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/final_eco_maze.log \
      -droute_end_iter 3 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]
        || [set inst [$block findInst $inst_name]] eq "NULL"} {
      flow_fail "detailed routing of the marker spots' nets stopped: $message"
    }
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    set extra [repair_destroy_wires $names]
    incr cleared $extra
    puts "Marker spots: no access to $inst_name/$pin_name, wires of its $extra nets removed"
  }
  if {![file exists $reports/eco_drc.rpt]} {
    flow_fail "detailed routing wrote no marker report: $reports/eco_drc.rpt"
  }
  lassign [repair_markers $reports/eco_drc.rpt] markers marked
  puts "Marker spots: $markers markers left after the route"
}
set reports $build/reports
lappend lines "route_drc_markers_full $markers_full" "marker_spot_cells_moved [llength $moved]" \
  "marker_spot_nets_rerouted $cleared" "route_drc_markers $markers"


# Top final ECO, second stage: markers and setup on the new wires
#
# The first stage (final_eco.tcl) edits the routed top and routes the whole design
# again in detail on its guides, with each grid stack's split M6 pieces covered by
# one blockage. This stage takes its checkpoint and the router's marker report:
# 1. While markers stay, up to two more routes of the whole design, each with wider
#    guides for the nets that the markers name.
# 2. The stacks' blockages come off.
# 3. The routed top is extracted in a session of its own, and the cells of setup
#    paths under the margin take the SLVT flavour, which keeps their wires.

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/final_eco_procs.tcl
set ::clock_tree_built 1
set started [clock seconds]
set stage_in 11_final_eco_full
set stage_out 11_final_eco
set reports $build/reports
file mkdir $reports $build/logs
set lines {}

top_read_corner ss
read_db $build/$stage_in.odb
flow_read_sdc $::env(FLOW_SDC)
flow_set_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
if {![grt::have_detailed_routes]} {
  flow_fail "$stage_in.odb has no detailed routing"
}
set blockages [$block getObstructions]
if {![llength $blockages]} {
  flow_fail "$stage_in.odb has no stack blockages"
}
set drc_in $reports/${stage_in}_drc.rpt
if {![file exists $drc_in]} {
  flow_fail "no marker report $drc_in"
}
lassign [repair_markers $drc_in] markers marked
puts "Route: $markers markers after the first stage's route"
lappend lines "route_drc_markers_full $markers"

# 1. A net that a marker names gets wider guides near it: each of its guides within
# 2 um of a marker is copied one global routing cell wider all round, on its own
# layer and on the routing layers next to it, with via guides between them, so that
# the router can leave the track or the layer that the marker holds. Routing the
# marked nets again on their old guides, among the kept wires, left the same 2
# markers in three rounds, and routing the 379 nets within 3 um of the markers again
# on theirs left 92 after the first round (run record top-final-eco-hold); on the
# first stage's checkpoint of this version, the same kind of round stopped twice on
# pins without an access point (DRT-1231) on cells that no edit touched. So each
# pass routes the whole design again, as the first stage does, which has never
# stopped there.
proc final_eco_widen_guides {report nets margin_um} {
  global signal_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set die [$block getDieArea]
  set windows {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
  }
  close $file
  lassign [split $signal_layers -] bottom top
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set new {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach window $windows {
        lassign $window a b c d
        if {[$box xMin] <= $c && [$box xMax] >= $a && [$box yMin] <= $d && [$box yMax] >= $b} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set level [[$guide getLayer] getRoutingLevel]
      if {$level < $low} continue
      # One global routing cell: the guide's shorter side
      set cell [expr {min([$box dx], [$box dy])}]
      set rect [list [expr {max([$box xMin] - $cell, [$die xMin])}] [expr {max([$box yMin] - $cell, [$die yMin])}] \
        [expr {min([$box xMax] + $cell, [$die xMax])}] [expr {min([$box yMax] + $cell, [$die yMax])}]]
      for {set l [expr {max($level - 1, $low)}]} {$l <= min($level + 1, $high)} {incr l} {
        dict set new [list $l $l {*}$rect] 1
        if {$l < min($level + 1, $high)} {
          dict set new [list $l [expr {$l + 1}] {*}$rect] 1
        }
      }
    }
    foreach key [dict keys $new] {
      lassign $key l v x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findRoutingLayer $l] [$tech findRoutingLayer $v] [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr added
    }
  }
  return $added
}


set reports $build/reports/final_eco
file mkdir $reports
set drc_report $drc_in
set pass 0
while {$markers && $pass < 2} {
  incr pass
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set widened [final_eco_widen_guides $drc_report $marked 2.0]
  puts "Route, pass $pass: $widened wider guides for the [llength $marked] marked nets"
  lappend lines "route_pass_${pass}_marked_nets [llength $marked]" "route_pass_${pass}_guides_added $widened"
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set drc_report $reports/eco_drc_pass_$pass.rpt
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -output_maze $build/logs/final_eco_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
      flow_fail "detailed routing stopped: no access point on $pin (DRT-1231)"
    }
    flow_fail "detailed routing stopped: $message"
  }
  lassign [repair_markers $drc_report] markers more
  set marked [lsort -unique [concat $marked $more]]
  puts "Route, pass $pass: wires of $cleared nets routed again, $markers markers"
  lappend lines "route_pass_${pass}_markers $markers"
}
set reports $build/reports
lappend lines "route_drc_markers $markers"

# 2. The blockages were for the router only
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
lappend lines "route_m6_stack_blockages_removed [llength $blockages]"

# 3. Setup on the new wires
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
flow_save ${stage_out}_routed
estimate_parasitics -placement
read_spef -corner ss [repair_extract ${stage_out}_routed]
set setup_routed [expr {[sta::worst_slack_cmd max] * 1e12}]
set flavoured_routed [final_eco_setup_flavour $setup_margin_ps 6]
set setup_final [expr {[sta::worst_slack_cmd max] * 1e12}]
lappend lines [format "setup_ss_routed_ps %.1f" $setup_routed] "setup_cells_to_slvt_routed [llength [lsort -unique $flavoured_routed]]" \
  [format "setup_ss_final_ps %.1f" $setup_final]

global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies
flow_save $stage_out

lappend lines "runtime_${stage_out}_s [expr {[clock seconds] - $started}]"
set out [open $reports/$stage_out.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

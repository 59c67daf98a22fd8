# Top post-route repair

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl

# Sum the overflow in a congestion report; the router writes one only when a gcell
# overflows, so a route without one has none
proc top_eco_overflow {file} {
  set overflow 0
  if {[file exists $file]} {
    set report [open $file]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
      incr overflow $count
    }
    close $report
  }
  return $overflow
}

# Size up, one drive step a pass and for up to three passes, the driver of each
# register clock pin whose slew at this session's corner is over the given figure
# in ps. Returns the number of resizes.
proc top_eco_clock_slew {limit_ps} {
  global kit_dont_use
  set resized 0
  foreach pass {1 2 3} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin slew_max_rise] <= $limit_ps && [get_property $pin slew_max_fall] <= $limit_ps} continue
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
      }
    }
    set changed 0
    dict for {name pin} $drivers {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_[A-Z]+)$} $master -> stem drive tail]} continue
      # The next larger drive, of the same kind or, past the largest one, of the
      # plain kind (BUFx16f to BUFx24)
      set barred 1
      for {set size [expr {$drive + 1}]} {$size <= 24 && $barred} {incr size} {
        foreach candidate [list $stem$size$tail $stem$size[string trimleft $tail f]] {
          set barred [expr {![llength [get_lib_cells -quiet */$candidate]]}]
          foreach pattern $kit_dont_use {
            if {[string match $pattern $candidate]} {
              set barred 1
            }
          }
          if {!$barred} break
        }
      }
      if {$barred} continue
      replace_cell $name $candidate
      puts "Clock slew: $name sized up from $master to $candidate for $pin"
      incr changed
    }
    incr resized $changed
    if {!$changed} break
  }
  return $resized
}

# Move each clock leaf buffer that drives a register clock pin over the given slew
# in ps, at this session's corner, onto the centre of its registers when it stands
# more than 10 um from it, with the tree's dummy loads on its net. The tree builder
# left such drivers beside their dummy loads, up to 80 um from their registers,
# where even the largest buffer misses the slew limit on the wire's resistance
# (run record top-eco-guides). Returns the moved cells.
proc top_eco_clock_place {limit_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= $limit_ps && [get_property $pin slew_max_fall] <= $limit_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set moved {}
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]] && [$iterm getMTerm] eq [[$load getMaster] findMTerm CLK]} {
        lappend registers $load
      } elseif {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } else {
        set other 1
      }
    }
    if {$other || ![llength $registers]} continue
    set xs [lmap load $registers {expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}}]
    set ys [lmap load $registers {expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance <= 10.0} continue
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
      lappend moved $cell
    }
    puts [format "Clock place: %s moved %.1f um onto its %d registers, with %d dummy loads" $name $distance \
      [llength $registers] [llength $dummies]]
  }
  return $moved
}

# Detailed routing of the whole design, for up to 21 iterations: the routing
# stage's 16, which its route of the same floorplan needed to converge, and five
# more for the cells that the repair added. The router stops at the first
# iteration without markers. A stop on a pin without an access point (DRT-1231)
# fails the stage with the pin, which the router's own error message leaves out.
# Returns the markers left.
proc top_eco_route {} {
  global build reports
  set drc_report $reports/eco_drc.rpt
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
      flow_fail "detailed routing of the repaired top stopped: no access point on $pin (DRT-1231)"
    }
    flow_fail "detailed routing of the repaired top stopped: $message"
  }
  lassign [repair_markers $drc_report] markers marked
  puts "Detailed routing: $markers markers left"
  return $markers
}
set ::clock_tree_built 1
set started [clock seconds]
set step $::env(TOP_ECO_STEP)
set stage_in $::env(TOP_ECO_IN)
set stage_out $::env(TOP_ECO_OUT)
set reports $build/reports
file mkdir $reports $build/logs
# The routed database whose extraction the round reads, and the round's report
set routed $::env(TOP_ECO_ROUTED)
set round_report $reports/$::env(TOP_ECO_REPORT).rpt
if {![file exists $build/$routed.spef]} {
  flow_fail "no parasitics of the routed database $build/$routed.spef"
}

# Open the checkpoint with the routed wires' parasitics. Nets that an earlier step
# changed keep their old parasitics or, when new, get placement estimates.
if {$step in {hold clock}} {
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
  read_spef -corner $scene $build/$routed.spef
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

# Open an incremental global route in each edit session: the routed top's guides
# stay as they are, and the nets that the session adds or changes get guides of
# their own among them when it ends
if {$step in {repair hold clock}} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -start_incremental
}

# Repair slew, capacitance and setup at SS on the routed parasitics. Hold between
# clk and axi_clk waits for the sessions of one corner each: with both corners
# loaded, axi_clk gets the SS latency up to the divider at FF as well.
if {$step eq "repair"} {
  repair_check_annotation $stage_in
  set slew_before [repair_slew_violations ss $reports/11_route_slew_ss.rpt]
  flow_report 11_eco_before
  repair_design -slew_margin 10

  # Repair scan_en's nets with its case analysis lifted, as global routing does
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  set sized_up [repair_size_up_slew_drivers]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
  lappend lines "slew_violations_ss_before $slew_before" "slew_drivers_sized_up $sized_up"
}

# Size up the drivers of the clock pins whose slew at this step's corner (TT) comes
# within 3 ps of the 60 ps limit, in a session of its own ahead of that corner's
# hold repair, so that hold sees the new edges. In the hold session itself the
# resize left the parasitics inconsistent for repair_timing (EST-0104).
set moved {}
if {$step eq "clock"} {
  set moved [top_eco_clock_place 57.0]
  lappend lines "clock_cells_moved_$corner [llength $moved]"
  lappend lines "clock_drivers_sized_up_$corner [top_eco_clock_slew 57.0]"
}

# Repair hold at this step's corner with the level's margin; the kit's delay cells
# serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
if {$step in {repair hold}} {
  unset_dont_use $hold_cells
  top_repair_hold $hold_margin_ps
  set_dont_use $hold_cells
}
if {$step in {repair hold clock}} {
  set changes [repair_changes $before]
  repair_legalize [concat [dict get $changes added] [dict get $changes resized] $moved]
  top_check_sides
  foreach kind {added resized rewired} {
    lappend lines "cells_${kind}_$stage_out [llength [dict get $changes $kind]]"
  }
  lappend lines "cells_removed_$stage_out [dict get $changes removed]"
  file delete $reports/congestion_$stage_out.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stage_out.rpt
  set overflow [top_eco_overflow $reports/congestion_$stage_out.rpt]
  if {$overflow > 0} {
    flow_fail "incremental global routing of $stage_out left $overflow overflow"
  }
  lappend lines "groute_overflow_$stage_out $overflow"
}

# Route the repaired placement again in detail from the start, on the guides: every
# signal net loses its wires, and the detailed router routes the whole design from
# the routing stage's guides, which the edit sessions kept for every net they did
# not change. Routing only the changed nets among the kept wires did not converge
# at the top in three runs (stalls at 4,800 to 7,100 markers of shorts and
# end-of-line spacing on M2 to M6), and a new global route of the whole design gave
# every net new guides, so that the repair, sized on the old wires, no longer held
# (hold -109.9 ps at SS; run record top-eco-route).
if {$step eq "route"} {
  set cleared 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    flow_fail "[llength $unguided] nets of the repaired top have no guides: [lrange $unguided 0 19]"
  }
  puts "Routing: wires of $cleared nets removed, every net keeps its guides"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set markers [top_eco_route]
  lappend lines "nets_rerouted $cleared" "route_drc_markers $markers"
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
set out [open $round_report [expr {$step eq "repair" ? "w" : "a"}]]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# Top final ECO on its own wires

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/final_eco_lib.tcl
set ::clock_tree_built 1
set started [clock seconds]
set stage_in 11_final_eco_full
set stage_out 11_final_eco
set reports $build/reports
file mkdir $reports $build/logs
set lines {}

# List the do-not-touch cells of the repaired top, which the first part released
set names_file $build/logs/${stage_out}_untouchable.txt
file delete $names_file
set script [open $build/logs/${stage_out}_untouchable.tcl w]
puts $script "read_db $build/11_eco.odb"
puts $script "set out \[open $names_file w\]"
puts $script "foreach inst \[\[ord::get_db_block\] getInsts\] { if {\[\$inst isDoNotTouch\]} { puts \$out \[\$inst getName\] } }"
puts $script "close \$out"
close $script
if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $build/logs/${stage_out}_untouchable.tcl \
      >& $build/logs/${stage_out}_untouchable.log}] || ![file exists $names_file]} {
  flow_fail "no list of do-not-touch cells from 11_eco.odb, see $build/logs/${stage_out}_untouchable.log"
}
set handle [open $names_file]
set untouchable_names [split [string trim [read $handle]] \n]
close $handle
if {![llength $untouchable_names]} {
  flow_fail "11_eco.odb lists no do-not-touch cell"
}

top_read_corner ss
read_db $build/$stage_in.odb
flow_read_sdc $::env(FLOW_SDC)
flow_set_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
if {![grt::have_detailed_routes]} {
  flow_fail "$stage_in.odb has no detailed routing"
}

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

# Setup on the new wires: the routed top is extracted in a session of its own, and
# the cells of the paths under the margin take the SLVT flavour again, which keeps
# their wires. Nets that a later step adds get placement estimates.
flow_save ${stage_out}_routed
estimate_parasitics -placement
read_spef -corner ss [repair_extract ${stage_out}_routed]
est::set_parasitics_src placement
set setup_routed [expr {[sta::worst_slack_cmd max] * 1e12}]
set flavoured_routed [final_eco_setup_flavour $setup_margin_ps 6]
set setup_final [expr {[sta::worst_slack_cmd max] * 1e12}]
lappend lines [format "setup_ss_routed_ps %.1f" $setup_routed] \
  "setup_cells_to_slvt_routed [llength [lsort -unique $flavoured_routed]]" [format "setup_ss_final_ps %.1f" $setup_final]

# The last paths on the new wires, at SS. Hold is repaired with the level's margin,
# since the first stage's edits have none: at commit 677777f its sizing for the
# lookup's input budget made u_west.lk_in_tag_15__reg an SDFHx4, and its scan hop
# from QN to u_reset.core_rst_n_reg/SI read -7.7 ps at sign-off. A net on a setup
# path under 0 ps whose wire alone takes over 40 ps gets a BUFx12f repeater halfway
# between its driver and its loads' centre or, where halfway lies over a partition,
# at the corner of the two legs that lies in the top's rows: at 677777f the 136 um
# net from wire4042 in the spine to output3220 on the south edge took 41.6 ps of
# wire to scan_out[0] (-14.7 ps at sign-off), and its halfway point lay over
# u_meter1. After such edits the whole design is routed again on its guides, as in
# the first stage.

# Returns the repeaters added
proc final_eco_routed_repeaters {delay_ps} {
  global halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set nets {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property [lindex $previous 0] direction] eq "output"
          && $time - [lindex $previous 1] > $delay_ps && [get_cells -quiet -of_objects [lindex $previous 0]] ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name [lindex $previous 0]]
      }
      set previous [list $pin $time]
    }
  }
  set added {}
  dict for {name driver} $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    regexp {^(.*)/[^/]+$} $driver -> driver_name
    set box [[$block findInst $driver_name] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set lx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set ly [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set place [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
    foreach candidate [list $place [list $lx $dy] [list $dx $ly]] {
      lassign $candidate x y
      set inside 0
      foreach partition $partitions {
        lassign $partition x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        set place $candidate
        break
      }
    }
    lassign $place x y
    set before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set buffer final_eco_routed_repeater_[llength $added]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set inst [odb::dbInst_create $block $master $buffer]
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${buffer}_net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $out
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    puts [format "Routed repeater: %s on %s from %s at (%.1f, %.1f) um, worst %.1f to %.1f ps" $buffer $name $driver \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $before [expr {[sta::worst_slack_cmd max] * 1e12}]]
    lappend added $buffer
  }
  return $added
}

set before [repair_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
unset_dont_use $hold_cells
top_repair_hold $hold_margin_ps
set_dont_use $hold_cells
set repeaters [final_eco_routed_repeaters 40.0]
if {[llength $repeaters]} {
  lappend flavoured_routed {*}[final_eco_setup_flavour $setup_margin_ps 6]
}
set changes [repair_changes $before]
set changed {}
foreach inst [concat [dict get $changes added] [dict get $changes resized]] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [final_eco_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} continue
  lappend changed $inst
}
lappend lines [format "hold_ss_routed_ps %.1f" $hold_before] "last_cells_added [llength [dict get $changes added]]" \
  "last_cells_moved [llength $changed]" "last_repeaters [llength $repeaters]"
repair_legalize $changed
top_check_sides
file delete $reports/congestion_$stage_out.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stage_out.rpt
if {[file exists $reports/congestion_$stage_out.rpt] && [file size $reports/congestion_$stage_out.rpt] > 0} {
  flow_fail "incremental global routing left overflow, see $reports/congestion_$stage_out.rpt"
}
set markers_last 0
if {[llength $changed]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      flow_fail "net [$net getName] has no guides for the route"
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set reports $build/reports/final_eco_last
  file mkdir $reports
  file delete $reports/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/final_eco_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
      flow_fail "detailed routing stopped: no access point on $pin (DRT-1231)"
    }
    flow_fail "detailed routing stopped: $message"
  }
  lassign [repair_markers $reports/eco_drc.rpt] markers_last marked
  set reports $build/reports
  puts "Route: $markers_last markers after the route of the whole design with the last edits"
  set markers $markers_last
  flow_save ${stage_out}_last
  estimate_parasitics -placement
  read_spef -corner ss [repair_extract ${stage_out}_last]
  est::set_parasitics_src placement
  lappend lines "last_nets_rerouted $cleared" [format "setup_ss_last_routed_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    "last_cells_to_slvt [llength [lsort -unique [final_eco_setup_flavour $setup_margin_ps 6]]]"
}
set setup_final [expr {[sta::worst_slack_cmd max] * 1e12}]
lappend lines "route_drc_markers_last $markers_last" [format "setup_ss_last_ps %.1f" $setup_final] \
  [format "hold_ss_last_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set routed_slow 0
foreach pin [get_pins -hierarchical */*] {
  if {[final_eco_pin_slew $pin] > 320.0} {
    incr routed_slow
    puts [format "Slew on the new wires: %s at %.1f ps" [get_full_name $pin] [final_eco_pin_slew $pin]]
  }
}
lappend lines "slew_pins_over_320ps_routed $routed_slow"

# Connect supplies, then hold the do-not-touch cells again
global_connect
set held 0
foreach name $untouchable_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    incr held
  }
}
lappend lines "cells_do_not_touch $held"
flow_check_supplies
flow_save $stage_out

lappend lines "runtime_${stage_out}_s [expr {[clock seconds] - $started}]"
set out [open $reports/$stage_out.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

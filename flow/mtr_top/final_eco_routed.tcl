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

# Route the marked nets again among the kept wires. Rounds of three iterations: on
# this top the router's fourth iteration (its first on guide tiles) sat over 30
# minutes on one worker, twice, with under 50 markers in the spine at x 185 um.
# Between rounds the nets that the markers name lose their wires again.
set full_report $build/reports/final_eco/eco_drc.rpt
if {![file exists $full_report]} {
  flow_fail "no marker report of the final ECO's route: $full_report"
}
lassign [repair_markers $full_report] markers_full marked
set markers $markers_full
set reports $build/reports/final_eco_routed
file mkdir $reports
set round 0
while {$markers && $round < 6} {
  incr round
  set cleared [repair_destroy_wires $marked]
  puts "Marker repair, round $round: $markers markers, wires of $cleared nets removed: $marked"
  if {!$cleared} {
    flow_fail "$markers markers name no signal net with wires: $marked"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  file delete $reports/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/final_eco_maze.log \
    -droute_end_iter 3 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    # A pin without access point (DRT-1231) goes once the wires of its cell's nets go too
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]
        || [set inst [$block findInst $inst_name]] eq "NULL"} {
      flow_fail "detailed routing of the marked nets stopped: $message"
    }
    set marked {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend marked [[$iterm getNet] getName]
      }
    }
    puts "Marker repair, round $round: no access to $inst_name/$pin_name"
    continue
  }
  if {![file exists $reports/eco_drc.rpt]} {
    flow_fail "detailed routing wrote no marker report: $reports/eco_drc.rpt"
  }
  lassign [repair_markers $reports/eco_drc.rpt] markers marked
  puts "Marker repair, round $round: $markers markers left"
}
set reports $build/reports
lappend lines "route_drc_markers_full $markers_full" "marker_repair_rounds $round" "route_drc_markers $markers"

# Setup on the new wires: the routed top is extracted in a session of its own, and
# the cells of the paths under the margin take the SLVT flavour again, which keeps
# their wires
flow_save ${stage_out}_routed
read_spef -corner ss [repair_extract ${stage_out}_routed]
set setup_routed [expr {[sta::worst_slack_cmd max] * 1e12}]
set flavoured_routed [final_eco_setup_flavour $setup_margin_ps 6]
set setup_final [expr {[sta::worst_slack_cmd max] * 1e12}]
lappend lines [format "setup_ss_routed_ps %.1f" $setup_routed] \
  "setup_cells_to_slvt_routed [llength [lsort -unique $flavoured_routed]]" [format "setup_ss_final_ps %.1f" $setup_final]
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

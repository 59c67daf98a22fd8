# Top final ECO on its own wires

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/final_eco_lib.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/htree_lib.tcl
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

# The markers of the first stage's route; the route of the whole design below
# routes their nets again
set full_report $build/reports/final_eco/eco_drc.rpt
if {![file exists $full_report]} {
  flow_fail "no marker report of the final ECO's route: $full_report"
}
lassign [repair_markers $full_report] markers_full marked
set dbu [$block getDbUnitsPerMicron]
set markers $markers_full
lappend lines "route_drc_markers_full $markers_full"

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

# The last paths on the new wires, at SS, in this order. Hold is repaired with the
# level's margin, since the first stage's edits have none: at commit 677777f its
# sizing for the lookup's input budget made u_west.lk_in_tag_15__reg an SDFHx4, and
# its scan hop from QN to u_reset.core_rst_n_reg/SI read -7.7 ps at sign-off. The
# top's taps on the root's branches that its new route makes earlier take delay
# stages for the difference, the partitions' taps take delay stages for the output
# ports' budgets, and loads that a hold cell slows without need move ahead of it.
# The paths into partition inputs later than the input budget less 10 ps are sized
# again, cell by cell, and the registers that launch their other paths too. A net
# on a setup path under 0 ps whose wire alone takes over 40 ps gets a BUFx12f
# repeater halfway between its driver and its loads' centre or, where halfway lies
# over a partition, at the corner of the two legs that lies in the top's rows: at
# 677777f the 136 um net from wire4042 in the spine to output3220 on the south edge
# took 41.6 ps of wire to scan_out[0] (-14.7 ps at sign-off), and its halfway point
# lay over u_meter1. After such edits the whole design is routed again on its
# guides, as in the first stage, with the H-tree's root net and the long repeater
# nets on guides of their own, and the input budgets are read again on the route's
# wires.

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

# Port budgets against the mean clock arrival of every level's registers, as flat
# timing counts them: the SDC's output delays count from the top's own registers'
# mean (at_mean_arrival), which leaves out the partitions' 13,884 registers. The
# estimate takes each copy's registers at its clock pin's arrival, midway between
# early and late, plus the mean insertion inside it that its views give. On the top
# of run record top-strip-keepouts it read scan_out[0] at +1.9 ps where flat timing
# read -22.5 ps (the lookup's outputs leave about 16 ps later in flat timing than in
# its views, with the slower clock edge at its pin), so the margin is 35 ps.
set port_margin_ps 35.0

# Mean clock arrival of all levels' clk registers at SS in ps, estimated
proc final_eco_all_mean {} {
  global partition_views
  lassign [::clock_arrival::measure clk] name pins means
  set count [dict size $pins]
  set sum [expr {$count * [mean_clock_arrival clk]}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_views $master]} continue
    set file [dict get $partition_views $master]/clock_insertion_ss.txt
    set report [open $file]
    set text [read $report]
    close $report
    if {![regexp {ss_mean_ps ([0-9.]+)} $text -> inside] || ![regexp {ss_sinks (\d+)} $text -> sinks]} {
      flow_fail "no SS mean insertion or sink count in $file"
    }
    set name [$inst getName]
    set sum [expr {$sum + $sinks * ([htree_arrival $name/clk ss] + $inside)}]
    incr count $sinks
  }
  return [expr {$sum / $count}]
}

# Worst setup slack of the output ports timed on clk at SS in ps, against the mean
# of all levels' registers; returns the slack and the instance that launches the
# path
proc final_eco_port_estimate {} {
  set shift [expr {[mean_clock_arrival clk] - [final_eco_all_mean]}]
  set worst ""
  set launch ""
  foreach port [get_ports -filter "direction == output" *] {
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || [get_name [get_property $path endpoint_clock]] ne "clk"} continue
    set slack [expr {[get_property $path slack] - $shift}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set launch ""
      regexp {^(.*)/[^/]+$} [get_full_name [get_property $path startpoint]] -> launch
    }
  }
  return [list $worst $launch]
}

# The earliest arrival at a copy's inputs after its mean clock, and the worst setup
# slack through its pins, at SS in ps
proc final_eco_copy_limits {name mean} {
  set earliest ""
  set setup ""
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk" || [regexp {^scan_} $port]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6 && ($setup eq "" || $slack < $setup)} {
      set setup $slack
    }
    if {[get_property $pin direction] ne "input"} continue
    foreach property {arrival_min_rise arrival_min_fall} {
      set time [get_property $pin $property]
      if {[string is double -strict $time] && ($earliest eq "" || $time - $mean < $earliest)} {
        set earliest [expr {$time - $mean}]
      }
    }
  }
  return [list $earliest $setup]
}

# One delay stage ahead of a tap buffer (or of the named H-tree buffer), placed
# beside it for the legalizer
proc final_eco_tap_stage {tap {buffer ""}} {
  global htree_stage_cell
  set block [ord::get_db_block]
  set tap_buffer [$block findInst [expr {$buffer eq "" ? "htree_tap_$tap" : $buffer}]]
  set count 1
  while {[$block findInst htree_stage_${tap}_$count] ne "NULL"} {
    incr count
  }
  set master [[ord::get_db] findMaster $htree_stage_cell]
  set stage [odb::dbInst_create $block $master htree_stage_${tap}_$count]
  $stage setLocation {*}[$tap_buffer getLocation]
  $stage setPlacementStatus PLACED
  set input [$tap_buffer findITerm A]
  set parent [$input getNet]
  $input disconnect
  [$stage findITerm A] connect $parent
  set net [odb::dbNet_create $block clk_stage_${tap}_$count]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
  $input connect $net
  return [$stage getName]
}

# The root net's branches. clk_root goes onto M6 and M7 in this stage's route (see
# final_eco_upper_guides), which makes the branches that it feeds earlier than on
# the wires that every repair so far has read, and not alike: on the first run
# with its new guides, the west branch's buffer output read 21.6 ps earlier at SS
# after the route, the east's 10.3 ps and the top's own tap 3.9 ps, so the west
# strip's port registers led the top's mean by 47.7 ps (at most 47.05) and a hop
# from the strip into u_op missed hold at FF by 5.3 ps. The top's registers on
# another branch than its own tap's, the strip's on the west branch and the AXI
# registers behind the divider, keep their place against the top's tap: clk_root
# is read on its routed wires and again as a new net estimated on M6 and M7, and a
# branch that the new route makes earlier than the top's tap by more than half a
# delay stage (18 ps at SS) gives that branch's top tap stages for the difference.
# The placement estimate reads every branch alike (50.8 ps at each of the root's
# loads, against 57.5 ps for the top's tap and 76.0 ps for the west branch on the
# routed wires), so the difference is the routed wires' one. The partitions' taps
# are left to the next step. Returns the stages added.
proc final_eco_root_branches {} {
  global htree_layers
  set block [ord::get_db_block]
  set loads [dict create top htree_tap_top west htree_west east htree_east div htree_div]
  set taps [dict create west strip div axi]
  set before [dict create]
  dict for {name buffer} $loads {
    dict set before $name [htree_arrival $buffer/A ss]
  }
  # A new net of the same name has no parasitics from the extraction, so the
  # session estimates it
  set old [$block findNet clk_root]
  if {$old eq "NULL" || [llength [$old getITerms]] != [dict size $loads] + 1} {
    flow_fail "clk_root is not the H-tree's root net with [dict size $loads] loads"
  }
  set iterms [$old getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $old
  set net [odb::dbNet_create $block clk_root]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  set_wire_rc -clock -layers $htree_layers
  set after [dict create]
  dict for {name buffer} $loads {
    dict set after $name [htree_arrival $buffer/A ss]
  }
  flow_set_rc
  set top_shift [expr {[dict get $after top] - [dict get $before top]}]
  set added {}
  dict for {name tap} $taps {
    set shift [expr {[dict get $after $name] - [dict get $before $name]}]
    set stages [expr {max(0, int(floor(($top_shift - $shift) / 18.0 + 0.5)))}]
    puts [format "Root branches: %s at %.1f ps at SS with clk_root on M6 and M7, %.1f ps on its routed wires (the top's tap %.1f and %.1f ps), %d delay stages at the %s tap" \
      [dict get $loads $name] [dict get $after $name] [dict get $before $name] [dict get $after top] [dict get $before top] $stages $tap]
    for {set stage 0} {$stage < $stages} {incr stage} {
      lappend added [final_eco_tap_stage $tap]
    }
  }
  return $added
}

# The partitions' taps on the new wires. The clock tree stage balanced each tap's
# branch plus insertion against the top's own registers on placement estimates;
# routed, the top's local trees read slower, so the meters' registers lead the
# top's (446.6 to 454.4 ps against 482.6 ps late at SS in run record
# top-strip-keepouts) and pull the mean of all levels' registers, from which the
# output ports' budgets count, early. While the worst port path misses the port
# margin, every copy that does not launch it takes one more delay stage ahead of
# its tap, as long as each such copy keeps its inputs' earliest budget with 10 ps
# to spare, setup through its pins at the level's margin, and its latest clock sink
# inside the insertion limit with 10 ps to spare; at most 4 stages. Returns the
# delay stages added.
proc final_eco_routed_taps {} {
  global port_margin_ps input_earliest_ps setup_margin_ps partition_views
  set block [ord::get_db_block]
  set added {}
  for {set round 1} {$round <= 4} {incr round} {
    lassign [final_eco_port_estimate] slack launch
    puts [format "Taps: worst output port %.1f ps against all levels' mean at SS (margin %.1f), launched by %s" \
      $slack $port_margin_ps [expr {$launch eq "" ? "a port" : $launch}]]
    if {$slack >= $port_margin_ps} break
    set copies {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst getName] ne $launch} {
        lappend copies $inst
      }
    }
    set taps {}
    set round_added {}
    foreach inst $copies {
      regexp {^u_(.*)$} [$inst getName] -> tap
      lappend taps $tap
      lappend round_added [final_eco_tap_stage $tap]
    }
    set means [final_eco_partition_means]
    set fits 1
    foreach inst $copies {
      set name [$inst getName]
      lassign [final_eco_copy_limits $name [dict get $means $name]] earliest setup
      set file [dict get $partition_views [[$inst getMaster] getName]]/clock_insertion_ss.txt
      set report [open $file]
      regexp {ss_max_ps ([0-9.]+)} [read $report] -> inside_max
      close $report
      set latest [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside_max}]
      puts [format "Taps: round %d, %s earliest input %.1f ps, setup %.1f ps, latest sink %.1f ps" $round $name $earliest $setup $latest]
      if {$earliest < $input_earliest_ps + 10.0 || $setup < $setup_margin_ps || $latest > 595.0 - 10.0} {
        set fits 0
      }
    }
    if {!$fits} {
      foreach tap $taps {
        htree_remove_stage $tap
      }
      puts "Taps: round $round taken out again, a copy's limit would break"
      break
    }
    lappend added {*}$round_added
  }
  return $added
}

# Registers that launch the other paths into a late partition input. The input
# budget step sizes the latest path into each late pin, cell by cell; a second path
# from another register, through the same last cells, can take over once routed:
# on the third run of this stage the step sized the paths from u_op.op_kind_*__reg
# into u_lookup/lk_in_kind[0] to [3], and after the route the path from
# u_west.op_slot_reg (an SDFHx2 in the L flavour, 23.2 fF and 166.9 ps of slew on
# its QN) read lk_in_kind[3] 301.5 ps after the lookup's mean clock in flat timing
# (at most 300). Each register that launches one of the 8 latest paths into a late
# pin takes the master that gives its own latest path into that pin the most slack,
# if by at least 1 ps. Returns the registers resized.
proc final_eco_size_launchers {late} {
  set resized {}
  foreach pin [dict keys $late] {
    set starts {}
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 8 -endpoint_path_count 8] {
      set start [get_full_name [get_property $path startpoint]]
      if {![regexp {^(.*)/[^/]+$} $start -> name] || $name in $starts} continue
      set cell [get_cells -quiet $name]
      if {$cell eq "" || ![regexp {^SDFH} [get_property $cell ref_name]]} continue
      lappend starts $name
    }
    foreach name $starts {
      set master [get_property [get_cells $name] ref_name]
      set best $master
      set best_slack [final_eco_path_slack $name $pin]
      foreach candidate [final_eco_candidates $master] {
        replace_cell $name $candidate
        set slack [final_eco_path_slack $name $pin]
        if {$slack > $best_slack + 1.0} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        puts [format "Input budget: launcher %s from %s to %s, its path into %s at %.1f ps of slack" $name $master $best $pin $best_slack]
        lappend resized $name
      }
    }
  }
  return $resized
}

# Setup slack at SS in ps of the latest path from a register into a pin
proc final_eco_path_slack {name pin} {
  set path [lindex [find_timing_paths -from [get_pins $name/CLK] -to [get_pins $pin] -path_delay max] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Loads that a hold cell slows without need. A hold cell and the buffers behind it
# form a tree; each leaf load whose hold slack at SS stays 50 ps clear of the level's
# margin once the tree's delay is taken from it moves to the hold cell's input net.
# The 50 ps allow for FF, where hold reads tighter than at SS on this top. On the
# top of run record top-strip-keepouts one load of 577 hold cells' trees qualified:
# u_reset.g27/A behind hold6213, which carried the meters' and the lookup's rst_n
# 96.0 ps later for the scan hop into u_op.op_slot_count_31__reg/SI. Trees left
# without loads go. Returns the loads moved.
proc final_eco_hold_unshare {margin_ps} {
  set block [ord::get_db_block]
  set moved {}
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set nets [list [[$inst findITerm Y] getNet]]
    set tree [list $inst]
    set leaves {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
          lappend tree [$iterm getInst]
        } else {
          lappend leaves $iterm
        }
      }
    }
    if {[llength $leaves] < 2} continue
    set start [final_eco_early [$inst getName]/A]
    set touched 0
    foreach iterm $leaves {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $pin] slack_min]
      set time [final_eco_early $pin]
      if {![string is double -strict $slack] || $slack > 1e6 || $time eq "" || $start eq ""} continue
      if {$slack - ($time - $start) < $margin_ps + 50.0} continue
      $iterm disconnect
      $iterm connect $input
      lappend moved $pin
      set touched 1
      puts [format "Hold cells: %s moved ahead of %s, hold %.1f ps less %.1f ps of the tree" $pin [$inst getName] $slack [expr {$time - $start}]]
    }
    if {$touched} {
      lappend trees $tree
    }
  }
  # Cells of those trees that drive nothing now go, with their nets, from the
  # leaves back
  foreach tree $trees {
    foreach cell [lreverse $tree] {
      set net [[$cell findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      puts "Hold cells: [$cell getName] drives nothing now and goes"
      odb::dbInst_destroy $cell
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $moved
}

# Earliest arrival at a pin at SS in ps, rise or fall; empty where none
proc final_eco_early {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property [get_pins $pin] $property]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

# Nets on guides of their own on M6 and M7: a stack at each pin's gcell, an M7
# column from each pin to a trunk row, and an M6 trunk along that row. The trunk
# row is the first gcell row clear of the halo of the partition edge nearest to the
# pins, over that partition, whose view blocks M1 to M5 only.
# - clk_root: the first global route gives it guides on M2 to M5 along the spine,
#   whose M6 tracks are full (9 of 9 in a gcell row at some x between its cells in
#   every row but a few, on the top of run record top-strip-keepouts), and the
#   router keeps to them: 51.6 um on M2 and 42.5 um on M4 there. Its trunk runs over
#   u_meter0 and u_meter2.
# - The input net of a repeater that this stage adds, where its pins lie along the
#   spine: on the first run of this step the incremental global route took
#   net3933 (wire4042 to the repeater before scan_out[0], 67 um along the spine)
#   north through the spine on M2 to M6, 58.8 ps of wire against 6.5 ps on M6 over
#   u_meter1 in run record top-strip-keepouts.
# Returns the number of guides.
proc final_eco_upper_guides {name} {
  global halo
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "no net $name"
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set pins {}
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list [final_eco_gcell $xs $x] [final_eco_gcell $ys $y]]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {[llength $pins] < 2 || [llength [$net getBTerms]]} {
    flow_fail "$name: fewer than two cell pins, or a port"
  }
  set north ""
  set south ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $high && ($north eq "" || [$box yMin] < $north)} {
      set north [$box yMin]
    }
    if {[$box yMax] < $low && ($south eq "" || [$box yMax] > $south)} {
      set south [$box yMax]
    }
  }
  set margin [expr {round($halo * $dbu)}]
  if {$north ne "" && ($south eq "" || $north - $high <= $low - $south)} {
    set trunk [final_eco_gcell $ys [expr {$north + $margin}]]
    if {[lindex $ys $trunk] < $north + $margin} {
      incr trunk
    }
  } elseif {$south ne ""} {
    set trunk [final_eco_gcell $ys [expr {$south - $margin}]]
    if {[lindex $ys [expr {$trunk + 1}]] > $south - $margin} {
      incr trunk -1
    }
  } else {
    flow_fail "$name: no partition north or south of its pins"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set count 0
  set columns {}
  foreach pin $pins {
    lassign $pin column row
    lappend columns $column
    for {set level 1} {$level <= 7} {incr level} {
      set guide [final_eco_guide $net $tech M$level M[expr {min($level + 1, 7)}] $xs $ys $column $column $row $row]
      if {$level == 1} {
        $guide setIsConnectedToTerm 1
      }
      incr count
    }
    final_eco_guide $net $tech M7 M7 $xs $ys $column $column [expr {min($row, $trunk)}] [expr {max($row, $trunk)}]
    final_eco_guide $net $tech M6 M7 $xs $ys $column $column $trunk $trunk
    incr count 2
  }
  final_eco_guide $net $tech M6 M6 $xs $ys [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns] $trunk $trunk
  incr count
  puts [format "Upper guides: %s, %d guides, trunk on M6 from y %.2f um" $name $count [expr {[lindex $ys $trunk] / double($dbu)}]]
  return $count
}

# Nets of the repeaters added here whose pins spread along x over 20 um and more
# than along y
proc final_eco_repeater_nets {repeaters} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $repeaters {
    set net [[[$block findInst $name] findITerm A] getNet]
    if {[llength [$net getBTerms]]} continue
    set box [$net getTermBBox]
    if {[$box dx] >= 20 * [$block getDbUnitsPerMicron] && [$box dx] > [$box dy]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Index of the gcell that holds a coordinate in dbu
proc final_eco_gcell {starts value} {
  set index 0
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    if {[lindex $starts $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# A guide over gcell columns and rows, both ends included
proc final_eco_guide {net tech layer via xs ys column0 column1 row0 row1} {
  return [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect [lindex $xs $column0] [lindex $ys $row0] [lindex $xs [expr {$column1 + 1}]] [lindex $ys [expr {$row1 + 1}]]] 0]
}

# The H-tree's nets for make top-htree-layers: the clock tree stage's list and the
# nets of the delay stages added here, which are short links between stages
proc final_eco_htree_list {stages} {
  global build
  set block [ord::get_db_block]
  set in [open $build/htree_nets.txt]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open $build/htree_nets_final.txt w]
  puts $out "# H-tree nets: name, span (um), layers (horizontal vertical, or any); written by flow/mtr_top/final_eco_routed.tcl"
  puts $out "# from the clock tree stage's list and the delay stages that the final ECO adds at the taps"
  foreach line $lines {
    if {![string match #* $line]} {
      puts $out $line
    }
  }
  foreach name $stages {
    set net [[[$block findInst $name] findITerm Y] getNet]
    set box [$net getTermBBox]
    puts $out [format "%-24s %6.1f any" [$net getName] [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]]
  }
  close $out
}

set before [repair_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
# Hold first: repair_timing stops on the read parasitics (EST-0104) once a cell or
# net has been made by hand in the session, as the taps' stages are
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
unset_dont_use $hold_cells
top_repair_hold $hold_margin_ps
set_dont_use $hold_cells
set branch_stages [final_eco_root_branches]
set tap_stages [concat $branch_stages [final_eco_routed_taps]]
set unshared [final_eco_hold_unshare $hold_margin_ps]
# The part of the input budget kept free here: the top's own figure reads later
# than flat timing (final_eco.tcl)
set input_margin_ps 10.0
set means [final_eco_partition_means]
set budget_resized 0
foreach pass {1 2} {
  set late [final_eco_late_inputs $means]
  if {![dict size $late]} break
  foreach pin [dict keys $late] {
    incr budget_resized [llength [final_eco_size_path $pin]]
  }
}
set late [final_eco_late_inputs $means]
incr budget_resized [llength [final_eco_size_launchers $late]]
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
lappend lines "root_branch_stages_added [llength $branch_stages]" "tap_stages_added [expr {[llength $tap_stages] - [llength $branch_stages]}]" "hold_loads_moved_ahead [llength $unshared]" \
  [format "hold_ss_routed_ps %.1f" $hold_before] "input_cells_resized_last $budget_resized" \
  "last_cells_added [llength [dict get $changes added]]" "last_cells_moved [llength $changed]" \
  "last_repeaters [llength $repeaters]"
repair_legalize $changed
top_check_sides
file delete $reports/congestion_$stage_out.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stage_out.rpt
if {[file exists $reports/congestion_$stage_out.rpt] && [file size $reports/congestion_$stage_out.rpt] > 0} {
  flow_fail "incremental global routing left overflow, see $reports/congestion_$stage_out.rpt"
}
set markers_last 0
if {[llength $changed]} {
  set upper_nets [concat clk_root [final_eco_repeater_nets $repeaters]]
  set upper_guides 0
  foreach name $upper_nets {
    incr upper_guides [final_eco_upper_guides $name]
  }
  lappend lines "upper_guide_nets [llength $upper_nets]" "upper_guides $upper_guides"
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
final_eco_htree_list $tap_stages

# The partitions' input budgets and the output ports' estimate on the last wires,
# for the stage's report. The copy's mean here counts from its clock pin's early
# arrival, which reads inputs about 11 ps later than flat timing does, and the ports'
# estimate read 24.4 ps better than flat timing before (port_margin_ps), so make
# flat-timing judges both.
set input_margin_ps 0.0
set means [final_eco_partition_means]
set late [final_eco_late_inputs $means]
set misses {}
dict for {pin offset} $late {
  lappend misses [format "%s at %.1f ps after its copy's mean clock (at most %.1f)" $pin $offset $input_budget_ps]
}
dict for {name mean} $means {
  lassign [final_eco_copy_limits $name $mean] earliest setup
  if {$earliest < $input_earliest_ps} {
    lappend misses [format "%s earliest input at %.1f ps from its mean clock (at least %.1f)" $name $earliest $input_earliest_ps]
  }
}
lassign [final_eco_port_estimate] port_slack launch
lappend lines "input_budget_misses_last [llength $misses]" [format "port_estimate_last_ps %.1f" $port_slack]
foreach miss $misses {
  puts "Input budget: $miss"
}

# Connect supplies, then hold the do-not-touch cells again, with the taps' new stages
global_connect
lappend untouchable_names {*}$tap_stages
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

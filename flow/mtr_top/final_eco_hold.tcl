# Top final ECO, hold at FF on the paths that partitions launch
#
# A session of its own at FF, which the final ECO (final_eco.tcl) runs on the routed,
# repaired top and its extracted wires before its edits. The partitions' FF views
# read hold on these paths about 14 ps better than flat timing does for a meter and
# 5 ps for the lookup (u_meter3's mt_rsp_data[51]: +5.8 ps on the views, -8.3 ps
# flat; run record top-final-eco-hold), so each top register input whose hold path
# starts in a partition gets a delay cell until its slack on the views reaches the
# margin below. The cells are tried here and written to a list, which the final ECO
# puts in at SS, where it also checks setup.
#
# The final ECO also takes balance stages out of the top's clock tree ahead of its
# latest clock gates (final_eco_clock.tcl); this session takes the same ones out
# first, and any register input that then holds by less than the floor below also
# gets a delay cell.
#
# In:  TOP_HOLD_DB (routed checkpoint), TOP_HOLD_SPEF (its parasitics),
#      TOP_HOLD_REMOVE (balance stages to take out, may be empty)
# Out: TOP_HOLD_LIST, one line a pin: pin, master, slack before and after in ps

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/final_eco_clock.tcl
set ::clock_tree_built 1

# The views' optimism on these paths (14.1 ps at u_meter3, 5.2 ps at u_lookup), plus
# 8 ps for the route of the whole design that follows, which moved u_meter3's worst
# path by 7.5 ps in the final ECO's first run, rounded up
set partition_hold_margin_ps 25.0
# Hold at FF that no other path may fall under once the balance stages are out:
# the top's worst hold at FF before this stage was +5.8 ps (run record
# top-final-eco)
set top_hold_floor_ps 5.0
# The kit's delay cells, shortest first
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

top_read_corner ff
read_db $::env(TOP_HOLD_DB)
flow_read_sdc $::env(FLOW_SDC)
flow_set_rc
estimate_parasitics -placement
read_spef -corner ff $::env(TOP_HOLD_SPEF)
# New nets are estimated from the placement, as in the final ECO's session
est::set_parasitics_src placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The same balance stages out as in the final ECO
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set removed $::env(TOP_HOLD_REMOVE)
foreach name $removed {
  final_eco_remove_stage $name
}
puts [format "Partition hold: %d balance stages out, worst hold at FF %.1f ps before, %.1f ps after" \
  [llength $removed] $worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The partition copies, by instance name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_modules} {
    lappend partitions [$inst getName]
  }
}
if {![llength $partitions]} {
  flow_fail "no partition instance in $::env(TOP_HOLD_DB)"
}

# Worst hold slack at a pin in ps; empty where untimed
proc hold_pin_slack {pin} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Endpoints under the margin whose worst hold path starts at a partition, and
# any other under the floor
set ends [find_timing_paths -path_delay min -slack_max $partition_hold_margin_ps \
  -group_path_count 100000 -endpoint_path_count 1]
set targets {}
set margins {}
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set instance [lindex [split $start /] 0]
  set slack [get_property $end slack]
  if {$instance in $partitions} {
    set margin $partition_hold_margin_ps
  } elseif {$slack < $top_hold_floor_ps} {
    set margin $top_hold_floor_ps
  } else {
    continue
  }
  set pin [get_full_name [get_property $end endpoint]]
  if {![regexp {^(.*)/(D|SI)$} $pin -> flop]} {
    flow_fail "hold path from $start ends at $pin, not a register's D or SI input"
  }
  dict set targets $pin $slack
  dict set margins $pin $margin
}
puts [format "Partition hold: %d register inputs under %.1f ps at FF (from a partition) or %.1f ps (from the top)" \
  [dict size $targets] $partition_hold_margin_ps $top_hold_floor_ps]

# Put a delay cell before each input, the shortest that reaches the margin
set lines {}
set index 0
dict for {pin before} $targets {
  regexp {^(.*)/(D|SI)$} $pin -> flop pin_name
  set margin [dict get $margins $pin]
  set flop_inst [$block findInst $flop]
  set iterm [$flop_inst findITerm $pin_name]
  set net [$iterm getNet]
  set name final_eco_hold_$index
  incr index
  set master [[ord::get_db] findMaster [lindex $delay_masters 0]]
  set inst [odb::dbInst_create $block $master $name]
  set box [$flop_inst getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set chosen ""
  foreach candidate $delay_masters {
    replace_cell $name $candidate
    set after [hold_pin_slack $pin]
    if {$after ne "" && $after >= $margin} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    flow_fail [format "%s: %.1f ps of hold at FF with the longest delay cell, under %.1f ps" $pin $after $margin]
  }
  lappend lines [format "%s %s %.1f %.1f" $pin $chosen $before $after]
  puts [format "Partition hold: %s %s, %.1f to %.1f ps" $pin $chosen $before $after]
}

set out [open $::env(TOP_HOLD_LIST) w]
puts $out "# pin master hold_before_ps hold_after_ps (FF, partition views, margin $partition_hold_margin_ps ps from a partition, floor $top_hold_floor_ps ps from the top, [llength $removed] balance stages out)"
if {[llength $lines]} {
  puts $out [join $lines \n]
}
close $out
puts "Partition hold: [llength $lines] delay cells listed in $::env(TOP_HOLD_LIST)"

# Repair

source $::env(FLOW_ROOT)/flow/common/setup.tcl
flow_open 5_gpl
set_dont_use $kit_dont_use
estimate_parasitics -placement

# Take out the buffer chains that timing-driven placement left on very wide input nets
# (scan_en feeds every scan flop); they are rebuilt as region trees below
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  set tree {}
  set loads 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend tree [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  if {$loads >= 500 && [llength $tree]} {
    remove_buffers {*}$tree
    puts "Fanout regions: [llength $tree] buffers removed from [$bterm getName] ($loads loads)"
  }
}

# Buffer every switching port
buffer_ports -inputs -outputs


# Buffer each net that feeds macros in a channel from outside it: one buffer at the open end
# of each channel that it reaches from another channel or from the macro band beside it.
# No layer above M4 runs across a macro, so such a net is otherwise routed over macros.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_of {}
set mouth_of {}
foreach macro $macros {
  set box [$macro getBBox]
  set faces_west [expr {[$macro getOrient] in {R0 MX}}]
  set pin_x [expr {$faces_west ? [$box xMin] : [$box xMax]}]
  set far_x [expr {$faces_west ? [$core xMin] : [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$faces_west && [$other_box xMax] <= $pin_x} {
      set far_x [expr {max($far_x, [$other_box xMax])}]
    } elseif {!$faces_west && [$other_box xMin] >= $pin_x} {
      set far_x [expr {min($far_x, [$other_box xMin])}]
    }
  }
  dict set channel_of [$macro getName] [list [expr {($pin_x + $far_x) / 2}] [expr {abs($far_x - $pin_x) / 2}]]

  # The channel opens above a stack of abutted macros, or below it when the stack reaches
  # the north edge
  set reach [expr {round((2 * $halo_y + 1.0) * $dbu)}]
  set stack_top [$box yMax]
  set stack_bottom [$box yMin]
  foreach pass {1 2 3 4} {
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
      if {[$other_box yMin] >= $stack_top && [$other_box yMin] - $stack_top <= $reach} {
        set stack_top [$other_box yMax]
      }
      if {[$other_box yMax] <= $stack_bottom && $stack_bottom - [$other_box yMax] <= $reach} {
        set stack_bottom [$other_box yMin]
      }
    }
  }
  if {$stack_top < [$core yMax] - $reach} {
    dict set mouth_of [$macro getName] [expr {$stack_top / double($dbu) + $halo_y + 0.5}]
  } else {
    dict set mouth_of [$macro getName] [expr {$stack_bottom / double($dbu) - $halo_y - 0.5}]
  }
}

# Take out buffer chains that end on macro pins, so that each such net is split from its
# own driver. remove_buffers with an empty list strips every buffer, so guard it.
set chains {}
foreach net [$block getNets] {
  set feeds_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set feeds_macro 1
    }
  }
  while {$feeds_macro && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
    lappend chains [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
set chains [lsort -unique $chains]
if {[llength $chains]} {
  remove_buffers {*}$chains
}
puts "Channel buffers: [llength $chains] buffers on macro nets removed"

# Insert buffers with names of their own; insert_buffer crashes when it has to make them up.
# Nets are named apart from their buffers, because OpenSTA reads a SPEF name that is also an
# instance as the instance and drops the net's wires.
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set groups {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      dict lappend groups [dict get $channel_of [$inst getName]] $iterm
    }
  }
  if {![dict size $groups] || $driver eq "" || [[$driver getMaster] isBlock]} continue
  lassign [$driver getLocation] driver_x driver_y
  dict for {channel iterms} $groups {
    lassign $channel channel_x half_width
    set macro [[lindex $iterms 0] getInst]
    set box [$macro getBBox]
    set beside [expr {$driver_y >= [$box yMin] && $driver_y <= [$box yMax] && abs($driver_x - $channel_x) > $half_width}]
    if {[dict size $groups] < 2 && !$beside} continue
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {$channel_x / double($dbu)}] [dict get $mouth_of [$macro getName]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name channel_split_$split -net_name channel_split_${split}_net
    incr split
  }
}
if {$split} {
  set_dont_touch [get_cells channel_split_*]
}
puts "Channel buffers: $split inserted"

# Split very wide nets into a tree of regions: 25 um squares with a BUFx16f each, split again
# into squares a third as wide with a BUFx6f while a region has more than 32 loads. Groups of
# fewer than 4 loads stay on the parent buffer. Left to itself, repair buffers such a net as
# a chain across the partition.
proc split_region {net size cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set key [list [expr {int([$box xCenter] / $dbu / $size)}] [expr {int([$box yCenter] / $dbu / $size)}]]
    dict lappend regions $key $iterm
  }
  if {[dict size $regions] < 2} {
    return 0
  }
  set count 0
  dict for {key iterms} $regions {
    if {[llength $iterms] < 4} continue
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + [[$iterm getBBox] xCenter]}]
      set y [expr {$y + [[$iterm getBBox] yCenter]}]
    }
    set loads [llength $iterms]
    set name fanout_region_[$net getId]_[join $key _]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {$x / $loads / $dbu}] [expr {$y / $loads / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr count
    if {$loads > 32} {
      incr count [split_region [[lindex $iterms 0] getNet] [expr {$size / 3.0}] BUFx6f_ASAP7_75t_L]
    }
  }
  return $count
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] < 500} continue
  set name [$net getName]
  puts "Fanout regions: $name split by [split_region $net 25.0 BUFx16f_ASAP7_75t_L] buffers"
}

# Repair slew, capacitance and fanout, then setup with a margin; the channel buffers are
# kept as they are
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Connect supplies. global_connect skips do-not-touch cells, so the channel buffers
# are released for it and held again after.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies

flow_save 6_resize
flow_report 6_resize

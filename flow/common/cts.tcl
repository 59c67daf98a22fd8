# Clock tree

source $::env(FLOW_ROOT)/flow/common/setup.tcl
flow_open 8_stitch
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net. The tree builder would put them on a
# macro tree of their own, clocked well ahead of the flops; they are hung on the
# register tree's leaves below instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "macro [$inst getName] has no clock net on $macro_clock_pin"
  }
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Give each SRAM clock pin a buffer of its own beside the pin, fed from the net that
# feeds the nearest leaf buffer of its clock's tree, so that the SRAM is clocked at the
# level of the flops
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      }
    }
    if {$flops} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    flow_fail "clock $net_name has no leaf buffer for [[$iterm getInst] getName]"
  }
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on sram_clock_buffer_%d, fed beside %s (%.1f um away)" \
    [[$iterm getInst] getName] $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# Time the built tree: the SDC is read again so that the port budgets count from
# the registers' mean arrival
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair hold with a margin for the top's flat view, then setup. The kit's delay cells
# serve hold repair alone. The channel buffers are released first, because hold
# repair stops on a driver whose only load is a do-not-touch cell (RSZ-3009), and
# setup repair keeps every buffer.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose

# Connect supplies while the channel buffers are released, then hold them again
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies

flow_save 9_cts
estimate_parasitics -placement
report_clock_skew -digits 1
flow_report 9_cts

# Top hold repair between clk and axi_clk, one corner

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
set corner $::env(FLOW_CORNER)
set block_in $::env(TOP_CROSS_IN)
set block_out $::env(TOP_CROSS_OUT)
top_read_corner $corner
read_db $build/$block_in.odb
flow_read_sdc $::env(FLOW_SDC)
flow_set_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst hold slack of each pair of clocks
proc cross_report {title} {
  global corner
  set lines {}
  foreach {from to} {clk clk clk axi_clk axi_clk clk axi_clk axi_clk} {
    set path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
    if {[llength $path]} {
      lappend lines [format "hold_wns_%s_%s_to_%s_ps %.1f (%s)" $corner $from $to \
        [sta::time_sta_ui [[lindex $path 0] slack]] $title]
    }
  }
  puts [join $lines \n]
  return $lines
}
set lines [cross_report before]

# Repair hold at this corner alone; setup is judged at SS in the SS session
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
top_repair_hold $hold_margin_ps
set_dont_use $hold_cells
detailed_placement -max_displacement $legalize_displacement
top_check_sides
check_placement -verbose

global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
flow_check_supplies
flow_save $block_out

estimate_parasitics -placement
lappend lines {*}[cross_report after]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
lappend lines [format "setup_wns_%s_ps %.1f (after)" $corner $setup]
set out [open $build/reports/$block_out.cross.rpt w]
puts $out [join $lines \n]
close $out

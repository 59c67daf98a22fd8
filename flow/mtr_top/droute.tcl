# Top detailed routing

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 10_groute
set reports $build/reports
file mkdir $reports

# Start only on a global route without overflow, and stop the router after 16
# iterations. On an earlier floorplan's overflow of 112 in the spine the markers
# went from 28,959 after the first iteration to 37 after the 16th, about two
# minutes each from the fifth on. The 17th, whose rip-up reaches further, took
# nine minutes to get through 60% of the die (19 markers), so the later ones are
# left out to bound the run (run record top-repair-ir). Markers left after the
# 16th go to the repair stage, whose routing repairs them.
if {![file exists $reports/10_groute_overflow.rpt]} {
  flow_fail "no overflow report from global routing"
}
set report [open $reports/10_groute_overflow.rpt]
set overflow [string trim [read $report]]
close $report
if {![string is integer -strict $overflow]} {
  flow_fail "unreadable overflow report from global routing: '$overflow'"
}
if {$overflow > 0} {
  flow_fail "global routing left $overflow overflow; detailed routing starts only without any"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -drc_report_iter_step 5 -droute_end_iter 15 -verbose 1

# Count the markers that the router left; sign-off judges them
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Detailed routing: $markers markers left"
set out [open $reports/11_route_markers.rpt w]
puts $out "route_drc_markers $markers"
close $out

# Rename every net that shares its name with a cell. The clock tree's delay
# stages and their nets were both named clk_delay_N, which neither the parasitics
# reader nor Yosys can take back.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Detailed routing: $renamed nets renamed apart from cells"

flow_save 11_route

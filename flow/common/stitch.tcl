# Scan chain stitch

source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/chains.tcl
flow_open 7_dplace

set block [ord::get_db_block]

# Order the scan flops by location and split them in two chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 2} {
  flow_fail "[llength $flops] scan flops, too few for two chains"
}
set ordered [chain_order $flops {scan_in[0]} {scan_out[1]}]
set half [expr {([llength $ordered] + 1) / 2}]
set chains [list [lrange $ordered 0 $half-1] [lrange $ordered $half end]]

# Connect scan_in to scan_out through each chain
set index 0
foreach chain $chains {
  chain_connect $chain scan_in\[$index\] scan_out\[$index\]
  incr index
}
chain_remove_ties

# Connect supplies, do-not-touch buffers included
chain_global_connect
flow_check_supplies
chain_check {scan_in[0] scan_in[1]} {clk clk}
flow_check_constraints

flow_save 8_stitch
write_verilog $build/8_stitch.v

# Report slack with the chains in place
estimate_parasitics -placement
flow_report 8_stitch

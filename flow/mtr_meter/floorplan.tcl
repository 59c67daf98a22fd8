# Meter floorplan

# Place the four sub-banks along the north edge. The inner two (u_bank1 MY, u_bank2 R0) are
# a mirrored pair whose pin edges (M4, left edge of the master) face the middle, which stays
# open from the south edge to the north edge for the window, the write-back and the loop.
# The outer two sit on the outline with their backs and face a plain channel to the inner
# macro's back; their nets reach the middle through the channel and under the inner macro.
set banks [flow_macros fakeram_256x64]
if {[llength $banks] != 4} {
  flow_fail "expected 4 fakeram_256x64 sub-banks, found [llength $banks]"
}
set master [[ord::get_db] findMaster fakeram_256x64]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Size the plain channels from their crossing nets: one macro's 138 signal pins leave
# southward on M3 and M5 at 70% use, about 99 tracks a layer or 4.7 um at the M5 pitch,
# 5.2 um with straps and 9.2 um with both halos. The channels are made 10 um and closed
# to cells, which leaves the middle as wide as it can be.
set channel 10.0
set m4_pitch 0.048
set macro_y [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]
set columns [list $core_left [expr {$core_left + $macro_width + $channel}] \
  [expr {$core_width - 2 * $macro_width - $channel}] [expr {$core_width - $macro_width}]]
foreach bank $banks x $columns orient {MY MY R0 R0} {
  place_macro -macro_name $bank -location [list $x $macro_y] -orientation $orient
}

# Keep cells out of halos, the plain channels and the strip above the macros
set boxes {}
foreach bank $banks {
  lappend boxes [[$block findInst $bank] getBBox]
}
foreach box $boxes {
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]
}
foreach {outer inner} [list [lindex $boxes 0] [lindex $boxes 1] [lindex $boxes 3] [lindex $boxes 2]] {
  set x0 [expr {min([$outer xMax], [$inner xMax])}]
  set x1 [expr {max([$outer xMin], [$inner xMin])}]
  odb::dbBlockage_create $block $x0 [expr {[$outer yMin] - round($halo_y * $dbu)}] $x1 [$core yMax]
}

# Put every port on the south edge, which faces the spine; the clock sits at the
# south-east corner next to the central gap, with scan and reset beside it
set requests {}
foreach group {valid kind ticket meter tick length profile} {
  lappend requests {*}[flow_ports mt_req_$group]
}
set responses {}
foreach group {valid ticket color data credit} {
  lappend responses {*}[flow_ports mt_rsp_$group]
}
set controls [concat [flow_ports scan_out] [flow_ports scan_in] [flow_ports scan_en] [flow_ports rst_n]]
flow_spread_pins $requests south 2.0 70.0 M3
set east $core_width
flow_spread_pins $responses south 72.0 [expr {$east - 12.0}] M3
flow_spread_pins $controls south [expr {$east - 10.0}] [expr {$east - 4.0}] M3
flow_spread_pins [flow_ports clk] south [expr {$east - 1.5}] [expr {$east - 1.5}] M3

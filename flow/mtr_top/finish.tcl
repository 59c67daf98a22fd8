# Top fill and final checkpoint

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 11_route
set block [ord::get_db_block]
set reports $build/reports

# Fill every gap left in the rows; the taps stay where they are. Each implant needs
# fillers of its own flavour, so every listed filler is used in every flavour.
set fillers {}
foreach filler $fill_cells {
  foreach flavor $kit_flavors {
    lappend fillers [regsub {_[A-Z]+$} $filler _$flavor]
  }
}
filler_placement $fillers
check_placement -verbose

# Connect supplies, do-not-touch cells and fill included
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

# Write the database and DEF before extraction
flow_save 12_final
write_def $build/12_final.def
write_verilog -remove_cells [concat $fillers $kit_tap_cell] $build/12_final.v

# Extract the top's own wires and report the routed slack
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/12_final.spef
read_spef $build/12_final.spef
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/final_setup_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/final_hold_paths.rpt
flow_report 12_final
top_report_paths 12_final

# Report the routed H-tree's wire on each layer; a net that the H-tree script marks
# for M6 and M7 may leave them only for its pin vias
set lines {}
set strays 0
set list [open $build/htree_nets.txt]
foreach line [split [read $list] \n] {
  if {[string match #* $line] || [llength $line] < 3} continue
  lassign $line name span layers
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    flow_fail "H-tree net $name has no routed wire"
  }
  set lengths [dict create]
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / double([$block getDbUnitsPerMicron])}]
    dict incr lengths $layer 0
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  set off 0.0
  dict for {layer length} $lengths {
    if {$layers ne "any" && $layer ni $layers} {
      set off [expr {$off + $length}]
    }
  }
  if {$off > 2.0} {
    incr strays
  }
  lappend lines [format "%-28s %-6s off %.1f um  %s" $name [join $layers /] $off \
    [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]]
}
close $list
set out [open $reports/htree_layers.rpt w]
puts $out [join $lines \n]
puts $out "nets with more than 2 um off their layers: $strays"
close $out
puts "H-tree: $strays nets with more than 2 um off their layers, see $reports/htree_layers.rpt"

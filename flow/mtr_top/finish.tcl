# Top fill and final checkpoint

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
set ::clock_tree_built 1
top_open 11_final_eco
set block [ord::get_db_block]
set reports $build/reports

# The keep-outs under the grid's M5 strap pairs served placement only; the fill
# goes under them as well
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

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

# Partition views

source $::env(FLOW_ROOT)/flow/common/setup.tcl
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

# Read one corner only; with several loaded the fast model takes the slow clock to output
suppress_message STA 1111
suppress_message STA 1212
foreach lib [kit_cell_libs [string toupper $corner]] {
  read_liberty $lib
}
foreach master $design_macros {
  read_liberty [kit_macro_lib $master]
}
read_db $build/12_final.odb

# Drop the driving cells, which the model would add to every arc from the clock port
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set sdc $views/$level.views.sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
flow_read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/12_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "Timing model written to $views/${level}_$corner.lib"

# Measure the clock arrival at every flop and SRAM clock pin from the clock port,
# after a full timing update; the model writer leaves the arrivals invalid
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks [get_pins [$inst getName]/$macro_clock_pin]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
  }
}
set early {}
set late {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      flow_fail "no clock arrival at [get_full_name $pin]"
    }
    lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
  }
}

# Write the mean and latest of the late arrivals and the earliest of the early ones
set lines [list \
  [format "%s_mean_ps %.1f" $corner [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] \
  [format "%s_min_ps %.1f" $corner [tcl::mathfunc::min {*}$early]] \
  [format "%s_max_ps %.1f" $corner [tcl::mathfunc::max {*}$late]] \
  [format "%s_sinks %d" $corner [llength $sinks]]]
set out [open $views/clock_insertion_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Abstract written to $views/$level.lef"
}

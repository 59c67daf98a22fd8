# Flat session of mtr_top

set flat_corner $::env(FLAT_CORNER)
set flat_develop [expr {[info exists ::env(FLAT_DEVELOP)] && $::env(FLAT_DEVELOP) eq "1"}]
set flat_clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set flat_failures {}
set flat_partitions {u_lookup u_meter0 u_meter1 u_meter2 u_meter3}
set flat_masters {u_lookup mtr_lookup u_meter0 mtr_meter u_meter1 mtr_meter u_meter2 mtr_meter u_meter3 mtr_meter}

# Stop at once with the verdict line
proc flat_stop {reason} {
  puts "$::flat_verdict FAIL: $reason"
  exit 1
}

# Note a failure and carry on
proc flat_fail {reason} {
  lappend ::flat_failures $reason
  puts "fail: $reason"
}

proc flat_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Check the inputs
if {$flat_corner ni {SS FF}} {
  flat_stop "corner '$flat_corner' is neither SS nor FF"
}
if {$flat_clocks ni {propagated ideal}} {
  flat_stop "clocks '$flat_clocks' are neither propagated nor ideal"
}
if {$flat_clocks eq "ideal" && !$flat_develop} {
  flat_stop "ideal clocks are for development runs only (FLAT_DEVELOP=1)"
}
set flat_sdc $::env(FLAT_SDC)
set flat_netlists {}
set flat_spefs {}
foreach {level variable} {mtr_top TOP mtr_lookup LOOKUP mtr_meter METER} {
  dict set flat_netlists $level $::env(FLAT_${variable}_NETLIST)
  dict set flat_spefs $level [expr {[info exists ::env(FLAT_${variable}_SPEF)] ? $::env(FLAT_${variable}_SPEF) : ""}]
}
set missing {}
foreach file [list $flat_sdc {*}[dict values $flat_netlists]] {
  if {![file readable $file]} { lappend missing $file }
}
dict for {level spef} $flat_spefs {
  if {$spef eq "" && !$flat_develop} {
    lappend missing "parasitics of $level (none named)"
  } elseif {$spef ne "" && ![file readable $spef]} {
    if {$flat_develop} {
      puts "develop: $spef is missing, $level is timed without parasitics"
      dict set flat_spefs $level ""
    } else {
      lappend missing $spef
    }
  }
}
if {[llength $missing]} {
  flat_stop "missing input: [join $missing {, }]"
}

# Read the kit and SRAM views of the corner
source $::env(FLOW_ROOT)/flow/common/kit.tcl
set flat_srams {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28}
puts "flat: reading the $flat_corner Liberty"
foreach lib [kit_cell_libs $flat_corner] {
  if {![file readable $lib]} { flat_stop "missing input: $lib" }
  read_liberty $lib
}
foreach master $flat_srams {
  read_liberty [kit_macro_lib $master]
}

# Link the levels flat
dict for {level netlist} $flat_netlists {
  puts "flat: reading $level from $netlist"
  read_verilog $netlist
}
link_design mtr_top
foreach instance $flat_partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    flat_stop "$instance is not linked to its netlist"
  }
  if {[get_property $cell ref_name] ne [dict get $flat_masters $instance]} {
    flat_stop "$instance is a [get_property $cell ref_name], not a [dict get $flat_masters $instance]"
  }
}

# Count cells without a timing view
# Taps and fillers are physical only; anything else would be a hole in the timing graph.
set leaf_count 0
set unbound {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    set name [[$instance cell] name]
    if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      dict incr unbound $name
    }
  }
}
$instances finish
if {[dict size $unbound]} {
  flat_stop "cells without a timing view: $unbound"
}
puts "flat: linked mtr_top with $leaf_count leaf cells"

# Read the parasitics of every level and copy
set spef_count 0
if {[dict get $flat_spefs mtr_top] ne ""} {
  puts "flat: reading [dict get $flat_spefs mtr_top]"
  read_spef [dict get $flat_spefs mtr_top]
  incr spef_count
}
foreach instance $flat_partitions {
  set spef [dict get $flat_spefs [dict get $flat_masters $instance]]
  if {$spef ne ""} {
    puts "flat: reading $spef for $instance"
    read_spef -path $instance $spef
    incr spef_count
  }
}
if {$spef_count == 0} {
  puts "develop: no parasitics read, every wire counts as zero"
}

# Read the top's constraints with the tree built
set ::clock_tree_built [expr {$flat_clocks eq "propagated"}]
puts "flat: reading $flat_sdc with $flat_clocks clocks"
read_sdc $flat_sdc

# Derate the SRAMs by 10%
# The top's constraints apply only the 5% derate, and the SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap master $flat_srams { string cat $master/$master }]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap master $flat_srams { string cat $master/$master }]]

# Check the clocks
foreach name {clk axi_clk} {
  if {[get_clocks -quiet $name] eq ""} { flat_stop "clock $name is not defined" }
}
if {$flat_clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { flat_stop "clock [get_name $clock] is not propagated" }
  }
}

# Check the annotation and the constraints
if {$spef_count > 0} {
  with_output_to_variable annotation { report_parasitic_annotation }
  puts [string trim $annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    flat_stop "report_parasitic_annotation could not be read"
  }
  if {$unannotated || $partial} {
    flat_stop "parasitics leave $unannotated drivers unannotated and $partial partially annotated"
  }
}

# Check the wire across each partition pin
# OpenSTA keeps one parasitic network per driver's net, so a partition SPEF's part of a net
# that crosses its pin is dropped and the loads beyond the pin see no wire delay. Such a net
# would be timed as a bare pin, so it fails unless the SPEF joins both sides in one net.
proc latest_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
if {$spef_count > 0} {
  sta::worst_slack_cmd max
  set bare {}
  foreach instance $flat_partitions {
    foreach hier_pin [get_pins $instance/*] {
      set net [get_nets -quiet -of_objects $hier_pin]
      if {$net eq ""} continue
      set drivers {}
      set loads {}
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical]} continue
        set inside [string match "$instance/*" [get_full_name $pin]]
        set across [expr {[get_property $hier_pin direction] eq "input" ? $inside : !$inside}]
        if {[$pin is_driver] && !$across} { lappend drivers $pin }
        if {[$pin is_load] && $across} { lappend loads $pin }
      }
      $pins finish
      foreach driver $drivers {
        set start [latest_arrival $driver]
        if {$start eq ""} continue
        foreach load $loads {
          set end [latest_arrival $load]
          if {$end ne "" && $end <= $start} { lappend bare [get_full_name $hier_pin] }
        }
      }
    }
  }
  set bare [lsort -unique $bare]
  if {[llength $bare]} {
    flat_fail "tool: [llength $bare] partition pins have no wire delay across them, first: [lrange $bare 0 4]"
  }
}

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  puts [string trim $setup_text]
  flat_stop "check_setup reports an incomplete setup"
}
puts "flat: constraints complete, $flat_corner corner, $spef_count SPEF files"

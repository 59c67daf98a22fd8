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

# Merge the parasitics into one flat SPEF
# With read_spef -path, OpenSTA 3.1 joins a copy's port net to the top's net only through the
# shared partition pin, and a copy read after timing has been updated leaves stale delays on
# the top's drivers. The nets are therefore joined at the pins first and read as one file.
# FLAT_SPEF_MERGE=0 reads the levels one by one, for comparison only.
set flat_merge [expr {![info exists ::env(FLAT_SPEF_MERGE)] || $::env(FLAT_SPEF_MERGE) ne "0"}]
set flat_spef_dir [expr {[info exists ::env(FLAT_SPEF_DIR)] ? $::env(FLAT_SPEF_DIR) : "build/flat/spef"}]
set spef_count 0
set spef_merged 0
set spef_files {}
if {[dict get $flat_spefs mtr_top] ne ""} {
  lappend spef_files [dict get $flat_spefs mtr_top] {}
}
foreach instance $flat_partitions {
  set spef [dict get $flat_spefs [dict get $flat_masters $instance]]
  if {$spef ne ""} {
    lappend spef_files $spef $instance
  }
}
if {$flat_merge && [llength $spef_files] == 2 * (1 + [llength $flat_partitions])} {
  set merged [file join $flat_spef_dir $flat_corner.spef]
  set arguments [list --top [lindex $spef_files 0]]
  foreach {spef instance} [lrange $spef_files 2 end] {
    lappend arguments --block $instance=$spef
  }

  # Merge again only when an input, the script or the argument list changed
  set current [expr {[file exists $merged] && [file exists $merged.inputs]}]
  if {$current} {
    set record [open $merged.inputs]
    set current [expr {[string trim [read $record]] eq $arguments}]
    close $record
  }
  set merge_script $::env(FLOW_ROOT)/scripts/merge_spef.py
  foreach {input instance} [list {*}$spef_files $merge_script {}] {
    if {$current && [file mtime $input] >= [file mtime $merged]} { set current 0 }
  }
  if {$current} {
    puts "flat: $merged is newer than its inputs, not merged again"
  } else {
    puts "flat: merging the parasitics into $merged"
    file mkdir $flat_spef_dir
    file delete -force $merged.inputs
    set merge_error ""
    set pipe [open |[list python3 $merge_script {*}$arguments --output $merged 2>@1]]
    while {[gets $pipe line] >= 0} {
      puts $line
      if {$merge_error eq "" && [regexp {^merge_spef: error: (.*)} $line -> text]} { set merge_error $text }
    }
    if {[catch {close $pipe}] || ![file exists $merged]} {
      flat_stop "the parasitics could not be merged: [expr {$merge_error eq {} ? {merge_spef.py failed} : $merge_error}]"
    }
    set record [open $merged.inputs w]
    puts $record $arguments
    close $record
  }
  set spef_files [list $merged {}]
  set spef_merged 1
} elseif {[llength $spef_files]} {
  if {$flat_merge} {
    puts "develop: some levels have no parasitics, the rest are read one by one without merging"
  } else {
    puts "flat: FLAT_SPEF_MERGE=0, the levels are read one by one without merging"
  }
}

# Read the parasitics and keep every warning
# A name that read_spef cannot find leaves a wire out of the net without failing the
# annotation report, so any warning fails the run.
foreach {spef instance} $spef_files {
  puts "flat: reading $spef[expr {$instance eq {} ? {} : " for $instance"}]"
  set path_option [expr {$instance eq {} ? {} : [list -path $instance]}]
  sta::redirect_string_begin
  set spef_failed [catch { read_spef {*}$path_option $spef } spef_error]
  set spef_messages [sta::redirect_string_end]
  if {$spef_failed} {
    puts [string trim $spef_messages]
    flat_stop "read_spef failed on $spef: $spef_error"
  }
  set warnings [regexp -all -line {^Warning} $spef_messages]
  if {$warnings} {
    puts [join [lrange [split [string trim $spef_messages] "\n"] 0 9] "\n"]
    flat_fail "read_spef gave $warnings warnings on $spef"
  }
  incr spef_count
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
# A driver without a load has no wire to time, and an extractor may leave its net out, so
# such drivers are listed and not counted.
if {$spef_count > 0} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      found listed partial]} {
    flat_stop "report_parasitic_annotation could not be read"
  }
  set listed [split [string trim $listed] "\n"]
  if {[llength $listed] != $found} {
    flat_stop "report_parasitic_annotation lists [llength $listed] of $found unannotated drivers"
  }
  set unannotated 0
  set loadless {}
  foreach name $listed {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # A port of a Verilog netlist is also the net of its name
      set pin [get_ports -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet $name]}]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} { incr loads }
      }
      $pins finish
    }
    if {$pin ne "" && $loads == 0} {
      lappend loadless $name
    } else {
      incr unannotated
    }
  }
  puts "Found $found unannotated drivers, [llength $loadless] of them without a load."
  puts "Found $partial partially unannotated drivers."
  if {[llength $loadless]} {
    puts "note: unannotated drivers without a load: [lrange $loadless 0 9][expr {[llength $loadless] > 10 ? { ...} : {}}]"
  }
}

# Check the wire across each partition pin
# OpenSTA keeps one parasitic network per driver's net. A load beyond a partition pin that
# is missing from it, or whose delay went stale when a level was read after timing, sees no
# wire delay and is timed as a bare pin. The check runs before an annotation failure stops
# the run, so that both are reported.
proc latest_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
if {$spef_count > 0} {
  sta::worst_slack_cmd max
  set bare {}
  set crossing 0
  foreach instance $flat_partitions {
    foreach hier_pin [get_pins $instance/*] {
      set net [get_nets -quiet -of_objects $hier_pin]
      if {$net eq "" || $net eq "NULL"} continue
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
      set timed 0
      foreach driver $drivers {
        set start [latest_arrival $driver]
        if {$start eq ""} continue
        foreach load $loads {
          set end [latest_arrival $load]
          if {$end eq ""} continue
          set timed 1
          if {$end <= $start} { lappend bare [get_full_name $hier_pin] }
        }
      }
      incr crossing $timed
    }
  }
  set bare [lsort -unique $bare]
  set source [expr {$spef_merged ? "merged parasitics" : "levels read one by one"}]
  if {[llength $bare]} {
    flat_fail "[llength $bare] of $crossing partition pins have no wire delay across them ($source), first: [lrange $bare 0 4]"
  } else {
    puts "flat: all $crossing partition pins with a timed path have wire delay across them ($source)"
  }
}

if {$spef_count > 0 && ($unannotated || $partial)} {
  flat_stop "parasitics leave $unannotated drivers unannotated and $partial partially annotated"
}

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  puts [string trim $setup_text]
  flat_stop "check_setup reports an incomplete setup"
}
puts "flat: constraints complete, $flat_corner corner, $spef_count SPEF files[expr {$spef_merged ? { (merged)} : {}}]"

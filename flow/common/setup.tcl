# Session setup

set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/$level/macros.tcl
source $flow_root/flow/$level/config.tcl
set_thread_count $::env(FLOW_THREADS)

# Fail with a message that make's log shows
proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Read Liberty for setup at SS and hold at FF
proc flow_read_libraries {} {
  global design_macros
  # The kit's newer FF RVT view has arcs that its SS view lacks, and some views keep
  # timing groups on outputs; both warnings are about the kit, not the design
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [kit_cell_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach master $design_macros {
      read_liberty -corner $corner [kit_macro_lib $master]
    }
  }
}

proc flow_read_lefs {} {
  global kit_tech_lef kit_cell_lefs design_macros
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach master $design_macros {
    read_lef [kit_macro_lef $master]
  }
}

# Read the SDC; an STA warning while reading (an object that matches nothing) fails the stage
proc flow_read_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    flow_fail "$file: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    flow_fail "$file: [llength $warnings] warnings while reading constraints:\n[join $warnings \n]"
  }
  puts "Constraints read from $file"
}

# Set the platform's layer RC; the clock tree is estimated on M5
proc flow_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Open a checkpoint with libraries, constraints and parasitic estimates
proc flow_open {stage} {
  global build
  flow_read_libraries
  read_db $build/$stage.odb
  flow_read_sdc $::env(FLOW_SDC)
  flow_set_rc
}

proc flow_save {stage} {
  global build
  write_db $build/$stage.odb
  puts "Saved $build/$stage.odb"
}

# Fail on an unconstrained endpoint, an unclocked register or a combinational loop.
# No mode holds scan_en, or a clock gate's enable, at a constant 1, so every register
# behind a clock gate is timed, and an endpoint left untimed fails as any other, a
# register behind a gate that a case analysis holds open included.
proc flow_check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
  set log [utl::teeStringEnd]
  set problems {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      set section $text
      if {![string match "*unconstrained endpoints*" $text]} {
        lappend problems $text
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $section]} {
      lappend problems "unconstrained endpoint $name"
    }
  }
  if {[llength $problems]} {
    flow_fail "timing setup is incomplete:\n[join [lrange $problems 0 49] \n]"
  }
  puts "Constraints: every endpoint constrained"
}

# Fail on any instance supply pin without a net, or a net other than VDD and VSS
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr count
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    flow_fail "[llength $open] supply pins not on their rail: [lrange $open 0 19]"
  }
  puts "Supplies: $count supply pins connected"
}

# Fail on a macro outside the core, off the track grid, overlapping another or in an orientation not allowed
proc flow_check_macros {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend problems "$name is placed [$inst getOrient]"
    }
    set off [flow_pins_off_track $inst]
    if {$off} {
      lappend problems "$name has $off signal pins off their layer's tracks"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $problems]} {
    flow_fail "illegal macro placement:\n[join $problems \n]"
  }
  puts "Macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Count a macro's signal pins whose centre misses the track grid of their layer
proc flow_pins_off_track {inst} {
  set block [ord::get_db_block]
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr off
    }
  }
  return $off
}

# Spread ports evenly along one side of the die, on the routing tracks of the pin layer
proc flow_spread_pins {ports side from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $ports]
  if {$count == 0} {
    flow_fail "no ports to place on the $side side"
  }
  if {$side in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set start [expr {round($from * $dbu)}]
  set end [expr {round($to * $dbu)}]
  set candidates {}
  foreach track $tracks {
    if {$track >= $start && $track <= $end} {
      lappend candidates $track
    }
  }
  if {$count == 1 && ![llength $candidates]} {
    set middle [expr {($start + $end) / 2}]
    set candidates [lindex [lsort -integer -command [list flow_closer $middle] $tracks] 0]
  }
  if {[llength $candidates] < $count} {
    flow_fail "$count ports do not fit on $side from $from to $to um"
  }
  set step [expr {double([llength $candidates] - 1) / max(1, $count - 1)}]
  set index 0
  utl::suppress_message PPL 70
  foreach port $ports {
    set track [lindex $candidates [expr {$count == 1 ? [llength $candidates] / 2 : int(round($index * $step))}]]
    set position [expr {double($track) / $dbu}]
    switch $side {
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

proc flow_closer {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

# Ports of one name (a single port or a bus, bits in order) or of a glob pattern
proc flow_ports {name} {
  set names {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set base [regsub {\[[0-9]+\]$} $port_name {}]
    if {$base eq $name || ([string first * $name] >= 0 && [string match $name $port_name])} {
      lappend names $port_name
    }
  }
  if {![llength $names]} {
    flow_fail "no port $name"
  }
  return [lsort -dictionary $names]
}

# Instances of the level's macros in name order, found by master
proc flow_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Write slack at both corners into a stage report
proc flow_report {stage} {
  global build
  set file $build/reports/$stage.rpt
  file mkdir [file dirname $file]
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set lines [list "stage $stage"]
  lappend lines [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
  lappend lines [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
  lappend lines [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
  lappend lines [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

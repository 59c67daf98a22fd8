# Top final ECO: procedures of both parts

# Larger of a pin's rise and fall slew in ps
proc final_eco_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# A master whose footprint and pin shapes match another's, so a swap keeps the wires
proc final_eco_same_footprint {a b} {
  set db [ord::get_db]
  set ma [$db findMaster $a]
  set mb [$db findMaster $b]
  if {$ma eq "NULL" || $mb eq "NULL" || [$ma getWidth] != [$mb getWidth] || [$ma getHeight] != [$mb getHeight]} {
    return 0
  }
  foreach ta [$ma getMTerms] {
    set tb [$mb findMTerm [$ta getName]]
    if {$tb eq "NULL"} {
      return 0
    }
    foreach side {a b} term [list $ta $tb] {
      set boxes_$side {}
      foreach mpin [$term getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend boxes_$side [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {[lsort $boxes_a] ne [lsort $boxes_b]} {
      return 0
    }
  }
  return 1
}

# Returns the names of the cells swapped
proc final_eco_setup_flavour {margin_ps passes} {
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 500 -endpoint_path_count 1]
    set count 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavor] || $flavor eq "SL"} continue
        set target ${base}_ASAP7_75t_SL
        if {![final_eco_same_footprint $master $target]} continue
        replace_cell [get_full_name $cell] $target
        lappend swapped [get_full_name $cell]
        incr count
      }
    }
    puts [format "Setup flavour: pass %d, %d endpoints under %.1f ps, %d cells to SLVT, worst %.1f ps" \
      $pass [llength $ends] $margin_ps $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$count} break
  }
  return $swapped
}

# Input budget of the partitions, from the mean clock arrival of a copy's registers
# (Specification, Partition port budgets): an input at most 300 ps after it and at
# least 40 ps before it
set input_budget_ps 300.0
set input_earliest_ps -40.0

# Latest arrival at a pin at SS in ps, rise or fall; empty where none
proc final_eco_arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property [get_pins $pin] $property]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# Mean clock arrival of each partition copy: its clock pin's arrival and the mean
# insertion inside it that its own views give at SS
proc final_eco_partition_means {} {
  global partition_views
  set means {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_views $master]} continue
    set file [dict get $partition_views $master]/clock_insertion_ss.txt
    set report [open $file]
    set text [read $report]
    close $report
    if {![regexp {ss_mean_ps ([0-9.]+)} $text -> inside]} {
      flow_fail "no SS mean insertion in $file"
    }
    # The clock pin's early arrival: against flat timing's mean this reads
    # lk_in_kind[3] 11 ps late, where the late arrival reads it 34 ps early
    set name [$inst getName]
    set clock [get_property [get_pins $name/clk] arrival_min_rise]
    if {![string is double -strict $clock]} {
      flow_fail "no clock arrival at $name/clk"
    }
    dict set means $name [expr {$clock + $inside}]
    puts [format "Input budget: %s mean clock %.1f ps (clock pin %.1f ps)" $name [dict get $means $name] $clock]
  }
  return $means
}

# The partition inputs whose latest arrival lies beyond the budget less the margin,
# as a dict of pin and offset from the copy's mean clock in ps
proc final_eco_late_inputs {means} {
  global input_budget_ps input_margin_ps
  set late {}
  dict for {name mean} $means {
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input"} continue
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk" || [regexp {^scan_} $port]} continue
      set arrival [final_eco_arrival [get_full_name $pin]]
      if {$arrival eq ""} continue
      set offset [expr {$arrival - $mean}]
      if {$offset > $input_budget_ps - $input_margin_ps} {
        dict set late [get_full_name $pin] $offset
      }
    }
  }
  return $late
}

# The masters that a cell may take: the same function in the same or a larger
# drive, in any flavour, as the kit's names give them (INVx1_ASAP7_75t_R,
# BUFx12f_ASAP7_75t_L, SDFHx1_ASAP7_75t_L); registers only among the SDFH drives
proc final_eco_candidates {master} {
  global kit_dont_use kit_flavors
  if {![regexp {^(.*x)(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> stem drive fast flavor]} {
    return {}
  }
  set candidates {}
  foreach lib_cell [get_lib_cells */${stem}*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $stem](\\d+)(f?)_ASAP7_75t_(\[A-Z\]+)\$" $name -> size f kind]} continue
    if {$size < $drive || $kind ni $kit_flavors || $name eq $master} continue
    if {![string match SDFH* $stem]} {
      set barred 0
      foreach pattern $kit_dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
    }
    lappend candidates $name
  }
  return [lsort -unique $candidates]
}

# Size the cells of the latest path into one pin, one cell at a time from the pin
# back to the launching register, keeping each master that brings the pin's arrival
# down by at least 1 ps; returns the cells resized
proc final_eco_size_path {pin} {
  set resized {}
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set cells {}
  foreach point [get_property [lindex $ends 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} continue
    set cell [get_cells -of_objects $point_pin]
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[string match htree_* $name] || [string match clk* $name] || [string match delaybuf* $name]} continue
    lappend cells $name
  }
  foreach name [lreverse $cells] {
    set master [get_property [get_cells $name] ref_name]
    set best $master
    set best_time [final_eco_arrival $pin]
    foreach candidate [final_eco_candidates $master] {
      replace_cell $name $candidate
      set time [final_eco_arrival $pin]
      if {$time < $best_time - 1.0} {
        set best $candidate
        set best_time $time
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      puts [format "Input budget: %s from %s to %s, %s at %.1f ps" $name $master $best $pin $best_time]
      lappend resized $name
    }
  }
  return $resized
}

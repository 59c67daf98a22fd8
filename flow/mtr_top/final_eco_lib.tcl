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

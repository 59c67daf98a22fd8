# Post-route repair procedures

# Count the pins over their slew limit at one corner
proc repair_slew_violations {scene file} {
  report_check_types -scenes $scene -max_slew -violators -no_line_splits > $file
  set report [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $report]]
  close $report
  return $count
}

# Fail on a driver without parasitics whose net has a load; the clock tree's dummy loads
# drive nothing and are left unannotated by extraction
proc repair_check_annotation {stage} {
  set block [ord::get_db_block]
  set file $::build/reports/${stage}_unannotated.rpt
  report_parasitic_annotation -report_unannotated > $file
  set report [open $file]
  set log [read $report]
  close $report
  set missing {}
  foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
    } elseif {[regexp {^\s+(\S+)$} $line -> port_name]} {
      set port [$block findBTerm $port_name]
      set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    } else {
      continue
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend missing [string trim $line]
  }
  if {[llength $missing]} {
    flow_fail "$stage: [llength $missing] loaded drivers without parasitics: [lrange $missing 0 19]"
  }
  puts "Parasitics: every loaded driver annotated ($stage)"
}

# Extract a saved database in a session of its own. Extraction drops the router's
# patches from the wires that it reads (9,664 shapes differed on M2 to M5 of the lookup
# partition), so the session that repairs and saves the database never extracts.
proc repair_extract {stage} {
  global build kit_dir
  set spef $build/$stage.spef
  file delete $spef
  set script [open $build/logs/${stage}_extract.tcl w]
  puts $script "read_db $build/$stage.odb"
  puts $script "extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  puts "Extracting $stage.odb, log in $build/logs/${stage}_extract.log"
  if {[catch {exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
        $build/logs/${stage}_extract.tcl >& $build/logs/${stage}_extract.log}]
      || ![file exists $spef] || [file size $spef] == 0} {
    flow_fail "extraction of $stage.odb failed, see $build/logs/${stage}_extract.log"
  }
  return $spef
}

# Each cell's master and nets, to compare after repair
proc repair_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $nets]
  }
  return $snapshot
}

# Sort the cells into added, resized and rewired ones against a snapshot, and
# collect the nets whose pins changed; returns a dict of the four lists and a count
proc repair_changes {before} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set rewired {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[lindex [dict get $before $name] 1] ne $nets} {
      lappend rewired $inst
    } else {
      continue
    }
    lappend touched {*}$nets
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 1]
    }
  }
  set removed 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      lappend touched {*}[lindex $entry 1]
    }
  }
  puts "Changes: [llength $added] cells added, [llength $resized] resized, [llength $rewired] rewired, $removed removed"
  return [dict create added $added resized $resized rewired $rewired removed $removed \
    touched [lsort -unique $touched]]
}

# Size up the driver of each load that is still over its slew limit at SS. repair_design
# estimates a wire by the platform's RC (6.7 fF for a 35 um lookup net that extracts
# at 19.4 fF), so it passes nets whose extracted wire takes the load over the limit.
proc repair_size_up_slew_drivers {} {
  global kit_dont_use
  set report_file $::build/reports/11_eco_slew_pass.rpt
  set sized_up 0
  foreach pass {1 2 3} {
    repair_slew_violations ss $report_file
    set report [open $report_file]
    set drivers {}
    foreach line [split [read $report] \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    close $report
    set changed 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_[A-Z]+)$} $master -> stem drive tail]} continue
      for {set size [expr {$drive + 1}]} {$size <= 24} {incr size} {
        set candidate $stem$size$tail
        set barred [expr {![llength [get_lib_cells -quiet */$candidate]]}]
        foreach pattern $kit_dont_use {
          if {[string match $pattern $candidate]} {
            set barred 1
          }
        }
        if {!$barred} break
      }
      if {$barred} continue
      replace_cell $name $candidate
      puts "Slew: $name sized up from $master to $candidate"
      incr changed
    }
    incr sized_up $changed
    if {!$changed} break
  }
  return $sized_up
}

# Legalize the added and resized cells alone: every other placed cell is locked
# around detailed placement and placed again after it
proc repair_legalize {moved} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $moved} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off each named net that still has them
proc repair_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}

# Count the router's markers and collect the nets that they name
proc repair_markers {file} {
  set nets {}
  set markers 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*violation type:} $line]} {
        incr markers
      }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:(\S+)} $sources] {
          if {[string match net:* $source]} continue
          lappend nets [string map {\\ {}} $source]
        }
      }
    }
    close $report
  }
  return [list $markers [lsort -unique $nets]]
}

# Route the changed nets and count the markers that the router left. A marker that
# survives the first passes can hold the router's stubborn iterations for ten minutes
# each (meter: one marker from the 5th to past the 7th iteration), so each round stops
# after 8 iterations; the nets that a marker names then lose their wires and are
# routed again in the next round, up to three rounds. The last round's markers stay.
proc repair_route {} {
  global build reports
  set block [ord::get_db_block]
  set drc_report $reports/eco_drc.rpt
  set markers 0
  foreach round {1 2 3} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log \
      -drc_report_iter_step 10 -droute_end_iter 7 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      # A pin that the router finds no access to (DRT-1231), on a cell that repair did
      # not touch, goes away once the wires of that cell's nets are taken off too. The
      # pin is named in the router's log, not in the error that it raises.
      if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]
          || [set inst [$block findInst $inst_name]] eq "NULL" || $round == 3} {
        flow_fail "detailed routing of the repaired nets stopped: $message"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      set cleared [repair_destroy_wires $nets]
      puts "Detailed routing, round $round: no access to $inst_name/$pin_name, wires of its $cleared nets removed"
      continue
    }
    lassign [repair_markers $drc_report] markers marked
    puts "Detailed routing, round $round: $markers markers left"
    if {!$markers || $round == 3} break
    set cleared [repair_destroy_wires $marked]
    puts "Detailed routing, round $round: wires of $cleared marked nets removed"
    if {!$cleared} break
  }
  puts "Detailed routing: $markers markers left"
  return $markers
}

# Flat timing across the levels

set flat_verdict "FLAT TIMING"
source $::env(FLOW_ROOT)/scripts/flat_setup.tcl

# Port budgets of every partition
# The output minimum of -40 ps is a 40 ps hold requirement beyond the pin, so an output
# must change at least 40 ps plus the 8 ps hold uncertainty after the mean clock arrival.
# The output maximum takes the 28 ps setup uncertainty off in the same way.
set clock_period [get_property [get_clocks clk] period]
set budget_input_max 300.0
set budget_input_min -40.0
set budget_output_max [expr {$clock_period - 28.0 - 450.0}]
set budget_output_min [expr {40.0 + 8.0}]

# Extreme data arrival at a pin, from the launching clock edge; empty if none
proc data_arrival {pin side} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock*" $tag]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock mark]} continue
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL"} continue
        set time [expr {[$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# Slack through a pin in ps; empty when no constrained path passes
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
  return $slack
}

# Leaf pins on both sides of each partition pin
# Inputs are judged at the loads inside and at the driver outside, outputs at the loads
# outside and at the driver inside. Without parasitics the two ends arrive together, and
# with them this takes the pessimistic end of the wire for each bound.
puts "flat: tracing the partition pins"
set boundary {}
set unconnected {}
foreach instance $flat_partitions {
  foreach hier_pin [get_pins $instance/*] {
    set port [get_property $hier_pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $hier_pin direction]
    set net [get_nets -quiet -of_objects $hier_pin]
    if {$net eq ""} {
      lappend unconnected [get_full_name $hier_pin]
      continue
    }
    set inside_loads {}
    set inside_drivers {}
    set outside_loads {}
    set outside_drivers {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical]} continue
      set side [expr {[string match "$instance/*" [get_full_name $pin]] ? "inside" : "outside"}]
      if {[$pin is_load]} { lappend ${side}_loads $pin }
      if {[$pin is_driver]} { lappend ${side}_drivers $pin }
    }
    $pins finish
    if {$direction eq "input"} {
      dict set boundary $instance in $port [list $inside_loads $outside_drivers]
    } else {
      dict set boundary $instance out $port [list $outside_loads $inside_drivers]
    }
  }
}
if {[llength $unconnected]} {
  puts "note: [llength $unconnected] partition pins have no net outside: [lrange $unconnected 0 9]"
}

# Mean clock arrival of each partition copy
# Taken as sign-off takes it for the partition alone: every register's clock pin midway
# between early and late, SRAMs left out.
puts "flat: measuring the partitions' mean clock arrival"
set latencies [::clock_arrival::latencies $flat_srams]
if {![dict exists $latencies clk]} {
  flat_stop "clk reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies clk] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $flat_partitions} continue
  dict for {corner time} $corners {
    dict lappend sums $instance $time
  }
}
set mean {}
foreach instance $flat_partitions {
  if {$flat_clocks eq "ideal"} {
    dict set mean $instance 0.0
    continue
  }
  if {![dict exists $sums $instance]} {
    flat_stop "no register of $instance has a clock arrival"
  }
  set times [dict get $sums $instance]
  dict set mean $instance [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$times]] / [llength $times]}]
}

# Worst slack and budget figures of each partition pin
puts "flat: timing the partition pins"
set worst {}
set offsets {}
set misses {}
set untimed {}
foreach instance $flat_partitions {
  foreach group {in out} {
    dict set worst $instance $group {setup "" hold "" pins 0 setup_port - hold_port - function_setup "" function_hold ""}
    if {![dict exists $boundary $instance $group]} continue
    dict for {port ends} [dict get $boundary $instance $group] {
      lassign $ends far_loads near_drivers
      set setup ""
      set hold ""
      set latest ""
      set earliest ""
      foreach pin $far_loads {
        set slack [pin_slack $pin max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} { set setup $slack }
        set slack [pin_slack $pin min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} { set hold $slack }
        set time [data_arrival $pin max]
        if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
      }
      foreach pin $near_drivers {
        set time [data_arrival $pin min]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
      }
      if {$setup eq "" && $hold eq ""} {
        lappend untimed "$instance/$port"
        continue
      }
      dict set worst $instance $group pins [expr {[dict get $worst $instance $group pins] + 1}]
      set checks [list setup $setup hold $hold]
      if {![regexp {^scan_} $port]} {
        lappend checks function_setup $setup function_hold $hold
      }
      foreach {check value} $checks {
        set current [dict get $worst $instance $group $check]
        if {$value ne "" && ($current eq "" || $value < $current)} {
          dict set worst $instance $group $check $value
          if {$check in {setup hold}} { dict set worst $instance $group ${check}_port $port }
        }
      }

      # Compare the arrivals with the partition's one budget set
      # Scan ports are left out: with scan_en held at 0 no SI is captured, and their
      # budgets bind in shift mode.
      if {[regexp {^scan_(in|out)} $port]} continue
      set reference [dict get $mean $instance]
      if {$latest ne ""} {
        set offset [expr {[sta::time_sta_ui $latest] - $reference}]
        set limit [expr {$group eq "in" ? $budget_input_max : $budget_output_max}]
        if {![dict exists $offsets $instance $group max] || $offset > [dict get $offsets $instance $group max]} {
          dict set offsets $instance $group max $offset
        }
        if {$offset > $limit} {
          dict lappend misses $instance [format "%s late at %.1f ps, budget %.1f" $port $offset $limit]
        }
      }
      if {$earliest ne ""} {
        set offset [expr {[sta::time_sta_ui $earliest] - $reference}]
        set limit [expr {$group eq "in" ? $budget_input_min : $budget_output_min}]
        if {![dict exists $offsets $instance $group min] || $offset < [dict get $offsets $instance $group min]} {
          dict set offsets $instance $group min $offset
        }
        if {$offset < $limit} {
          dict lappend misses $instance [format "%s early at %.1f ps, budget %.1f" $port $offset $limit]
        }
      }
    }
  }
}

# Allow only scan ports to go untimed
# In functional mode scan_en is held at 0, so scan_en, scan_in and scan_out carry no checked path.
set scan_untimed {}
foreach name $untimed {
  if {[regexp {/scan_(en|in|out)(\[\d+\])?$} $name]} {
    lappend scan_untimed $name
  } else {
    flat_fail "$name crosses the boundary with no constrained path"
  }
}
if {[llength $scan_untimed]} {
  puts "note: [llength $scan_untimed] scan pins carry no functional path: [lrange $scan_untimed 0 5] ..."
}

# Report the boundaries
puts ""
puts "Boundary paths at $flat_corner (slack in ps)"
puts [format "%-10s %-4s %5s %8s %-18s %8s %-18s %10s %10s" Instance Side Pins Setup "Worst setup pin" Hold "Worst hold pin" \
  "Setup, no scan" "Hold, no scan"]
foreach instance $flat_partitions {
  foreach group {in out} {
    dict with worst $instance $group {
      set figures [lmap value [list $setup $hold $function_setup $function_hold] {
        expr {$value eq "" ? "-" : [format %.1f $value]}
      }]
      puts [format "%-10s %-4s %5d %8s %-18s %8s %-18s %10s %10s" $instance $group $pins \
        [lindex $figures 0] $setup_port [lindex $figures 1] $hold_port [lindex $figures 2] [lindex $figures 3]]
      if {$pins == 0} {
        flat_fail "$instance $group has no timed pin"
      }
      if {$setup ne "" && $setup < 0} {
        flat_fail "$instance $group setup slack [format %.1f $setup] ps"
      }
      if {$hold ne "" && $hold < 0} {
        flat_fail "$instance $group hold slack [format %.1f $hold] ps"
      }
    }
  }
}

# Report the budgets
puts ""
puts "Partition pins against the port budgets at $flat_corner (ps from the copy's mean clock arrival)"
puts [format "%-10s %8s %12s %12s %12s %12s %7s" Instance Mean "In latest" "In earliest" "Out latest" "Out earliest" Misses]
puts [format "%-10s %8s %12s %12s %12s %12s %7s" limit "" "<= [format %.0f $budget_input_max]" ">= [format %.0f $budget_input_min]" \
  "<= [format %.0f $budget_output_max]" ">= [format %.0f $budget_output_min]" ""]
foreach instance $flat_partitions {
  set cells {}
  foreach key {{in max} {in min} {out max} {out min}} {
    if {[dict exists $offsets $instance {*}$key]} {
      lappend cells [format %.1f [dict get $offsets $instance {*}$key]]
    } else {
      lappend cells -
    }
  }
  set count [expr {[dict exists $misses $instance] ? [llength [dict get $misses $instance]] : 0}]
  puts [format "%-10s %8.1f %12s %12s %12s %12s %7d" $instance [dict get $mean $instance] {*}$cells $count]
}
dict for {instance list} $misses {
  foreach miss [lrange $list 0 4] {
    flat_fail "$instance/$miss"
  }
  if {[llength $list] > 5} {
    flat_fail "$instance: [expr {[llength $list] - 5}] more pins outside the budget"
  }
}

# Show the worst boundary paths
set crossing {}
dict for {instance groups} $boundary {
  dict for {group ports} $groups {
    dict for {port ends} $ports {
      lappend crossing {*}[lindex $ends 0]
    }
  }
}
puts ""
puts "Worst boundary setup path at $flat_corner"
report_checks -through $crossing -path_delay max -format full_clock_expanded -digits 1
puts "Worst boundary hold path at $flat_corner"
report_checks -through $crossing -path_delay min -format full_clock_expanded -digits 1

# Note the whole design
# Paths inside one level are judged by sign-off on that level, so they are shown only.
puts [format "note: worst slack of the whole flat design at %s, setup %.1f ps, hold %.1f ps (inside the levels too, not judged here)" \
  $flat_corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Give the verdict
set conditions [expr {$spef_count == 0 ? "without parasitics" : "with parasitics"}]
append conditions ", $flat_clocks clocks"
if {[llength $flat_failures]} {
  puts "$flat_verdict FAIL: $flat_corner, $conditions, [llength $flat_failures] failures, first: [lindex $flat_failures 0]"
  exit 1
}
if {$flat_develop} {
  puts "$flat_verdict PASS: $flat_corner, $conditions (development run, estimates only)"
} else {
  puts "$flat_verdict PASS: $flat_corner, $conditions"
}

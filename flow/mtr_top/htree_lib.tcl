# H-tree procedures of the clock tree stage (htree.tcl and cts.tcl)

# Place a cell at the free row site nearest to (x, y) in um, outside fixed cells
# and hard placement blockages, and fix it for the placer. The room kept is that
# of the widest trim cell, so that a later swap never lands on a tap cell or
# another clock buffer.
proc htree_place {name master x y} {
  global htree_trim_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    flow_fail "no cell $master"
  }
  set room 0
  foreach other [concat $master $htree_trim_cells] {
    set room [expr {max($room, [[[ord::get_db] findMaster $other] getWidth])}]
  }
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 2 * $room} continue
    set distance [expr {abs([$box yMin] - $y_dbu) + max(0, [$box xMin] - $x_dbu, $x_dbu - [$box xMax])}]
    lappend rows [list $distance $row]
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getName] eq $name} continue
    set other [$inst getBBox]
    set right [$other xMax]
    if {[string match htree_* [$inst getName]]} {
      set right [expr {max($right, [$other xMin] + $room)}]
    }
    lappend blocked [list [$other xMin] [$other yMin] $right [$other yMax]]
  }
  # The grid's keep-outs under the M5 strap pairs hold for the tree's cells too
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set other [$blockage getBBox]
    lappend blocked [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }
  foreach candidate [lrange [lsort -integer -index 0 $rows] 0 19] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set start [expr {[$box xMin] + round(double($x_dbu - [$cell getWidth] / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set left [expr {$start + $offset}]
      set right [expr {$left + $room}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set free 1
      foreach other $blocked {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $cell $name]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  flow_fail "no free site for $name near ($x, $y)"
}

# Connect a driver pin and load pins (instance/pin) to a new clock net
proc htree_net {name driver loads} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin [concat [list $driver] $loads] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# Centre of an instance pin or port in um
proc htree_xy {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Output pin that drives a net
proc htree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "net [$net getName] has no driver"
}

# Box of an instance in um
proc htree_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Clock that a tap is measured in
proc htree_clock {tap} {
  return [expr {$tap eq "axi" ? "axi_clk" : "clk"}]
}

# Arrival of a clock at a pin in ps at one corner, midway between early and late
proc htree_arrival {pin corner {clock clk}} {
  set sta_pin [get_pins $pin]
  get_property $sta_pin arrival_max_rise
  set times {}
  foreach side {min max} {
    set paths [[lindex [$sta_pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $scene eq $corner && $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] != 2} {
    flow_fail "no single arrival of $clock at $pin at $corner"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# Branch plus insertion of every tap at one corner
proc htree_totals {insertions corner} {
  global htree_tap_pins
  set totals [dict create]
  dict for {tap pin} $htree_tap_pins {
    dict set totals $tap [expr {[htree_arrival $pin $corner [htree_clock $tap]] + [dict get $insertions $tap $corner]}]
  }
  return $totals
}

# Put one delay stage ahead of a tap buffer, beside it
proc htree_add_stage {tap} {
  global htree_stage_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_buffer [$block findInst htree_tap_$tap]
  set count 1
  while {[$block findInst htree_stage_${tap}_$count] ne "NULL"} {
    incr count
  }
  set location [$tap_buffer getLocation]
  set stage [htree_place htree_stage_${tap}_$count $htree_stage_cell \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set input [$tap_buffer findITerm A]
  set parent [$input getNet]
  $input disconnect
  [$stage findITerm A] connect $parent
  set net [odb::dbNet_create $block clk_stage_${tap}_$count]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
  $input connect $net
}

# Try every trim cell on one instance of a tap's chain and keep the one that
# brings the tap closest to the target, or the fastest for the latest tap.
# Swapping a cell drops the estimates of its nets, so each choice is judged by
# its delay from the instance's input to the tap against the current cell's,
# both measured after a swap. Returns the tap's expected total.
proc htree_size {inst tap total target fastest} {
  global htree_trim_cells htree_tap_pins
  set pin [dict get $htree_tap_pins $tap]
  set current [get_property [get_cells $inst] ref_name]
  set delays {}
  foreach cell $htree_trim_cells {
    replace_cell $inst $cell
    dict set delays $cell [expr {[htree_arrival $pin ss [htree_clock $tap]] - [htree_arrival $inst/A ss [htree_clock $tap]]}]
  }
  set best ""
  dict for {cell delay} $delays {
    set expected [expr {$total + $delay - [dict get $delays $current]}]
    set distance [expr {$fastest ? $expected : abs($target - $expected)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
      set best_total $expected
    }
  }
  replace_cell $inst $best
  return $best_total
}

# Take the last delay stage ahead of a tap out again, joining the tap to the net
# that fed the stage. Returns 0 when the tap has no stage.
proc htree_remove_stage {tap} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst htree_stage_${tap}_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  if {$count == 0} {
    return 0
  }
  set stage [$block findInst htree_stage_${tap}_$count]
  set parent [[$stage findITerm A] getNet]
  set net [[$stage findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $stage ? [continue] : $iterm}}]
  [$stage findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $parent
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  return 1
}

# The cells of the taps and their delay stages, as a dict of instance and master
proc htree_trim_cells_now {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_tap_* [$inst getName]] || [string match htree_stage_* [$inst getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

# Bring every tap's branch plus insertion to that of the latest tap at SS. Each
# tap buffer and the last delay stage ahead of it are sized, and a tap that is
# still early by more than about half a stage gets more stages. Insertions are a
# dict of tap, corner and ps.
proc htree_trim {insertions} {
  global htree_layers htree_tap_pins htree_tolerance_ps htree_tap_mismatch_ps
  set block [ord::get_db_block]
  set_wire_rc -clock -layers $htree_layers
  # The first estimate of a stage is the delay measured in earlier runs, 16 to 22 ps
  # at SS; from no estimate, every early tap got one stage, and the mean of those
  # (14.1 ps, with the taps' sizing in it) then put 11 stages on the strip's tap,
  # 47 ps past the target (run record top-clock-tree-trials)
  set stage_ps 18.0
  set last_spread ""
  set best_spread ""
  set best_cells {}
  for {set pass 1} {$pass <= 12} {incr pass} {
    estimate_parasitics -placement
    set totals [htree_totals $insertions ss]
    set target [tcl::mathfunc::max {*}[dict values $totals]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $totals]]}]
    set summary {}
    dict for {tap total} $totals {
      lappend summary [format "%s %.0f" $tap $total]
    }
    puts [format "H-tree: pass %d, taps within %.1f ps at SS (%s)" $pass $spread [join $summary ", "]]

    # A latest tap that leads the next one by more than a stage loses its last
    # delay stage first: stages that an earlier trim put in, on estimates of the
    # local trees, would otherwise delay every other tap as well
    set ranked [lsort -real -stride 2 -index 1 -decreasing $totals]
    set lead [expr {[lindex $ranked 1] - [lindex $ranked 3]}]
    set one_stage $stage_ps
    if {$lead > $one_stage && [htree_remove_stage [lindex $ranked 0]]} {
      puts [format "H-tree: the %s tap leads by %.1f ps, one delay stage taken out" [lindex $ranked 0] $lead]
      set last_spread ""
      set best_spread ""
      continue
    }
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set best_cells [htree_trim_cells_now]
    }
    if {$spread <= $htree_tolerance_ps || ($last_spread ne "" && $spread >= $last_spread)} break
    set last_spread $spread

    # Size the latest tap for speed, then the others for the target
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $totals] 0]
    set expected [dict create $latest [htree_size htree_tap_$latest $latest [dict get $totals $latest] $target 1]]
    set target [dict get $expected $latest]
    dict for {tap total} $totals {
      if {$tap eq $latest} continue
      set total [htree_size htree_tap_$tap $tap $total $target 0]
      set stages [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match htree_stage_${tap}_* [$inst getName]] ? [$inst getName] : [continue]}
      }]]
      if {[llength $stages]} {
        set total [htree_size [lindex $stages end] $tap $total $target 0]
      }
      dict set expected $tap $total
    }

    # Add stages where sizing leaves a tap early
    set added {}
    dict for {tap total} $expected {
      set deficit [expr {$target - $total}]
      set count [expr {int(floor($deficit / $stage_ps + 0.4))}]
      if {$deficit <= $htree_tolerance_ps || $count < 1} continue
      for {set stage 0} {$stage < $count} {incr stage} {
        htree_add_stage $tap
      }
      dict set added $tap [list $count $total]
    }
    if {[dict size $added]} {
      estimate_parasitics -placement
      set delays {}
      dict for {tap change} $added {
        lassign $change count before
        lappend delays [expr {([htree_arrival [dict get $htree_tap_pins $tap] ss [htree_clock $tap]] + [dict get $insertions $tap ss] - $before) / $count}]
      }
      set stage_ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      puts [format "H-tree: [dict size $added] taps delayed, %.1f ps a stage" $stage_ps]
      set last_spread ""
      set best_spread ""
    }
  }

  # A pass that sized the taps worse than an earlier one, with the same stages, is
  # undone: the cells of the best pass are put back and the taps measured again
  if {$best_spread ne "" && $spread > $best_spread} {
    dict for {inst cell} $best_cells {
      if {[get_property [get_cells $inst] ref_name] ne $cell} {
        replace_cell $inst $cell
      }
    }
    estimate_parasitics -placement
    set totals [htree_totals $insertions ss]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $totals]] - [tcl::mathfunc::min {*}[dict values $totals]]}]
    puts [format "H-tree: the cells of the best pass put back, taps within %.1f ps at SS" $spread]
  }
  if {$spread > $htree_tap_mismatch_ps} {
    flow_fail [format "the taps spread over %.1f ps at SS after trimming, more than %d ps" $spread $htree_tap_mismatch_ps]
  }
}

# Write the tap report, and the H-tree's nets with their layers for the router
proc htree_report {insertions} {
  global build htree_layers htree_tap_pins htree_layer_span_um
  set block [ord::get_db_block]
  set_wire_rc -clock -layers $htree_layers
  estimate_parasitics -placement
  set port [$block findBTerm clk]
  set lines [list "H-tree taps, placement parasitics with H-tree wires on [join $htree_layers /]" \
    [format "%-7s %-28s %8s %8s %8s %8s %8s %8s %8s %8s %-16s %s" tap pin x_um y_um wire_um \
      arrival_ss insert_ss total_ss arrival_ff insert_ff total_ff tap_buffer stages]]
  set totals [dict create ss {} ff {}]
  set nets {}
  dict for {tap pin} $htree_tap_pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [htree_xy $iterm] x y
    set wire 0.0
    set load $iterm
    set stages 0
    while {1} {
      set net [$load getNet]
      lappend nets $net
      if {[$net getBTerms] ne ""} {
        set driver $port
      } else {
        set driver [htree_driver $net]
      }
      lassign [htree_xy $load] x1 y1
      lassign [htree_xy $driver] x0 y0
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$driver eq $port} break
      if {[string match htree_stage_* [[$driver getInst] getName]]} {
        incr stages
      }
      set load [[$driver getInst] findITerm A]
      if {$load eq "NULL"} {
        set load [[$driver getInst] findITerm CLK]
      }
    }
    set fields [list $tap $pin $x $y $wire]
    foreach corner {ss ff} {
      set arrival [htree_arrival $pin $corner [htree_clock $tap]]
      set added [dict get $insertions $tap $corner]
      lappend fields $arrival $added [expr {$arrival + $added}]
      dict lappend totals $corner [expr {$arrival + $added}]
    }
    lappend lines [format "%-7s %-28s %8.2f %8.2f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %-16s %d" {*}$fields \
      [[[$block findInst htree_tap_$tap] getMaster] getName] $stages]
  }
  lappend lines ""
  foreach corner {ss ff} {
    set values [dict get $totals $corner]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    lappend lines [format "spread_%s_ps %.1f (%.1f to %.1f)" $corner [expr {$latest - $earliest}] $earliest $latest]
  }
  file mkdir $build/reports
  set out [open $build/reports/htree_taps.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  # List every H-tree net once with its span; the long ones keep to the H-tree
  # layers, and the short links between stages are left to the router
  set out [open $build/htree_nets.txt w]
  puts $out "# H-tree nets: name, span (um), layers (horizontal vertical, or any); written by flow/mtr_top/htree.tcl"
  set listed {}
  foreach net $nets {
    set name [$net getName]
    if {$name in $listed} continue
    lappend listed $name
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
    puts $out [format "%-24s %6.1f %s" $name $span [expr {$span >= $htree_layer_span_um ? [join $htree_layers " "] : "any"}]]
  }
  close $out
}

# Top session setup

source $::env(FLOW_ROOT)/flow/common/setup.tcl

# Partition views from their own flows, one Liberty per corner
proc top_view {master kind} {
  global partition_views
  set file [dict get $partition_views $master]/$master$kind
  if {![file exists $file]} {
    flow_fail "partition view $file is missing"
  }
  return $file
}

proc top_read_libraries {} {
  global partition_modules
  flow_read_libraries
  foreach corner {ss ff} {
    foreach master $partition_modules {
      read_liberty -corner $corner [top_view $master _$corner.lib]
    }
  }
}

# Read one corner only. With both corners in one session, axi_clk gets the SS
# latency up to the divider at FF as well, so hold between clk and axi_clk is
# repaired in a session of each corner.
proc top_read_corner {corner} {
  global design_macros partition_modules
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners $corner
  foreach lib [kit_cell_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach master $design_macros {
    read_liberty -corner $corner [kit_macro_lib $master]
  }
  foreach master $partition_modules {
    read_liberty -corner $corner [top_view $master _$corner.lib]
  }
}

# Repair hold in both modes. The functional constraints hold scan_en at 0, so its
# loads are untimed there, and a second pass repairs their hold with that case
# analysis lifted. The kit's hold checks on SI hold whatever SE is, so the shift
# paths are repaired in the first pass.
proc top_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]
}

proc top_read_lefs {} {
  global partition_modules
  flow_read_lefs
  foreach master $partition_modules {
    read_lef [top_view $master .lef]
  }
}

# Open a checkpoint with libraries, constraints and parasitic estimates
proc top_open {stage} {
  global build
  top_read_libraries
  read_db $build/$stage.odb
  flow_read_sdc $::env(FLOW_SDC)
  flow_set_rc
}

# Utilization of the top's own rows in the strip and east of the lookup; a cell
# counts on the side of its fence, a fixed cell (a tap) where it stands
proc top_report_rows {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_x [[[$block findInst u_lookup] getBBox] xMin]
  set rows [dict create strip 0.0 east 0.0]
  set cells [dict create strip 0.0 east 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set side [expr {[$box xMax] <= $strip_x ? "strip" : "east"}]
    dict set rows $side [expr {[dict get $rows $side] + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set side [$group getName]
    } else {
      set side [expr {[[$inst getBBox] xMax] <= $strip_x ? "strip" : "east"}]
    }
    dict set cells $side [expr {[dict get $cells $side] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set lines {}
  foreach side {strip east} {
    lappend lines [format "utilization_%s_pct %.1f" $side [expr {100 * [dict get $cells $side] / [dict get $rows $side]}]]
    lappend lines [format "cell_area_%s_um2 %.1f" $side [dict get $cells $side]]
    lappend lines [format "row_area_%s_um2 %.1f" $side [dict get $rows $side]]
  }
  set total_cells [expr {[dict get $cells strip] + [dict get $cells east]}]
  set total_rows [expr {[dict get $rows strip] + [dict get $rows east]}]
  lappend lines [format "utilization_pct %.1f" [expr {100 * $total_cells / $total_rows}]]
  file mkdir $build/reports
  set out [open $build/reports/$stage.rows.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Centre of a timing pin in microns, from its instance pin or port
proc top_pin_xy {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set object [$block findBTerm [get_full_name $pin]]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The worst setup paths at SS, one line each: slack, start and end, logic depth
# and the Manhattan wire length from pin to pin, with the longest hop; first over
# all endpoints, then from registers only
proc top_report_paths {stage} {
  global build
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set lines {}
  foreach {title from} [list "all endpoints" {} "from registers" [list -from [all_registers]]] {
    lappend lines "Worst setup paths at SS, $title" \
      [format "%-9s %-44s %-44s %5s %8s %8s" slack_ps startpoint endpoint cells wire_um hop_um]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack {*}$from] {
      set pins [lreverse [[$path_end path] pins]]
      if {[get_full_name [lindex $pins 0]] in $clock_sources} {
        set pins [lrange $pins 1 end]
      }
      set cells {}
      set wire 0.0
      set hop 0.0
      foreach source [lrange $pins 0 end-1] sink [lrange $pins 1 end] {
        if {[sta::pin_direction $source] ne "input"} {
          lassign [top_pin_xy $source] x0 y0
          lassign [top_pin_xy $sink] x1 y1
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          set wire [expr {$wire + $length}]
          set hop [expr {max($hop, $length)}]
        }
        set inst [get_full_name [$sink instance]]
        if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      lappend lines [format "%-9.1f %-44s %-44s %5d %8.1f %8.1f" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [expr {max(0, [llength $cells] - 1)}] $wire $hop]
    }
    lappend lines ""
  }
  set out [open $build/reports/$stage.paths.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/$stage.setup.rpt
  report_checks -path_delay max -from [all_registers] -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $build/reports/$stage.setup_registers.rpt
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/$stage.hold.rpt
}

# Drop both fences, with their groups
proc top_lift_fences {} {
  set block [ord::get_db_block]
  foreach name {strip east} {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion $name]
  }
}

# Fail unless every cell of the strip's modules has its centre in the strip and
# every cell of the top's other modules east of the lookup; cells added by repair
# carry no module name and may stand on either side
proc top_check_sides {} {
  global strip_modules
  set block [ord::get_db_block]
  set lookup [[$block findInst u_lookup] getBBox]
  set wrong {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {^u_[a-z_0-9]+\.} $name]} continue
    set strip_cell 0
    foreach pattern $strip_modules {
      if {[string match $pattern $name]} {
        set strip_cell 1
      }
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$strip_cell && $centre > [$lookup xMin] || !$strip_cell && $centre < [$lookup xMax]} {
      lappend wrong $name
    }
  }
  if {[llength $wrong]} {
    flow_fail "[llength $wrong] cells on the wrong side of the lookup: [lrange $wrong 0 9]"
  }
  puts "Sides: every module cell on its side of the lookup"
}

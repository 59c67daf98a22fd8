# Top final ECO on the routed, repaired top
#
# Four edits that the repair rounds leave to a last scripted stage (run record
# top-final-eco):
# 1. The grid's via stacks from M8 down to the M5 straps are built again with their
#    V5 and V6 cuts as single vias, which splits the stacks' M6 pieces (M6.W.2), and
#    each V7 array gets an M7 patch past its end cuts (V7.M7.EN.1). Only the stacks
#    change: the new M6 and M7 shapes lie inside the old ones.
# 2. Drivers over 90% of the slew limit at SS are sized up on the routed parasitics,
#    and the far loads of nets whose loads stay over it are split off behind repeaters.
# 3. The paths into the partitions' inputs that arrive later than the input budget
#    after the partition's mean clock are sized up, cell by cell, at SS.
# 4. Cells of failing setup paths take the SLVT flavour of their master, which keeps
#    their wires, and a net whose wire alone takes over 40 ps gets a repeater.
# The changed cells are legalized alone, their nets get guides among the kept ones,
# and the whole design is routed again in detail on the guides. The route's markers,
# and setup and slew on its wires, are final_eco_routed.tcl's work.

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/repair.tcl
source $::env(FLOW_ROOT)/flow/mtr_top/final_eco_lib.tcl
set ::clock_tree_built 1
set started [clock seconds]
set stage_in 11_eco
set stage_out 11_final_eco
set reports $build/reports
file mkdir $reports $build/logs
set lines {}

# The part of the partitions' input budget (final_eco_lib.tcl) that this stage keeps
# free: the top's own figure reads about 11 ps later than flat timing (lk_in_kind[3]:
# 423.4 against 412.5 ps, run record top-eco-guides)
set input_margin_ps 15.0

# Open the routed top at SS with the parasitics of its wires, extracted in a
# session of its own
set spef [repair_extract $stage_in]
top_read_corner ss
read_db $build/$stage_in.odb
flow_read_sdc $::env(FLOW_SDC)
flow_set_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_detailed_routes]} {
  flow_fail "$stage_in.odb has no detailed routing"
}
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}

# 1. Grid stacks. The grid is taken off and built again as pdn.tcl builds it, with
# the stacks' V5 and V6 cuts split into single vias at 0.086 um and at most 19 rows
# a stack. pdngen keeps the old M9 pins unless they go first.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set stack_cuts [list -cut_pitch {0.078 0.078} -split_cuts {M6 0.086} -max_rows 19]
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_cuts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -macro -cells $partition_modules -voltage_domains CORE \
  -halo [list $halo 0 $halo 0]
add_pdn_connect -grid partitions -layers {M5 M8} {*}$stack_cuts
pdngen
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    flow_fail "power grid check failed on $net: $message"
  }
}

# The V6 vias' M7 reaches past the end V7 cuts of most stacks, but not of the
# shorter ones (104 of 4,116 end cuts on the first try). Each V7 array therefore
# gets an M7 patch as wide as its cuts and 12 nm longer at each end, inside the
# M7 of the old stacks, whose arrays ran 78 nm further.
proc final_eco_stack_patch {} {
  set block [ord::get_db_block]
  set m7 [[$block getTech] findLayer M7]
  set patches 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set arrays {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cuts {}
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "V7"} {
            lappend cuts [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        if {![llength $cuts]} continue
        set xs [concat [lmap {a b c d} $cuts {set a}] [lmap {a b c d} $cuts {set c}]]
        set ys [concat [lmap {a b c d} $cuts {set b}] [lmap {a b c d} $cuts {set d}]]
        lappend arrays [list [expr {$x + [tcl::mathfunc::min {*}$xs]}] \
          [expr {$y + [tcl::mathfunc::min {*}$ys] - 12}] \
          [expr {$x + [tcl::mathfunc::max {*}$xs]}] [expr {$y + [tcl::mathfunc::max {*}$ys] + 12}]]
      }
      foreach rect $arrays {
        odb::dbSBox_create $swire $m7 {*}$rect DRCFILL
        incr patches
      }
    }
  }
  return $patches
}
set patches [final_eco_stack_patch]
puts "Grid: $patches M7 patches over the V7 arrays"
lappend lines "grid_m7_patches $patches"

# Count the stacks' M6 pieces taller than the 0.64 um that M6.W.2 allows and the
# V7 arrays whose end cuts lack 11 nm of M7 above and below; both must be none
proc final_eco_stack_check {} {
  set block [ord::get_db_block]
  set tall 0
  set flush 0
  set arrays 0
  foreach name {VDD VSS} {
    set m7 {}
    set v7 {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M6" && [$box getDY] > 640} {
            incr tall
          }
          if {$layer eq "M7"} {
            dict lappend m7 [expr {[$box xMin] + [$box xMax]}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          if {$layer eq "M6" && [lindex $rect 3] - [lindex $rect 1] > 640} {
            incr tall
          }
          if {$layer eq "M7"} {
            dict lappend m7 [expr {[lindex $rect 0] + [lindex $rect 2]}] $rect
          }
          if {$layer eq "V7"} {
            dict lappend v7 "$x $y" $rect
          }
        }
      }
    }
    # The end cuts of each V7 array need M7 at least 11 nm beyond them, up and down:
    # a band of 11 nm under the lowest cut and over the highest one, as wide as the
    # cuts, must lie inside one M7 shape centred on them
    dict for {origin cuts} $v7 {
      incr arrays
      set low [lindex [lsort -integer -index 1 $cuts] 0]
      set high [lindex [lsort -integer -index 3 $cuts] end]
      lassign $low x0 y0 x1
      lassign $high - - - y1
      foreach {b0 b1} [list [expr {$y0 - 11}] $y0 $y1 [expr {$y1 + 11}]] {
        set covered 0
        set key [expr {$x0 + $x1}]
        foreach rect [expr {[dict exists $m7 $key] ? [dict get $m7 $key] : {}}] {
          lassign $rect a0 c0 a1 c1
          if {$a0 <= $x0 && $a1 >= $x1 && $c0 <= $b0 && $c1 >= $b1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr flush
        }
      }
    }
  }
  return [list $tall $flush $arrays]
}
lassign [final_eco_stack_check] tall flush arrays
puts "Grid: $arrays V7 arrays, $tall M6 pieces over 0.64 um, $flush end cuts without 11 nm of M7"
lappend lines "grid_m6_over_0p64 $tall" "grid_v7_end_cuts_flush $flush" "grid_v7_arrays $arrays"
if {$tall || $flush} {
  flow_fail "the rebuilt stacks still break M6.W.2 ($tall) or V7.M7.EN.1 ($flush)"
}

# 2. to 4. Netlist edits, in an incremental global route so that only the changed
# nets get new guides. The parasitics are read only now: global_connect above touches
# every cell's supply pins, after which the session estimated every net from the
# placement (u_lookup/clk at 185.2 ps against 324.0 ps on the wires).
estimate_parasitics -placement
read_spef -corner ss $spef
est::set_parasitics_src placement
set before [repair_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Drivers over 90% of the kit's 320 ps slew limit at SS take the master of their
# function that drives their net fastest. The repair rounds left u_west.g114/Y at
# 337.6 ps (rise; 246.3 ps fall), a net that they did not change (run record
# top-eco-guides); 99 drivers stand over 70% of the limit.
proc final_eco_slow_drivers {limit_ps} {
  set slow {}
  foreach pin [get_pins -hierarchical */* -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(mtr_|fakeram)} [get_property $cell ref_name]]} continue
    if {[final_eco_pin_slew $pin] > $limit_ps} {
      dict set slow [get_full_name $pin] [get_full_name $cell]
    }
  }
  return $slow
}
sta::worst_slack_cmd max
set slow [final_eco_slow_drivers 288.0]
puts "Slew: [dict size $slow] driver pins over 288 ps at SS: [dict keys $slow]"
if {[dict size $slow] > 60} {
  flow_fail "[dict size $slow] driver pins over 288 ps at SS, more than this stage routes again"
}
set sized_up 0
dict for {pin name} $slow {
  set master [get_property [get_cells $name] ref_name]
  set best $master
  set best_slew [final_eco_pin_slew [get_pins $pin]]
  foreach candidate [final_eco_candidates $master] {
    replace_cell $name $candidate
    set slew [final_eco_pin_slew [get_pins $pin]]
    if {$slew < $best_slew - 1.0} {
      set best $candidate
      set best_slew $slew
    }
  }
  replace_cell $name $best
  if {$best ne $master} {
    puts [format "Slew: %s from %s to %s, %s at %.1f ps" $name $master $best $pin $best_slew]
    incr sized_up
  }
}
set slow_after [final_eco_slow_drivers 288.0]
lappend lines "slew_over_288ps_before [dict size $slow]" "slew_drivers_sized_up $sized_up" \
  "slew_over_288ps_after [dict size $slow_after]"

# Loads still over 288 ps at SS. A driver's own pin can meet the limit while the far
# loads of its wire do not: on the top of run record top-rebuild-repair, the SE pins of
# the dispatch FIFO's entry gates read 408 ps on nets of 41 and 44 loads over 100 um
# from one BUFx16f, and nets of hold cells with a single far load up to 436 ps. The
# loads of such a net are grouped along x, no group wider than 25 um, and each group
# further than half that from the driver gets a repeater halfway between the driver
# and the group's centre (nearer the driver where halfway lies over a partition),
# which drives that group alone. A hold cell's net gets the same hold cell as its
# repeater, so that the path keeps its delay; any other net a BUFx12f in the
# driver's flavour. Where a hold cell's wire crosses a partition, a BUFx12f beside
# the hold cell drives the wire and the same hold cell beside the group drives the
# group. Clock nets, ports and the partitions' and SRAMs' outputs are left alone. The
# 25 um and the placements were judged on placement estimates only.
proc final_eco_slow_loads {limit_ps} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */* -filter "direction == input"] {
    if {[final_eco_pin_slew $pin] <= $limit_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend nets [sta::sta_to_db_net $net] [get_full_name $pin]
  }
  return $nets
}
# A repeater of the given master centred at (x, y) in dbu on the net, driving the given
# input pins; returns its name and master
proc final_eco_repeater {index master x y net iterms} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    flow_fail "split: no master $master"
  }
  set name final_eco_split_$index
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return [list $name $master]
}
proc final_eco_split_nets {limit_ps span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added {}
  dict for {net pins} [final_eco_slow_loads $limit_ps] {
    set name [$net getName]
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
        set clock 1
      }
      # The pin's own place: a partition's pin lies at its edge, far from its centre
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        flow_fail "split: no place for the pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads [list $px $py $iterm]
    }
    if {$driver eq "" || $clock || [llength [$net getBTerms]] || [[$driver getMaster] isBlock]} {
      puts "Split: $name left alone: a port, a partition or an SRAM drives it, or it feeds a clock pin"
      continue
    }
    set dbox [$driver getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 $loads] {
      if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    set driver_master [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $driver_master -> driver_base flavour]} {
      flow_fail "split: no flavour in the master $driver_master of [$driver getName]"
    }
    set hold_cell [regexp {^HB\dxp67$} $driver_base]
    foreach group $groups {
      set xs {}
      set ys {}
      foreach load $group {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {abs($x - $dx) + abs($y - $dy) < $span / 2} continue
      # Halfway, or nearer the driver where halfway lies over a partition or an SRAM
      for {set step 10} {$step >= 0} {incr step -1} {
        set rx [expr {$dx + ($x - $dx) * $step / 20}]
        set ry [expr {$dy + ($y - $dy) * $step / 20}]
        set covered 0
        foreach box $blocks {
          lassign $box x0 y0 x1 y1
          if {$rx >= $x0 && $rx <= $x1 && $ry >= $y0 && $ry <= $y1} {
            set covered 1
          }
        }
        if {!$covered} break
      }
      set iterms {}
      foreach load $group {
        lappend iterms [lindex $load 2]
      }
      if {$hold_cell && $step == 0} {
        # A hold cell whose wire crosses a partition: a BUFx12f beside it drives the
        # wire, and the same hold cell beside the group keeps the path's delay
        set far [final_eco_repeater [llength $added] $driver_master $x $y $net $iterms]
        lappend added [lindex $far 0]
        set near [final_eco_repeater [llength $added] BUFx12f_ASAP7_75t_$flavour $rx $ry $net \
          [list [[$block findInst [lindex $far 0]] findITerm A]]]
        lappend added [lindex $near 0]
        puts [format "Split: %s from %s (%s) at (%.1f, %.1f) um across a partition, %s beside it, %s at (%.1f, %.1f) um" \
          $name [$driver getName] $driver_master [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
          [lindex $near 1] [lindex $far 1] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } else {
        set master [expr {$hold_cell ? $driver_master : "BUFx12f_ASAP7_75t_$flavour"}]
        set repeater [final_eco_repeater [llength $added] $master $rx $ry $net $iterms]
        lappend added [lindex $repeater 0]
        puts [format "Split: %s from %s (%s) at (%.1f, %.1f) um, %d of %d loads (%d over %.0f ps on the net) to %s at (%.1f, %.1f) um" \
          $name [$driver getName] $driver_master [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [llength $group] \
          [llength $loads] [llength $pins] $limit_ps [lindex $repeater 1] [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]]
      }
    }
  }
  return $added
}
sta::worst_slack_cmd max
set slow_loads [final_eco_slow_loads 288.0]
set split [final_eco_split_nets 288.0 25.0]
lappend lines "slew_nets_with_loads_over_288ps [dict size $slow_loads]" "slew_split_repeaters [llength $split]"

set means [final_eco_partition_means]
set late [final_eco_late_inputs $means]
lappend lines "inputs_over_budget_before [dict size $late]"
dict for {pin offset} $late {
  puts [format "Input budget: %s at %.1f ps from its copy's mean clock, before" $pin $offset]
}
set budget_resized 0
foreach pass {1 2} {
  set late [final_eco_late_inputs $means]
  if {![dict size $late]} break
  foreach pin [dict keys $late] {
    incr budget_resized [llength [final_eco_size_path $pin]]
  }
}
set late [final_eco_late_inputs $means]
dict for {pin offset} $late {
  puts [format "Input budget: %s at %.1f ps from its copy's mean clock, after" $pin $offset]
}
lappend lines "input_cells_resized $budget_resized" "inputs_over_budget_after [dict size $late]"

# 4. Setup at SS. The cells of the paths under the margin take the SLVT flavour of
# their master where its footprint and pins are the same as the old one's, so that
# their wires stay; then a net on such a path whose wire alone takes over 40 ps gets
# a repeater halfway between its driver and the centre of its loads, and the
# flavour pass runs again. On the released top the first pass took setup at SS from
# -58.3 to -17.3 ps, and the rest lay on one 88 um net (net7252, 82.3 ps of wire)
# from wire7363 to the tick multiplexers (run record top-final-eco).

# Returns the repeaters added
proc final_eco_long_wires {delay_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property [lindex $previous 0] direction] eq "output"
          && $time - [lindex $previous 1] > $delay_ps} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name [lindex $previous 0]]
      }
      set previous [list $pin $time]
    }
  }
  set added {}
  dict for {name driver} $nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    regexp {^(.*)/[^/]+$} $driver -> driver_name
    set box [[$block findInst $driver_name] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $dbu}]
    set before [expr {[sta::worst_slack_cmd max] * 1e12}]
    set buffer final_eco_repeater_[llength $added]
    # insert_buffer stops here on the read parasitics (EST-0104), so the repeater is
    # put in by hand, as the clock tree's delay stages are
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set inst [odb::dbInst_create $block $master $buffer]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${buffer}_net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    puts [format "Setup repeater: %s on %s from %s at (%.1f, %.1f) um, worst %.1f to %.1f ps" $buffer $name $driver \
      $x $y $before [expr {[sta::worst_slack_cmd max] * 1e12}]]
    lappend added $buffer
  }
  return $added
}

set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set flavoured [final_eco_setup_flavour $setup_margin_ps 6]
set repeaters [final_eco_long_wires 40.0]
if {[llength $repeaters]} {
  lappend flavoured {*}[final_eco_setup_flavour $setup_margin_ps 6]
}
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
lappend lines [format "setup_ss_before_ps %.1f" $setup_before] "setup_cells_to_slvt [llength [lsort -unique $flavoured]]" \
  "setup_repeaters [llength $repeaters]" [format "setup_ss_after_ps %.1f" $setup_after]

# Legalize the changed cells alone and give their nets guides
# A cell that only changed flavour keeps its place and wires
set changes [repair_changes $before]
set changed {}
set flavour_only 0
foreach inst [concat [dict get $changes added] [dict get $changes resized]] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [final_eco_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    incr flavour_only
    continue
  }
  lappend changed $inst
}
lappend lines "cells_flavour_only $flavour_only"
repair_legalize $changed
top_check_sides
foreach kind {added resized rewired} {
  lappend lines "cells_${kind} [llength [dict get $changes $kind]]"
}
file delete $reports/congestion_$stage_out.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stage_out.rpt
if {[file exists $reports/congestion_$stage_out.rpt] && [file size $reports/congestion_$stage_out.rpt] > 0} {
  flow_fail "incremental global routing left overflow, see $reports/congestion_$stage_out.rpt"
}

# Route the whole design again in detail on its guides, as the repair rounds do.
# Routing only the changed nets among the kept wires left 772 markers after three
# rounds, shorts between the rerouted and the kept nets (run record top-final-eco),
# as it did in the repair rounds before (run record top-eco-route).
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  flow_fail "[llength $unguided] nets have no guides: [lrange $unguided 0 19]"
}
puts "Route: wires of $cleared nets removed, every net keeps its guides"
set_routing_layers -signal $signal_layers -clock $clock_layers
# The routes write their marker reports in a folder of their own, so that the repair
# stage's report, which the fix stage reads, stays as it was
set reports $build/reports/final_eco
file mkdir $reports
file delete $reports/eco_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/final_eco_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
    flow_fail "detailed routing stopped: no access point on $pin (DRT-1231)"
  }
  flow_fail "detailed routing stopped: $message"
}
lassign [repair_markers $reports/eco_drc.rpt] markers marked
puts "Route: $markers markers after the route of the whole design"
set reports $build/reports
lappend lines "nets_rerouted $cleared" "route_drc_markers_full $markers" \
  "runtime_${stage_out}_full_s [expr {[clock seconds] - $started}]"
set out [open $reports/${stage_out}_full.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# The markers, setup and slew on the new wires follow in final_eco_routed.tcl, on
# this database
flow_save ${stage_out}_full

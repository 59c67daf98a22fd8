# Top clock tree

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
source $::env(FLOW_ROOT)/flow/common/chains.tcl
source $::env(FLOW_ROOT)/flow/common/reorder.tcl
set start [clock seconds]
top_open 8_stitch
set_dont_use $kit_dont_use

# Build and balance the H-tree
source $::env(FLOW_ROOT)/flow/mtr_top/htree.tcl
puts "Clock tree: H-tree built after [expr {[clock seconds] - $start}] s"

# Clone every clock gate whose registers spread further than a local tree should
# reach. The dispatch FIFO's entries each gate 166 registers that the placer
# spreads by bit over 138 to 151 um of the spine, and their gated trees, sixteen on top of
# each other, took the spine's M6 and M7 at global route: their upper nets
# detoured over the meters, up to 578 um of guides for 67 um of span, and the
# latest register moved from 516 ps at placement to 685 ps (run record
# top-clock-gate-clones). Each clone takes the registers of one stretch, and the
# clones share the gate's enable and test inputs, so the logic is unchanged.
proc cts_clone_gates {span_um min_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set cloned 0
  set clones 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {min(int(ceil(max($dx, $dy) / $span_um)), [llength $loads] / $min_loads)}]
    if {$count < 2} continue
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set size [expr {double([llength $loads]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $loads [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
      if {$part == 0} {
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          [$clone findITerm $pin] connect [$iterm getNet]
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_clone$part"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach load $members {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr clones
      }
      $clone setOrient [$gate getOrient]
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $clone setPlacementStatus PLACED
    }
    incr cloned
  }
  puts "Clock tree: $cloned clock gates spread over more than $span_um um, $clones clones added (at least $min_loads registers a clone)"
}
# One clone for each 20 um stretch, each with at least 18 registers: with 12, the
# reorder buffer's entries (36 registers over up to 83 um) got three clones each
# and the first global route 305 overflow; with 18 it had none, and with 24 none
# either but every tap about 50 ps later (run record top-clock-gate-clones). These are
# the stage's own settings, so that the stages before it keep their inputs.
set cts_gate_span_um 20
set cts_gate_min_loads 18
cts_clone_gates $cts_gate_span_um $cts_gate_min_loads
detailed_placement -max_displacement $legalize_displacement

# Collect the local trees' nets: the top's and the strip's roots, the AXI clock,
# and every clock gate's output, which gets no tree unless listed
set block [ord::get_db_block]
set local_nets {clk_top clk_strip axi_clk}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock tree: [llength $local_nets] local nets, [expr {[llength $local_nets] - 3}] behind clock gates"

# Build the local trees with the wires estimated on M5. The tree builder
# balances a gated tree against its parent only when the clock's paths start on
# the root net of the tree, so a clock is defined at the top's local root while
# the trees are built.
flow_set_rc
estimate_parasitics -placement
create_clock -name clk_top_root -period 941 [get_pins htree_local_top/Y]
# The tree builder splits the net names at spaces, so the list is passed as plain
# text, keeping the escaped brackets of the gated nets' names.
clock_tree_synthesis -clk_nets [join $local_nets " "] -buf_list $cts_buffers \
  -root_buf [lindex $cts_buffers end] -sink_clustering_enable -repair_clock_nets
delete_clock [get_clocks clk_top_root]
puts "Clock tree: local trees built after [expr {[clock seconds] - $start}] s"

# Legalize the tree's buffers before they are measured
detailed_placement -max_displacement $legalize_displacement

# Sort the registers of each local tree into groups: those behind one clock
# gate, and the ungated ones on one leaf net
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getName] eq "u_clock_divider.divider_reg"} continue
  if {[string match u_west.* [$inst getName]]} continue
  set pin [$inst getName]/CLK
  set net [[$inst findITerm CLK] getNet]
  set clock [chain_clock_root $net]
  set group [list $clock leaf [$net getName]]
  while {1} {
    set driver [[htree_driver $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set group [list $clock gate [$driver getName]]
      break
    }
    if {[string match htree_* [$driver getName]] || [string match *u_axi_clk_buffer [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  dict lappend gated $group $pin
}

# Delay early groups to the latest group of their clock, with a chain of stages
# ahead of the gate or the leaf net. The tree builder leaves gated trees of
# different sizes apart by more than 100 ps, so this is done after it.
proc cts_group_means {groups} {
  set means [dict create]
  dict for {group pins} $groups {
    set values [lmap pin $pins {htree_arrival $pin ss [lindex $group 0]}]
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Put one delay stage between the loads (instance/pin) and the net that drives
# them, at the first load; insert_buffer crashes on these nets
proc cts_add_stage {loads} {
  global htree_stage_cell cts_stages
  set block [ord::get_db_block]
  set iterms [lmap pin $loads {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    [$block findInst $inst_name] findITerm $pin_name
  }]
  set parent [[lindex $iterms 0] getNet]
  incr cts_stages
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $htree_stage_cell] clk_delay_$cts_stages]
  $stage setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_delay_$cts_stages]
  $net setSigType CLOCK
  [$stage findITerm A] connect $parent
  [$stage findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
set cts_stages 0
# A group gets only as many stages as keep it within a quarter stage past the
# target. With one stage for every group more than 3 ps early in the first round,
# groups a few ps early overshot and raised the target by 27 ps over three rounds
# (run record top-clock-tree-trials); the first estimate of a stage is that of
# the measured ones, 18 to 22 ps at SS.
set stage_ps 20.0
for {set round 1} {$round <= 3} {incr round} {
  set means [cts_group_means $gated]
  set added {}
  foreach clock {clk axi_clk} {
    set members [dict filter $means script {group mean} {expr {[lindex $group 0] eq $clock}}]
    set target [tcl::mathfunc::max {*}[dict values $members]]
    set earliest [tcl::mathfunc::min {*}[dict values $members]]
    puts [format "Clock tree: round %d, %s groups from %.1f to %.1f ps at SS" $round $clock $earliest $target]
    dict for {group mean} $members {
      set deficit [expr {$target - $mean}]
      set count [expr {int(floor($deficit / $stage_ps + 0.25))}]
      if {$deficit <= $htree_tolerance_ps || $count < 1} continue
      if {[lindex $group 1] eq "gate"} {
        set loads [list [lindex $group 2]/CLK]
      } else {
        # A leaf net whose loads are all of the group (besides the tree
        # builder's dummy loads) is delayed ahead of its driver, so that a stage
        # drives one buffer input, as it does ahead of a gate; a stage that drove
        # the registers themselves added up to twice the delay of one ahead of a
        # gate, and those groups overshot the target
        set loads [dict get $gated $group]
        set net [$block findNet [lindex $group 2]]
        set driver [[htree_driver $net] getInst]
        set others 0
        foreach iterm [$net getITerms] {
          set name [[$iterm getInst] getName]
          if {$name ne [$driver getName] && ![string match clkload* $name] && "$name/[[$iterm getMTerm] getName]" ni $loads} {
            incr others
          }
        }
        if {!$others && ![string match htree_* [$driver getName]] && [$driver findITerm A] ne "NULL"} {
          set loads [list [$driver getName]/A]
        }
      }
      for {set stage 0} {$stage < $count} {incr stage} {
        cts_add_stage $loads
      }
      dict set added $group $count
    }
  }
  if {![dict size $added]} break
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
  set later [cts_group_means [dict filter $gated script {group pins} {dict exists $added $group}]]
  set stage_ps [expr {[tcl::mathop::+ {*}[lmap {group count} $added {
    expr {([dict get $later $group] - [dict get $means $group]) / $count}
  }]] / [dict size $added]}]
  puts [format "Clock tree: %d groups delayed, %.1f ps a stage" [dict size $added] $stage_ps]
}

# Measure the local trees' insertion from their taps at both corners
set groups [dict create top {} strip {} axi {}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getName] eq "u_clock_divider.divider_reg"} continue
  set root [chain_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "axi_clk"} {
    dict lappend groups axi [$inst getName]/CLK
    continue
  }
  if {$root ne "clk"} {
    flow_fail "[$inst getName] is clocked from $root"
  }
  set group top
  foreach pattern $strip_modules {
    if {[string match $pattern [$inst getName]]} {
      set group strip
    }
  }
  dict lappend groups $group [$inst getName]/CLK
}
set arrivals [dict create]
dict for {group pins} $groups {
  foreach corner {ss ff} {
    set clock [expr {$group eq "axi" ? "axi_clk" : "clk"}]
    dict set arrivals $group $corner [lmap pin $pins {htree_arrival $pin $corner $clock}]
  }
}
foreach tap {top strip axi} {
  foreach corner {ss ff} {
    set values [dict get $arrivals $tap $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set htree_insertion $tap $corner [expr {$mean - [htree_arrival [dict get $htree_tap_pins $tap] $corner [htree_clock $tap]]}]
  }
  puts [format "Clock tree: the %s tree inserts %.1f ps at SS and %.1f ps at FF" $tap \
    [dict get $htree_insertion $tap ss] [dict get $htree_insertion $tap ff]]
}

# Trim the taps again against the built trees, and fix the H-tree for repair.
# The delay stages and tap cells of the first trim were set against the planned
# insertions, so the stages are all taken out and the taps given the H-tree's
# buffer again: the latest tap is then a fast one without stages, and no tap
# keeps a delay that only matched another tap's stale one (run record
# top-clock-tree-trials)
set removed 0
dict for {tap pin} $htree_tap_pins {
  while {[htree_remove_stage $tap]} {
    incr removed
  }
  replace_cell htree_tap_$tap $htree_buffer
}
puts "Clock tree: $removed delay stages of the first trim taken out"
htree_trim $htree_insertion
htree_report $htree_insertion
flow_set_rc
detailed_placement -max_displacement $legalize_displacement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Reorder the chains by clock leaf, now that the leaves are known
chain_reorder {scan_in[10] scan_in[11]}
chain_check {scan_in[10] scan_in[11]} {clk axi_clk}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin at both corners. With both corners in
# one session, axi_clk gets the SS latency up to the divider at FF too (AXI tap
# at 230.7 ps at FF against 255.2 at SS), so hold between clk and axi_clk is
# left out here and repaired one corner at a time after this stage.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
# The top needs more hold buffers than the repair's default limit of a fifth of
# the instances (RSZ-0060 at 4,991 buffers).
top_repair_hold $hold_margin_ps
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks clk]
puts "Clock tree: repaired after [expr {[clock seconds] - $start}] s"

# Legalize the clock and repair buffers around the fixed H-tree
detailed_placement -max_displacement $legalize_displacement
top_check_sides
check_placement -verbose

chain_global_connect
flow_check_supplies
flow_save 9_cts_local

# Report slack at both corners
estimate_parasitics -placement
flow_report 9_cts
set lines {}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  lappend lines [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  foreach {from to} {clk clk clk axi_clk axi_clk clk axi_clk axi_clk} {
    foreach side {max min} {
      set path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -scenes $corner]
      if {[llength $path]} {
        lappend lines [format "%s_wns_%s_%s_to_%s_ps %.1f" [expr {$side eq "max" ? "setup" : "hold"}] $corner $from $to \
          [sta::time_sta_ui [[lindex $path 0] slack]]]
      }
    }
  }
}

# Report insertion and skew over both levels: the top's registers as timed, and
# each partition's registers from its tap and its own earliest and latest arrival
set limits [dict create clk 595 axi_clk 714]
foreach corner {ss ff} {
  set earliest ""
  set latest ""
  foreach group {top strip axi} {
    set clock [expr {$group eq "axi" ? "axi_clk" : "clk"}]
    set values [lmap pin [dict get $groups $group] {htree_arrival $pin $corner $clock}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "insertion_%s_%s_ps mean %.1f min %.1f max %.1f (%d registers, limit %d)" $group $corner \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [llength $values] [dict get $limits $clock]]
    if {$clock eq "clk"} {
      set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
      set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
    }
  }
  dict for {tap pin} $htree_tap_pins {
    if {$tap in {top strip axi}} continue
    set master mtr_[string trimright $tap 0123]
    set arrival [htree_arrival $pin $corner]
    set low [expr {$arrival + [dict get $insertion $master $corner min]}]
    set high [expr {$arrival + [dict get $insertion $master $corner max]}]
    lappend lines [format "insertion_%s_%s_ps mean %.1f min %.1f max %.1f (tap %.1f, limit 595)" $tap $corner \
      [expr {$arrival + [dict get $insertion $master $corner mean]}] $low $high $arrival]
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  lappend lines [format "skew_clk_%s_ps %.1f (%.1f to %.1f, limit 100)" $corner [expr {$latest - $earliest}] $earliest $latest]
}
set out [open $build/reports/9_cts.clock.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
report_clock_skew -setup -digits 1 > $build/reports/9_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/9_cts.skew.rpt
report_clock_latency -digits 1 > $build/reports/9_cts.latency.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/9_cts.setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/9_cts.hold.rpt
puts "Clock tree: done after [expr {[clock seconds] - $start}] s"

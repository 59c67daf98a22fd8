# Top final ECO: the local tree's balance stages ahead of its clock gates
#
# The clock tree stage delays each early group of registers to the latest group's
# mean with stages named clk_delay_N ahead of a clock gate or a leaf net (cts.tcl),
# judged on placement estimates. On the routed top the dispatch FIFO's gated entry
# trees came out latest, up to 611.7 ps at SS against the 595 ps insertion limit
# (run record top-final-eco). These procedures find the gates whose registers
# arrive late and take out the stage right ahead of each; final_eco.tcl and
# final_eco_hold.tcl both use them, so that the FF session sees the same tree.

# The registers that a clock gate drives, through the clock buffers behind it
proc final_eco_gated_sinks {gate} {
  set block [ord::get_db_block]
  set sinks {}
  set front [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend sinks [$inst getName]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# The balance stages to take out: the one driving the clock pin of each of the
# top's clock gates whose latest register arrives later than the limit at this
# session's corner (late arrival); a dict of stage and the gate's latest arrival
proc final_eco_late_gate_stages {limit_ps} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set latest ""
    foreach sink [final_eco_gated_sinks [$inst getName]] {
      set time [get_property [get_pins $sink/CLK] arrival_max_rise]
      if {[string is double -strict $time] && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
    if {$latest eq "" || $latest <= $limit_ps} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} continue
    dict set stages [$driver getName] $latest
  }
  return $stages
}

# Take one stage out: its loads go to the net that drives it
proc final_eco_remove_stage {name} {
  set block [ord::get_db_block]
  set stage [$block findInst $name]
  if {$stage eq "NULL"} {
    flow_fail "no balance stage $name"
  }
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $stage} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $stage
  if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
}

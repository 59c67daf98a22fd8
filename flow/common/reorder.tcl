# Scan chain reorder after the clock tree

# Reorder each chain so that consecutive flops share a leaf clock net where they can.
# The leaf groups keep the order in which the chain first reaches them, and the flops
# of a group keep their order along the chain. A link between two leaves sees their
# skew on its hold check, and most scan-in hold cells sat on such links.
proc chain_reorder {inputs} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend next [chain_source [[$inst findITerm SI] getNet]] [$inst getName]
  }
  foreach input $inputs {
    set output [string map {scan_in scan_out} $input]
    set groups [dict create]
    set current $input
    set count 0
    set links_before 0
    set previous_leaf ""
    while {[dict exists $next $current] && $count <= [dict size $next] + 1} {
      set current [lindex [dict get $next $current] 0]
      set leaf [[[[$block findInst $current] findITerm CLK] getNet] getName]
      dict lappend groups $leaf [$block findInst $current]
      if {$leaf ne $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
      incr count
    }
    if {!$count} {
      flow_fail "no scan flop follows $input"
    }
    set ordered {}
    dict for {leaf members} $groups {
      lappend ordered {*}$members
    }
    chain_connect $ordered $input $output
    puts "Reorder: $input, $count flops, links between leaves from $links_before to [dict size $groups]"
  }
}

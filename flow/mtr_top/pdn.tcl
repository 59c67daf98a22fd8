# Top power grid

source $::env(FLOW_ROOT)/flow/mtr_top/setup.tcl
top_open 2_floorplan

# Connect every supply pin, the partitions' M5 straps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the top's own rows: rails on M1 and M2, M5 straps as in the partitions,
# and the M8 and M9 mesh over the whole outline
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Join the layers; above M6 the kit's default via arrays break the cut spacing,
# so those connections get an explicit cut pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks from M8 onto each partition's M5 supply straps. The grid keeps
# no halo on the partitions' north and south sides, so that the spine's M5 straps
# reach its outermost rails. With the rows' halo they stopped 0.5 um short, and
# the spine's edge VSS rails were fed along M1 and M2 from the channels (87 mV
# at the east end).
define_pdn_grid -name partitions -macro -cells $partition_modules -voltage_domains CORE \
  -halo [list $halo 0 $halo 0]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Keep cells out from under each pair of M5 straps in the top's rows. The grid
# drops a stack from M2 to M5 at every rail that a strap crosses, so under a pair
# M3 and M4 are cut at every row, and a pin there reaches M3 only between the
# stacks. The final ECO's route at commit 8eeb45e left 6 markers under such pairs
# in the spine (4 shorts, at x 185 and 196 um), and every repair of them failed
# on pins under the same columns (run record top-rebuild-repair). The keep-outs
# are hard placement blockages over the pair, widened to whole sites, and hold
# for every later legalization; the fill stage takes them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      if {[$sbox getDY] <= [$sbox getDX]} continue
      lappend strap_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pair_gap [expr {round(($m5_spacing + 0.001) * $dbu)}]
set keepouts {}
foreach box [lsort -integer -index 0 $strap_boxes] {
  lassign $box x0 y0 x1 y1
  set joined 0
  for {set index 0} {$index < [llength $keepouts]} {incr index} {
    lassign [lindex $keepouts $index] k0 l0 k1 l1
    if {$x0 >= $k1 && $x0 - $k1 <= $pair_gap && $y0 < $l1 && $l0 < $y1} {
      lset keepouts $index [list $k0 [expr {min($l0, $y0)}] $x1 [expr {max($l1, $y1)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend keepouts $box
  }
}
# One blockage a row, split round the fixed cells there (taps and row ends),
# since the placement check counts a fixed cell under a blockage as out of its row
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set keepout_area 0.0
set blockages 0
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set x0 [expr {($x0 / $site_width) * $site_width}]
  set x1 [expr {(($x1 + $site_width - 1) / $site_width) * $site_width}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    set pieces [list [list [expr {max($x0, [$row_box xMin])}] [expr {min($x1, [$row_box xMax])}]]]
    if {[dict exists $fixed [$row_box yMin]]} {
      foreach cell [dict get $fixed [$row_box yMin]] {
        lassign $cell c0 c1
        set cut {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$c1 <= $p0 || $c0 >= $p1} {
            lappend cut $piece
            continue
          }
          if {$c0 > $p0} {
            lappend cut [list $p0 $c0]
          }
          if {$c1 < $p1} {
            lappend cut [list $c1 $p1]
          }
        }
        set pieces $cut
      }
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$p1 <= $p0} continue
      odb::dbBlockage_create $block $p0 [$row_box yMin] $p1 [$row_box yMax]
      set keepout_area [expr {$keepout_area + ($p1 - $p0) * double([$row_box dy]) / ($dbu * $dbu)}]
      incr blockages
    }
  }
}
if {![llength $keepouts]} {
  flow_fail "no M5 strap pairs found for the placement keep-outs"
}
if {!$blockages} {
  flow_fail "no row under the M5 strap pairs for the placement keep-outs"
}
puts [format "Grid: %d M5 straps in %d pairs, %d placement keep-outs in the rows under them, %.1f um2" \
  [llength $strap_boxes] [llength $keepouts] $blockages $keepout_area]

# Check every supply pin and both rails
flow_check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    flow_fail "power grid check failed on $net: $message"
  }
}

flow_save 3_pdn

# Global-route settings over the most crowded squares of the core, shared
# by the base flow's ECO round (flow/eco.tcl) and the ECO revision's repair
# round (eco/repair.tcl)

# Signal pins of the cells in each square of 5 um of the core
proc signal_pins {inst} {
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc square_pins {} {
  set block [ord::get_db_block]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]]
    dict incr pins $key [signal_pins $inst]
  }
  return $pins
}

# The global route holds back more of M3 and M4, the layers just over the
# pin layers, over squares of 5 um with more than 400 signal pins: a tenth
# more for each 40 pins over 400, up to a half, so that wires that only pass
# go round them. The fresh global route of run eco-ninth had no overflow and
# used about 35% of M2 and 39% of M3, yet the router held at about 210
# violations, and eco-eighth's last 299 lay on M2 to M4 (shorts and
# end-of-line keep-outs) in squares that the patch took from 355 to 490
# signal pins to 470 to 640. M2 keeps the base flow's setting: a region
# adjustment on it underflowed in cells where M2 has no room left
# (GRT-0113), which gave M2 more room than it has.
proc crowded_square_adjustments {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  # Each region ends one global-route cell short of the next square, so
  # that no cell takes two reductions
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    error "global route: the database has no global-route cell grid"
  }
  lassign [$grid getGridX] first second
  set cell [expr {double($second - $first) / $dbu}]
  set count 0
  set sum 0.0
  dict for {key pins} [square_pins] {
    if {$pins <= 400} continue
    set adjustment [expr {min(0.5, 0.10 + 0.10 * ($pins - 400) / 40.0)}]
    lassign $key i j
    set x0 [expr {([$core xMin] + $i * 5 * $dbu) / double($dbu)}]
    set y0 [expr {([$core yMin] + $j * 5 * $dbu) / double($dbu)}]
    foreach layer {M3 M4} {
      set_global_routing_region_adjustment [list $x0 $y0 [expr {$x0 + 5 - $cell}] [expr {$y0 + 5 - $cell}]] -layer $layer -adjustment $adjustment
    }
    incr count
    set sum [expr {$sum + $adjustment}]
  }
  puts [format "DENSITY global route: %d squares of 5 um over 400 signal pins hold back %.2f of M3 and M4 on average" $count [expr {$count ? $sum / $count : 0}]]
}

# Post-route repair round of the ECO revision, on the routed database and
# its extraction: pins over the slew limit and hold misses are repaired, the
# new cells are legalized with every other cell locked, and every signal net
# is routed again along the guides of a fresh global route, around the
# clock nets, which keep their wiring. This is the base flow's routed round
# (flow/eco.tcl) with the ECO patch step's global route.
#
# Run eco-eighth's bounded route left 299 violations in one spot (x 163 to
# 183, y 42 to 56 um) where the cells stand at 74% of the area, and its
# sign-off read 11 patch pins over the slew limit at SS and 5 hold misses at
# FF (-3.6 ps). Run eco-ninth's first try routed only the changed nets and
# the violations' nets (153) and kept every other wire: the router stopped
# four times on DRT-1231, each time at a pin of an unchanged scan flop far
# from the changes (D or SE of SDFHx1, at x 52 to 195 um), as on runs
# eco-seventh and route-second, so every signal net is routed again here.
source flow/corners.tcl
set ::clock_tree_built 1
set source $::env(ECO_FROM)
set target $::env(ECO_TO)
# Two sessions: ECO_PHASE repair writes $build/repaired.odb, and route
# routes it into the target. A fresh global route in the session of the
# incremental one stopped on a range check (run eco-ninth).
set phase $::env(ECO_PHASE)
if {$phase ni {repair route}} {
  error "ECO_PHASE must be repair or route, not $phase"
}
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}

proc electrical_report {label} {
  puts "ELECTRICAL $label: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}
proc refetch_report {label} {
  set refetch [find_timing_paths -from [get_cells {u_allocator.candidate*}] -path_delay max -corner ss]
  if {[llength $refetch] == 0} {
    error "REFETCH no timed path from the candidate registers"
  }
  puts [format "REFETCH %s: setup slack at SS from the candidate registers %.1f ps" $label [get_property [lindex $refetch 0] slack]]
}

# Signal pins of the cells in squares of 5 um of the core. Movable cells
# (patch cells, named eco_*, and cells that are not in the database before
# this round, flops left out) in a square with more than FROM signal pins move, those with
# the most pins first, to the nearest square that stays at or under TO
# pins and AREA of its area with them, until their own square is at FROM.
# The placer then legalizes them.
set spread_pins_from 480
set spread_pins_to 400
set spread_area_to 0.70
proc signal_pins {inst} {
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] || [$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc spread_pins {insts instances_before pins_from pins_to area_to} {
  set block [ord::get_db_block]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {([$core xMax] - $x0) / $bin}]
  set ny [expr {([$core yMax] - $y0) / $bin}]
  set full [expr {double($bin) * $bin}]
  array set pins {}
  array set used {}
  array set members {}
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
      for {set i [expr {([$box xMin] - $x0) / $bin}]} {$i <= ([$box xMax] - $x0) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $y0) / $bin}]} {$j <= ([$box yMax] - $y0) / $bin} {incr j} {
          set used($i,$j) $full
          set pins($i,$j) $pins_to
        }
      }
      continue
    }
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $bin}]
    if {![info exists used($key)]} {
      set used($key) 0.0
      set pins($key) 0
    }
    set used($key) [expr {$used($key) + double([$master getWidth]) * [$master getHeight]}]
    incr pins($key) [signal_pins $inst]
    set name [$inst getName]
    # Flops keep their place, and with it their clock wires
    if {[$inst findITerm CLK] ne "NULL"} continue
    if {[string match eco_* $name] || ![dict exists $instances_before $name]} {
      lappend members($key) [list [signal_pins $inst] $inst]
    }
  }
  set spread [dict create]
  set crowded 0
  foreach key [array names members] {
    if {$pins($key) <= $pins_from} continue
    incr crowded
    lassign [split $key ,] i j
    foreach item [lsort -integer -decreasing -index 0 $members($key)] {
      if {$pins($key) <= $pins_from} break
      lassign $item count inst
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set target ""
      for {set r 1} {$r <= 6 && $target eq ""} {incr r} {
        for {set di -$r} {$di <= $r && $target eq ""} {incr di} {
          for {set dj -$r} {$dj <= $r} {incr dj} {
            if {max(abs($di), abs($dj)) != $r} continue
            set ti [expr {$i + $di}]
            set tj [expr {$j + $dj}]
            if {$ti < 0 || $tj < 0 || $ti >= $nx || $tj >= $ny} continue
            set other $ti,$tj
            set other_pins [expr {[info exists pins($other)] ? $pins($other) : 0}]
            set other_used [expr {[info exists used($other)] ? $used($other) : 0.0}]
            if {$other_pins + $count <= $pins_to && $other_used + $area <= $area_to * $full} {
              set target $other
              break
            }
          }
        }
      }
      if {$target eq ""} continue
      lassign [split $target ,] ti tj
      $inst setLocation [expr {$x0 + $ti * $bin + $bin / 2 - [$master getWidth] / 2}] [expr {$y0 + $tj * $bin + $bin / 2 - [$master getHeight] / 2}]
      incr pins($key) -$count
      set used($key) [expr {$used($key) - $area}]
      if {![info exists pins($target)]} {
        set pins($target) 0
        set used($target) 0.0
      }
      incr pins($target) $count
      set used($target) [expr {$used($target) + $area}]
      dict set spread [$inst getName] 1
    }
  }
  puts "ECO spread: $crowded squares of 5 um over $pins_from signal pins held movable cells, [dict size $spread] of them moved to squares at or under $pins_to pins and [expr {int($area_to * 100)}]% of the area"
  return $spread
}

if {$phase eq "repair"} {
  load_design $source
  apply_settings
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$source.spef
  }
  set block [ord::get_db_block]
  corner_slack "$source, extracted"
  electrical_report "$source, extracted"
  refetch_report "$source, extracted"

  # What each signal net connects to, before and after the repairs
  proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
    return $name
  }
  proc net_signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set items {}
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend items [list [$inst getName] [[$pin getMTerm] getName] [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
      }
      foreach port [$net getBTerms] {
        lappend items [list port [$port getName]]
      }
      dict set result [$net getName] [lsort $items]
    }
    return $result
  }
  set before [net_signatures]
  set instances_before [dict create]
  foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # The base flow's global route settings, and an incremental global route
  # that watches the repairs
  set_global_routing_layer_adjustment M2-M7 0.10
  global_route -start_incremental

  # Slew first, then hold with setup kept, then slew again behind the weak
  # hold buffers, as in the base flow's routed round. The hold margin of 8 ps
  # is kept for the new route: eco-eighth's route of every signal net took 5
  # base endpoints from the base's +3.3 ps at FF to -3.6.
  repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 8 -max_utilization 85 -max_buffer_percent 10
  repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85

  # Patch cells (eco_*) and this round's new cells leave the squares of
  # 5 um with the most pins. On the first start of this round every signal
  # net was routed again and the router stayed at about 210 violations
  # from its 15th iteration on, as eco-eighth's route had stayed in one
  # spot (x 163 to 183, y 42 to 56 um), whose squares hold 560 to 600
  # signal pins each, the most of the core.
  set spread [spread_pins [$block getInsts] $instances_before $spread_pins_from $spread_pins_to $spread_area_to]

  # Locked cells keep their place while the placer legalizes the rest
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && ![dict exists $spread $name]
        && [footprint [lindex [dict get $instances_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend moved $inst
      if {![dict exists $spread $name]} {
        set old [expr {[dict exists $instances_before $name] ? [lindex [dict get $instances_before $name] 0] : "new"}]
        puts "ECO $target placed: $name $old -> [[$inst getMaster] getName]"
      }
    }
  }
  detailed_placement -max_displacement {30 60}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]} {
      set status [lindex [dict get $instances_before $name] 1]
      if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
      }
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets whose pins changed or moved are counted, and every signal net loses
  # its wires; the clock nets keep theirs
  set after [net_signatures]
  set changed 0
  set clocks 0
  dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    incr changed
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO $target: [llength $moved] new or resized cells legalized, $changed nets changed ($clocks clock nets), $cleared further signal nets routed again"

  # The incremental global route is left open: the second session's fresh
  # global route takes its place, and closing it with 1,726 changed nets
  # was still routing after 18 minutes
  write_db $build/repaired.odb
} else {
  # The incremental global route gives guides only to the nets that it saw
  # change (5,454 guides for 260 nets on eco-ninth's first start, where the
  # router then left every other net without wires), so a fresh global route
  # with the base flow's settings gives every signal net its guides
  load_design repaired
  apply_settings
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment M2-M7 0.10
  global_route -congestion_iterations 50 -congestion_report_file $build/repair_congestion.rpt -verbose

  # Access points of the last route go, and the router finds them again
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  detailed_route -output_drc $build/repair_drc.rpt -droute_end_iter $iterations -verbose 1
  check_antennas
  puts "ROUTE violations after $target [detailed_route_num_drvs]"

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "ECO $unrouted nets have no wires after $target"
  }

  write_db $build/$target.odb
  define_process_corner -ext_model_index 0 X
  extract_routed $build/$target.spef
  corner_slack "after $target, extracted"
  electrical_report "after $target, extracted"
  refetch_report "after $target, extracted"
  clock_report "after $target"
  density_report "after $target"
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

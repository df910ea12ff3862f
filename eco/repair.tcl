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

  # Locked cells keep their place while the placer legalizes the rest
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [footprint [lindex [dict get $instances_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend moved $inst
      set old [expr {[dict exists $instances_before $name] ? [lindex [dict get $instances_before $name] 0] : "new"}]
      puts "ECO $target placed: $name $old -> [[$inst getMaster] getName]"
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

  global_route -end_incremental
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

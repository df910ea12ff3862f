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
#
# The patch's cells stay where the patch step placed them. Run eco-tenth
# timed three ways of moving them out of the crowded squares on the same
# placement estimate, which read SS WNS +2.5 ps before any move: eco-ninth's
# move of 446 cells out of squares over 480 signal pins gave -201.7 ps, a
# move of 1,382 out of squares over 420 pins or 66% of the area gave
# -789.4 ps, and a global placement of the 2,787 movable cells among the
# fixed rest was stopped at its 1,440th iteration, still at 25% overflow
# with 1.6 times the wirelength. The global route steers wires that only pass
# away from the crowded squares instead (crowded_square_adjustments).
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

source eco/eco_common.tcl

source flow/crowded.tcl

if {$phase eq "repair"} {
  load_extracted $source
  set block [ord::get_db_block]

  # What each signal net connects to, before and after the repairs, and an
  # incremental global route that watches the repairs
  lassign [begin_repairs] before instances_before

  # Slew first, then hold with setup kept, then slew again behind the weak
  # hold buffers, as in the base flow's routed round. The hold margin of 8 ps
  # is kept for the new route: eco-eighth's route of every signal net took 5
  # base endpoints from the base's +3.3 ps at FF to -3.6.
  repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 8 -max_utilization 85 -max_buffer_percent 10
  repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85

  # The same placement estimate before and after legalization
  estimate_parasitics -placement
  corner_slack "placement estimate, before legalization"
  refetch_report "placement estimate, before legalization"

  # Locked cells keep their place while the placer legalizes the rest
  set moved [legalize_changed $target $instances_before]
  estimate_parasitics -placement
  corner_slack "placement estimate, after legalization"
  refetch_report "placement estimate, after legalization"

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
  crowded_square_adjustments
  global_route -congestion_iterations 50 -congestion_report_file $build/repair_congestion.rpt -verbose

  # Access points of the last route go, and the router finds them again
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  # A violation report every fifth iteration, so that a route stopped
  # before its end still shows where its violations lie
  detailed_route -output_drc $build/repair_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
  check_antennas
  puts "ROUTE violations after $target [detailed_route_num_drvs]"

  set unrouted [unrouted_nets]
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

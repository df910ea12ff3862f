# ECO on the routed database: timing, slew and port repairs on the
# extracted parasitics, the new and resized cells legalized with every other
# cell locked, and the signal nets routed again around the clock nets, which
# keep the wiring that the tree's hold repair was made against.
#
# Run route-second showed why the stage is needed: global route repair
# ended at -3.8 ps of setup at SS on its own wire estimates, and the
# extracted routed design came out at -62.0 ps, with 1,128 pins over the
# slew limit and 50 hold misses at FF that the estimates had not shown.
source flow/corners.tcl
set ::clock_tree_built 1
set source $::env(ECO_FROM)
set target $::env(ECO_TO)
set phase repair
if {[info exists ::env(ECO_PHASE)]} {
  set phase $::env(ECO_PHASE)
}
if {$phase ni {repair route}} {
  error "ECO_PHASE must be repair or route, not $phase"
}

source flow/crowded.tcl

# Pins over the slew and capacitance limits, at any corner
proc electrical_report {label} {
  puts "ELECTRICAL $label: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}

# The parasitics come from the extraction that followed the last route's
# database. OpenRCX rewrites the wires it extracts and drops the router's
# patches, and the router then found 26,781 nets broken in such a session
# and crashed, so the routed database is read afresh here.
# Clock arrivals at the register pins by pin name, which outlive the session
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    dict set arrivals [get_full_name $pin] $corners
  }
  return $arrivals
}

proc load_extracted {source} {
  global build
  load_design $source
  apply_settings
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$source.spef
  }
  corner_slack "$source, extracted"
  electrical_report "$source, extracted"
}

# A threshold swap keeps the cell's layout, so a master is compared
# without its flavour (_L, _SL) and such a cell neither moves nor takes
# its nets' wires with it
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

proc net_signatures {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach net [$block getNets] {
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

# One round: repairs, legalization of the new and resized cells, and a
# route of the nets that changed. The clock nets keep their wires, since
# the tree was built and hold repaired against them.
# Threshold swaps between an _L cell and its _SL twin, whose abstracts
# differ only in the implant layers, so no wire moves and nothing is
# routed again. A swap that breaks hold at either corner is taken back.
proc swap_flavour {cell flavour} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet $twin]
  if {![llength $lib_cell]} {
    return 0
  }
  replace_cell $cell [lindex $lib_cell 0]
  return 1
}

# Cells along a path's data arrival, the capturing register left out
proc path_cells {path} {
  set cells {}
  set points [get_property $path points]
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}

proc worst_through {cell corner delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc threshold_swap {round setup_margin hold_margin} {
  set swapped [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    # Paths are read before any swap, since a swap invalidates them
    set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints [llength $paths]
    set cells [dict create]
    foreach path $paths {
      foreach cell [path_cells $path] {
        dict set cells [get_full_name $cell] $cell
      }
    }
    set count 0
    dict for {name cell} $cells {
      if {[swap_flavour $cell SL]} {
        dict set swapped $name $cell
        incr count
      }
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner ss] 0] slack]
    puts [format "ECO %s swap pass %d: %d endpoints within %.0f ps of setup at SS, %d cells to SLVT, SS WNS %.1f" \
      $round $pass $endpoints $setup_margin $count $worst]
    if {!$count} break
  }

  # Drivers of pins over the slew limit at SS
  set report $::build/${round}_slew.rpt
  report_check_types -max_slew -violators -corner ss > $report
  set drivers [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  close $handle
  set slew_cells [dict create]
  dict for {name cell} $drivers {
    if {[swap_flavour $cell SL]} {
      dict set swapped $name $cell
      dict set slew_cells $name 1
    }
  }
  puts "ECO $round: [dict size $drivers] drivers of pins over the slew limit at SS, [dict size $slew_cells] of them to SLVT"

  # Hold: swaps on a failing hold path go back to LVT, unless setup or
  # slew needs them
  set undone 0
  set kept 0
  set cells [dict create]
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
      foreach cell [path_cells $path] {
        if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]
            && ![dict exists $slew_cells [get_full_name $cell]]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  dict for {name cell} $cells {
    swap_flavour $cell L
    if {[worst_through $cell ss max] < $setup_margin} {
      swap_flavour $cell SL
      incr kept
    } else {
      incr undone
      dict unset swapped $name
    }
  }
  puts "ECO $round: [dict size $swapped] cells swapped to SLVT, $undone taken back to LVT for hold, $kept kept for setup"
  speed_capture_clocks $round $setup_margin $hold_margin
}

# Hold misses into a register whose clock comes through a buffer of its
# own (a far sink's buffer or a port register's delay): that buffer goes to
# SLVT, which keeps its layout and moves no wire, so the capture clock comes
# a few ps earlier. The swap is taken back where it costs the register its
# setup margin or its own launches their hold. The full round of run
# route-sixth-eco3 left one such scan hop at -1.5 ps at FF, 58 ps of clock
# apart, behind one of the 58 far sinks' buffers it had added.
proc speed_capture_clocks {round setup_margin hold_margin} {
  set endpoints {}
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set swapped 0
  set undone 0
  set seen [dict create]
  foreach endpoint $endpoints {
    if {[get_property $endpoint is_port]} continue
    set cell [get_cells -of_objects $endpoint]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {![llength $clock_pin]} continue
    set net [get_nets -of_objects $clock_pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![regexp {^BUF} [get_property $driver ref_name]]} continue
    if {![swap_flavour $driver SL]} continue
    set setup [get_property $endpoint slack_max]
    set launch 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $launch} {
        set launch $slack
      }
    }
    if {($setup ne "" && $setup < $setup_margin) || $launch < $hold_margin} {
      swap_flavour $driver L
      incr undone
    } else {
      incr swapped
    }
  }
  puts "ECO $round: [dict size $seen] registers within $hold_margin ps of hold, $swapped clock buffers of their own to SLVT, $undone taken back"
}

# Registers that capture an input port past the setup limit at SS take
# their clock through more buffers (cells, driver first), where the register has the slack
# for it on its own outputs (setup) and its inputs (hold), and its clock
# stays inside sign-off's port window. On route-sixth-eco2's database the
# four mem_arid registers missed by 19 ps from mem_rid, through the AR
# handover from the pins, with their clock 38 ps before the mean and
# 320 ps of setup slack on their outputs; repair by sizing had left the
# path's thirteen cells at SLVT.
proc delay_port_registers {label cells} {
  set groups [dict create]
  set skipped 0
  # The paths are read out first: a later search frees them
  set endpoints {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -corner ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach endpoint $endpoints {
    if {[get_property $endpoint is_port]} continue
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {![llength $clock_pin]} continue
    set outputs 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $outputs} {
        set outputs $slack
      }
    }
    set hold [get_property $endpoint slack_min]
    if {$outputs < 60 || $hold eq "" || $hold < 12} {
      puts [format "ECO %s: %s not delayed, outputs %.1f ps of setup, input %.1f ps of hold" $label [get_full_name $cell] $outputs $hold]
      incr skipped
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  set count 0
  dict for {net pins} $groups {
    foreach cell $cells {
      insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clk_port_delay
    }
    incr count [llength $pins]
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_port_delay* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  puts "ECO $label: $count input port registers take their clock through [llength $cells] more buffers ([dict size $groups] nets), $skipped left"
}

proc eco_round {round setup_margin hold_margin} {
  global build
  if {$::eco_mode eq "swap"} {
    threshold_swap $round $setup_margin $hold_margin
    return
  }

  set block [ord::get_db_block]
  set before [net_signatures]
  set instances_before [dict create]
  foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  complete_rail_stacks $round
  global_route -start_incremental
  buffer_logic_ports "at the ECO"
  delay_port_registers $round {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  buffer_far_clock_sinks $round 20
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 85
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85 -skip_buffer_removal
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_utilization 85 -max_buffer_percent 10
  # Hold buffers are weak, and on route-sixth-eco2's database two of them
  # drove 25 fF of scan wire (24.9 against 23.04, and 409 ps of slew at the
  # scan inputs): the design repair runs again behind the hold repair
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 85
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85 -skip_buffer_removal

  # Locked cells keep their place while the placer legalizes the rest
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [footprint [lindex [dict get $instances_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend moved $inst
      if {[llength $moved] <= 20} {
        set old [expr {[dict exists $instances_before $name] ? [lindex [dict get $instances_before $name] 0] : "new"}]
        puts "ECO $round placed: $name $old -> [[$inst getMaster] getName]"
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

  # Nets whose pins changed or moved lose their wires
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

  # Every other signal net loses its wires too, and only the clock nets keep
  # theirs. Routing the changed nets alone, with or without the nets of the
  # cells beside them, stopped on DRT-1231 at a scan input of an unchanged
  # register in iteration 0 (route-second's database, 1,310 cells placed).
  set cleared 0
  foreach net [$block getNets] {
    if {!$changed || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO $round: [llength $moved] new or resized cells legalized, $changed nets changed, $clocks of them clock nets, $cleared signal nets routed again"
}

# The second session of a full round. Closing the first session's
# incremental global route over every signal net ran 60 minutes on one
# thread without an end on run repair-third's database, so the repaired
# database gets a fresh global route with the global route stage's settings,
# and with more of M3 and M4 held back over the squares with the most signal
# pins (flow/crowded.tcl). The first route's violations lie in those
# squares (run repair-fourth: 42% in four 20 um squares of the column at
# x 100 um, shorts and end-of-line keep-outs on M2 to M4), as the ECO
# revision's did, whose router went from about 210 violations to 1 with
# these settings (run eco-tenth).
proc route_round {round} {
  global build
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment M2-M7 0.10
  crowded_square_adjustments
  global_route -congestion_iterations 50 -congestion_report_file $build/${round}_congestion.rpt -verbose

  # Access points of the last route go, and the router finds them again
  # beside the new cells
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  detailed_route -output_drc $build/${round}_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::route_iterations -verbose 1
  puts "ROUTE violations after $round [detailed_route_num_drvs]"
}

set eco_mode full
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
set route_iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}

# Margins, ps: a round on the routed design works to 10 of setup and 5 of
# hold, a second round on the first one's extraction to 5 and 3
set margins {5 3}
if {$source eq "route"} {
  set margins {10 5}
}
if {$eco_mode eq "swap"} {
  load_extracted $source
  set arrivals_before [register_arrivals]
  eco_round $target {*}$margins
} elseif {$phase eq "repair"} {
  load_extracted $source
  set arrivals [open $build/${target}_arrivals.tcl w]
  puts $arrivals [list set arrivals_before [register_arrivals]]
  close $arrivals
  eco_round $target {*}$margins
  write_db $build/${target}_repaired.odb
  exit
} else {
  load_design ${target}_repaired
  apply_settings
  source $build/${target}_arrivals.tcl
  route_round $target
}
check_antennas
write_db $build/$target.odb

define_process_corner -ext_model_index 0 X
extract_routed $build/$target.spef
corner_slack "after $target, extracted"
electrical_report "after $target, extracted"
clock_report "after $target"

# Clock arrivals at the registers against those before the round
set shift 0.0
set shifted 0
set compared 0
dict for {pin corners} [register_arrivals] {
  if {![dict exists $arrivals_before $pin]} continue
  incr compared
  set delta [expr {abs([dict get $corners ss] - [dict get $arrivals_before $pin ss])}]
  set shift [expr {max($shift, $delta)}]
  if {$delta > 1e-12} {
    incr shifted
  }
}
if {$compared < [dict size $arrivals_before] / 2} {
  error "ECO $target: $compared of [dict size $arrivals_before] register clock pins found again"
}
puts [format "CLOCK after %s: %d of %d register clock pins moved at SS, at most %.1f ps" $target $shifted $compared [expr {$shift * 1e12}]]
density_report "after $target"

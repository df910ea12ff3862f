# ECO on the routed database: timing, slew, clock slew and port repairs on
# the extracted parasitics of the routed design, the new and resized cells
# legalized with everything else held, and the whole design routed again
# from its guides. Signals stay on M2 to M7.
#
# Run route-second showed why the stage is needed: global route repair
# ended at -3.8 ps of setup at SS on its own wire estimates, and the
# extracted routed design came out at -62.0 ps, with 1,128 pins over the
# slew limit and 50 hold misses at FF that the estimates had not shown.
source flow/corners.tcl
set ::clock_tree_built 1
load_design route
apply_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Pins over the slew and capacitance limits, at any corner
proc electrical_report {label} {
  puts "ELECTRICAL $label: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}

define_process_corner -ext_model_index 0 X
extract_routed $build/eco_routed.spef
corner_slack "routed, extracted"
electrical_report "routed, extracted"

# What each signal net connects to, so that the nets that the repairs
# touch are found afterwards: pins, and the master, place and orientation
# of each instance on them
proc net_signatures {} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend items [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

global_route -start_incremental

# Registers on the upper nets of the tree, and ports that meet logic
buffer_far_clock_sinks "at the ECO" 25
buffer_logic_ports "at the ECO"

# Repairs on the extracted parasitics. Nets that the repairs create or
# change have no extracted parasitics until the next extraction, so the
# margins cover the wires that they get.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 85
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 85 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 8 -allow_setup_violations -max_utilization 85 -max_buffer_percent 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 85 -skip_buffer_removal

# Only new and resized cells move: the rest are locked while the placer
# legalizes them, and get their status back afterwards
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name]
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr moved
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
puts "ECO $moved new or resized cells legalized"

# Nets that the repairs changed, for the record
set after [net_signatures]
set changed 0
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    incr changed
  }
}
puts "ECO $changed nets changed by the repairs"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Every signal wire goes, and the design is routed again from its guides.
# Routing only the changed nets around the wires that stay failed on the
# database of run route-second: the router took up every net of its guides
# again over the kept wires, and had 2.1 million violations and 28 GB half
# way through its first iteration.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO $destroyed signal wires removed"

set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas
puts "ROUTE violations after the ECO [detailed_route_num_drvs]"

# The database is written before extraction, which drops the router's
# patches: run route-third wrote it after, and sign-off then found 27,192
# V1 enclosure misses, 22 wires missing from the GDS and thousands of
# corner spacing misses that the router had not left.
write_db $build/eco.odb

extract_routed $build/eco_final.spef
corner_slack "after the ECO, extracted"
electrical_report "after the ECO, extracted"
clock_report "after the ECO"
density_report "after the ECO"

# ECO patch on the routed base database: new logic and flops from the ECO
# synthesis, placed with every base cell held, and the wires of the nets
# that it touches removed
source flow/corners.tcl
set ::clock_tree_built 1

set base_db $::env(ECO_BASE_DB)
set base_dir [file dirname $base_db]
set base_sdc $base_dir/final.sdc
set base_spef $base_dir/final.spef
if {[info exists ::env(ECO_BASE_SDC)]} {
  set base_sdc $::env(ECO_BASE_SDC)
}
if {[info exists ::env(ECO_BASE_SPEF)]} {
  set base_spef $::env(ECO_BASE_SPEF)
}
read_db $base_db
read_sdc $base_sdc
apply_settings

# Route of the touched nets. incremental: the global route follows the
# patch incrementally, and the router takes the nets that lost their wires
# while every other net keeps its own. reroute: in this session every
# signal net is routed again around the clock nets, which keep their wires
# unless the patch changed them, as the base flow's full ECO round does.
# held: the touched nets are routed with every other net held as special
# wiring (eco/route.tcl and eco/hold_wires.py); on run eco-fifth the new
# cells stood under held wires and 35,125 violations were left.
set route_mode incremental
if {[info exists ::env(ECO_ROUTE_MODE)]} {
  set route_mode $::env(ECO_ROUTE_MODE)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Refetch path before the ECO, on the base's own parasitics. A database
# from before routing has none (ECO_BASE_SPEF empty), so its path is timed
# on placement estimates.
if {$base_spef ne ""} {
  read_spef -corner ss $base_spef
} else {
  estimate_parasitics -placement
}
set candidates [get_cells {u_allocator.candidate*}]
if {[llength $candidates] == 0} {
  error "REFETCH no candidate registers found in u_allocator"
}
set refetch [find_timing_paths -from $candidates -path_delay max -corner ss]
if {[llength $refetch] == 0} {
  error "REFETCH no timed path from the candidate registers"
}
puts [format "REFETCH before the ECO: setup slack at SS from the candidate registers %.1f ps" [get_property [lindex $refetch 0] slack]]
report_checks -from $candidates -path_delay max -corner ss -digits 1

# Netlist and places of the base, for the patch
set dump [open $build/base_netlist.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $dump [format "I %s %s %.3f %.3f" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "P [[$pin getMTerm] getName] [$net getName]"
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $dump "B [$port getName] [$port getIoType] [$net getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $dump "C [$net getName]"
  }
}
close $dump

# The registered room of the candidate takes the place of every stream's
# full flag in the candidate select, which no single cut of the routed
# netlist expresses
set takeover {u_allocator.g_stream[*].window_full_q=u_allocator.candidate_room}
# ECO_PATCH_REUSE = 1 routes again with the patch that this build already
# holds, which saves the twenty minutes of the search and its proof
if {[info exists ::env(ECO_PATCH_REUSE)] && $::env(ECO_PATCH_REUSE) && [file exists $build/patch.tcl]} {
  puts "ECO patch taken from $build/patch.tcl"
} else {
  exec python3 eco/patch_netlist.py --base-synth $base_dir/synth.v --eco-synth $build/synth.v \
    --routed $build/base_netlist.txt --chains $base_dir/scan_chains.txt --takeover $takeover \
    --out $build >@ stdout 2>@ stderr
}

# What each signal net connects to, before and after the patch
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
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
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# Patch commands
proc eco_disconnect {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  [$inst findITerm $pin] disconnect
}
proc eco_remove {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}
proc eco_add {name master x y} {
  global db dbu
  set cell [$db findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {int($x * $dbu - [$cell getWidth] / 2)}] [expr {int($y * $dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  [[$block findInst $name] findITerm $pin] connect $net
}
proc remove_empty_nets {} {
  set emptied 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "ECO $emptied nets without pins removed"
}

# The incremental global route watches the patch. Nets that the patch
# empties stay until it ends: on route-sixth-eco4's database, with 919 of
# them destroyed inside it, -end_incremental crashed (signal 11 in
# GlobalRouter::updateDirtyRoutes).
if {$route_mode eq "incremental"} {
  global_route -start_incremental
}
source $build/patch.tcl
global_connect
if {$route_mode ne "incremental"} {
  remove_empty_nets
}

# Only new cells move: base cells are locked while the placer legalizes
# them, and get their status back afterwards. The base is filled, so the
# fillers go first and come back at the end of the ECO.
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 20}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name]} {
    $inst setPlacementStatus [lindex [dict get $instances_before $name] 1]
  }
}
check_placement -verbose

# Cells added, removed, resized and moved, against the ECO budgets
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  dict set present $name 1
  if {![dict exists $instances_before $name]} {
    incr added
    continue
  }
  lassign [dict get $instances_before $name] old_master status location orient
  if {$old_master ne [$master getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
dict for {name info} $instances_before {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $info 0]]} {
    incr removed
  }
}

set after [net_signatures]
set changed {}
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    lappend changed $name
  }
}
# Sign-off's goals judge the cell budgets (cells_added, cells_moved), so a
# patch over them is reported here and carried on to route and sign-off
set cells_budget 150
set moved_budget 400
puts "ECO cells added $added against a budget of $cells_budget, moved $moved against $moved_budget; removed $removed, resized $resized; nets changed [llength $changed]"

# Each net whose pins changed or moved loses its wires and is routed again,
# except a clock net that only gained sinks. That one keeps its wires, and
# its new sinks are routed as a branch from the old sink nearest to them
# (eco/hold_wires.py), so the wiring of the tree stays as it was.
set handle [open $build/eco_nets.txt w]
set branches [open $build/eco_clock_branches.txt w]
foreach name $changed {
  set net [$block findNet $name]
  puts $handle $name
  if {$route_mode eq "held" && [$net getSigType] eq "CLOCK" && [dict exists $before $name]} {
    set old_items [dict get $before $name]
    set new_items [dict get $after $name]
    set kept [lmap item $old_items {if {$item in $new_items} {set item} else continue}]
    set added_items [lmap item $new_items {if {$item in $old_items} continue else {set item}}]
    if {[llength $kept] == [llength $old_items] && [llength $added_items] > 0} {
      set x 0.0
      set y 0.0
      foreach item $added_items {
        set box [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $added_items]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $added_items]}]
      }
      set anchor ""
      set nearest inf
      foreach item $kept {
        if {[lindex $item 0] eq "port"} continue
        set pin [[$block findInst [lindex $item 0]] findITerm [lindex $item 1]]
        if {![$pin isInputSignal]} continue
        set box [$pin getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set anchor [lrange $item 0 1]
        }
      }
      if {$anchor ne ""} {
        puts $branches [join [concat [list $name] $anchor {*}[lmap item $added_items {lrange $item 0 1}]] " "]
        puts [format "ECO clock net %s keeps its wires, %d new sinks branch from %s (%.1f um)" \
          $name [llength $added_items] [join $anchor /] [expr {$nearest / $dbu}]]
        continue
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
close $branches

write_db $build/eco_placed.odb
write_def $build/eco_placed.def

# The router takes the nets without wires and keeps every other one. With
# every other wire held it stopped on DRT-1231 at scan-enable pins of
# unchanged flops (u_ingress.stored_stream_q[5]/SE, then
# u_memory_engine.u_tracker.buffer[1504]/SE), with or without the base
# route's access points, so the scan-enable nets are routed again too.
# Where it still stops on a pin without an access point on a net that keeps
# its wires, those nets lose them and the route starts again.
if {$route_mode eq "incremental"} {
  set scan_enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      dict set scan_enable_nets [$net getName] $net
    }
  }
  dict for {name net} $scan_enable_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO [dict size $scan_enable_nets] scan-enable nets lose their wires"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  remove_empty_nets
  set iterations 64
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
  }
  set released {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $iterations -verbose 1} message]} {
      break
    }
    puts "ECO route attempt $attempt stopped: $message"
    set log [open $build/patch.log]
    set text [read $log]
    close $log
    set stops [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || [llength $stops] == 0} {
      error "ECO route stopped: $message"
    }
    set freed 0
    foreach {-> inst_name pin_name} $stops {
      set inst [$block findInst $inst_name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        incr freed
      }
    }
    if {!$freed} {
      error "ECO route stopped again on pins whose nets have no wires: $message"
    }
  }
  if {$attempt > 4} {
    error "ECO route stopped four times on pins without access points: $released"
  }
  check_antennas
  puts "ECO nets that lost their wires at the router's stops: [llength $released] $released"
  puts "ROUTE violations after the ECO [detailed_route_num_drvs]"
  write_def $build/eco_routed.def
}

if {$route_mode eq "reroute"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO $cleared further signal nets lose their wires, clock nets keep theirs"
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  global_route -congestion_report_file $build/eco_congestion.rpt
  set iterations 64
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
  }
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $iterations -verbose 1
  check_antennas
  puts "ROUTE violations after the ECO [detailed_route_num_drvs]"
  write_def $build/eco_routed.def
}

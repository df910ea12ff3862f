# Closing round of the ECO revision, on the database after the swap round
# and its extraction: slew, setup and hold are repaired, the new and resized
# cells are legalized with every other cell locked, and only the nets whose
# pins changed or moved, and the nets of the last route's violations, lose
# their wires and are routed again while every other net keeps its wires (the
# route of the ECO section in signoff help closing; see the note below).
#
# Run eco-tenth's repair round routed every signal net again, and the new
# routes moved base paths both ways: after its swap round the flow read SS
# WNS -35.9 ps (a clock-gate enable behind the mem_wready input, +16.3 ps
# on the base) and SS hold -11.5 ps (a scan input whose wire fell from
# 21.1 to 8.5 ps), with 18 pins over the slew limit, and its router left
# one M3 spacing violation between VDD and a clock net that kept its wires.
#
# The router reads every wire of the database as the nets' routing, but
# routes only the nets that have guides, and its write-back leaves every
# other net without wires (eco-eleventh, by hand). So the database is
# written as DEF before the route, with every other net's wires, the router
# gets guides for the routed nets alone, and its wiring of those nets goes
# into that DEF (eco/hold_wires.py splice), which eco/routed.tcl reads.
# With every net held as special wiring in a session of its own instead,
# the router left 1,105 violations after 11 iterations on these 1,347 nets
# (176 routed nets and those with low wires near the 58 new cells).
#
# This route is not sound: on run eco-twelfth the router reported no
# violation, but LVS found 36 shorts between the routed nets and nets that
# kept their wires, so the router does not see the wires of nets without
# guides either. The round is left out of the flow (ECO_CLOSE = 0).
source flow/corners.tcl
source eco/eco_common.tcl
set ::clock_tree_built 1
set source $::env(ECO_FROM)
set target $::env(ECO_TO)
# The last route's violation report: its nets other than the supplies are
# routed again
set drc_report $::env(ECO_DRC_REPORT)

load_extracted $source
set block [ord::get_db_block]

# The incremental global route gives the guides of the nets that are
# routed again
lassign [begin_repairs] before instances_before

# Slew, then setup with a margin of 10 ps, hold with 5 and slew again
# behind the hold buffers, as in the base flow's routed round
repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 85 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_utilization 85 -max_buffer_percent 10
repair_design -slew_margin 5 -cap_margin 5 -max_utilization 85
corner_slack "$source, extracted, after the repairs"
electrical_report "$source, extracted, after the repairs"
refetch_report "$source, extracted, after the repairs"
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 5 -fields {slew cap fanout} -digits 1

# A setup path that still misses may cross the block on one wire: on
# eco-tenth's database the mem_wready path ends in a 130 um wire into the
# enable of u_memory_engine.u_w_low_gate (30.7 fF, 46 ps, 186 ps of slew
# at the pin), which the repairs left as it was. Such a wire gets a buffer
# halfway along.
proc split_long_path_wires {min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"} {
        set driver [sta::sta_to_db_pin $previous]
        set load [sta::sta_to_db_pin $pin]
        if {$driver ne "NULL" && $load ne "NULL"} {
          lassign [[$driver getInst] getLocation] dx dy
          lassign [[$load getInst] getLocation] lx ly
          if {abs($lx - $dx) + abs($ly - $dy) > $min_um * $dbu && [get_full_name $pin] ni [dict keys $loads]} {
            dict set loads [get_full_name $pin] [list $pin [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
          }
        }
      }
      set previous $pin
    }
  }
  dict for {name entry} $loads {
    lassign $entry pin x y
    insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $x $y] -buffer_name split_wire
    puts [format "ECO wire into %s split at %.1f %.1f um" $name $x $y]
  }
  return [dict size $loads]
}
if {[split_long_path_wires 80]} {
  corner_slack "$source, extracted, after splitting long wires"
  report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# Locked cells keep their place while the placer legalizes the rest
set moved [legalize_changed $target $instances_before]

# Nets whose pins changed or moved
set after [net_signatures]
set changed {}
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  lappend changed $name
}
# Nets of the last route's violations
if {![file exists $drc_report]} {
  error "ECO $target: no violation report $drc_report"
}
set handle [open $drc_report]
set violations [read $handle]
close $handle
set flagged {}
# The report escapes brackets, which the database's names may keep
foreach {-> reported} [regexp -all -inline {net:(\S+)} $violations] {
  set name $reported
  if {[$block findNet $name] eq "NULL"} {
    set name [string map {\\ {}} $reported]
  }
  if {$name in {VDD VSS} || $name in $changed || $name in $flagged} continue
  if {[$block findNet $name] eq "NULL"} {
    error "ECO $target: net $reported of $drc_report is not in the design"
  }
  lappend flagged $name
}
set routed [concat $changed $flagged]
foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/${target}_congestion.rpt

# Nets that lost their wires with their pins as they were: the incremental
# global route takes the wires of the nets that it saw change, and a trial
# move that the resizer undid leaves its nets so (_090509_ and net26326 on
# the first run of this round)
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} continue
  if {[$net getName] ni $routed} {
    lappend lost [$net getName]
  }
}
set routed [concat $routed $lost]
puts "ECO $target: [llength $moved] new or resized cells legalized, [llength $changed] nets changed, [llength $flagged] nets of the last route's violations: $flagged, [llength $lost] further nets without wires after the global route: $lost"
# Every other net keeps its wires, written here before the route
write_def $build/${target}_kept.def

# Only the routed nets keep guides: with every net's guides the router took
# up the whole design again (494,516 wires in track assignment, eco-eleventh)
proc keep_guides {nets} {
  set keep [dict create]
  foreach name $nets {
    dict set keep $name 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $keep [$net getName]] && [llength [$net getGuides]]} {
      $net clearGuides
    }
  }
}
keep_guides $routed

# Access points go, and the router finds them again for every pin. It can
# still stop on DRT-1231 at a pin of an untouched net (scan-enable pins of
# two flops on eco-eleventh): such a net loses its wires too, gets guides
# from another incremental global route and is routed with the rest, four
# stops at most.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set released {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/${target}_drc.rpt -droute_end_iter $iterations -verbose 1} message]} {
    break
  }
  puts "ECO $target route attempt $attempt stopped: $message"
  if {$attempt == 5 || ![regexp {DRT-1231} $message]} {
    error "ECO $target route stopped: $message"
  }
  set handle [open $build/${target}.log]
  set text [read $handle]
  close $handle
  global_route -start_incremental
  set freed 0
  foreach {-> inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO $target route stopped at an unknown instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
      incr freed
    }
  }
  global_route -end_incremental
  keep_guides [concat $routed $released]
  if {!$freed} {
    error "ECO $target route stopped again on pins whose nets have no wires: $message"
  }
}
check_antennas
puts "ECO $target: nets that lost their wires at the router's stops: [llength $released] $released"
puts "ROUTE violations after $target [detailed_route_num_drvs]"

# The routed nets, for eco/hold_wires.py splice
set handle [open $build/${target}_nets.txt w]
puts $handle [join [concat $routed $released] \n]
close $handle
write_def $build/${target}_routed_all.def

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

# Route of the touched nets. reroute: every signal net loses its wires, a
# fresh global route with the base flow's settings gives new guides, and
# the router routes them all again, while the clock nets keep their wires
# unless the patch changed them. On run eco-eighth an incremental global
# route of the patch (2,674 cells) was still in maze routing after 50
# minutes, and on eco-sixth it crashed after an hour. incremental: the router takes only
# the nets that lost their wires, and every other net keeps its own; on run
# eco-seventh it stopped on pins without access points until the 916
# scan-enable nets were freed too, and then fell by under 10% an iteration
# (1,221 violations after nine). held: the touched nets are routed with
# every other net held as special wiring (eco/route.tcl and
# eco/hold_wires.py); on run eco-fifth the new cells stood under held wires
# and 35,125 violations were left. Run eco-sixth's reroute followed a fresh
# global route, not the base's guides, and had 9,245 after seven.
set route_mode reroute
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

# Each stream's room flag takes the place of its full flag in the candidate
# select, which no single cut of the routed netlist expresses
set takeover {u_allocator.g_stream[*].window_full_q=u_allocator.g_stream[*].room_q}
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
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    lappend new_insts $inst
  }
}

# The patch step puts each new cell at the plain mean of the cells it
# connects to, so a cell on a wide net (the reset's 47 loads) went to that
# net's middle, and on run eco-eighth wires of up to 57 fF joined two new
# cells. Here each net pulls with a weight of one over its other pins, as
# in a clique model, and clock, scan and supply pins do not pull.
proc place_new_cells {new_insts iterations} {
  for {set step 0} {$step < $iterations} {incr step} {
    foreach inst $new_insts {
      set sx 0.0
      set sy 0.0
      set sw 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        set pins [$net getITerms]
        if {[llength $pins] < 2} continue
        set weight [expr {1.0 / ([llength $pins] - 1)}]
        foreach pin $pins {
          set other [$pin getInst]
          if {$other eq $inst} continue
          set box [$other getBBox]
          set sx [expr {$sx + $weight * ([$box xMin] + [$box xMax]) / 2.0}]
          set sy [expr {$sy + $weight * ([$box yMin] + [$box yMax]) / 2.0}]
          set sw [expr {$sw + $weight}]
        }
      }
      if {$sw > 0} {
        set master [$inst getMaster]
        $inst setLocation [expr {int($sx / $sw - [$master getWidth] / 2)}] [expr {int($sy / $sw - [$master getHeight] / 2)}]
      }
    }
  }
}

# Base cells keep their place, unless a repair gave them another width
proc legalize_new_cells {instances_before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [[$db findMaster [lindex [dict get $instances_before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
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
}

# Length of the wires that join the new cells, as half-perimeters
proc new_cell_wires {new_insts label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set seen [dict create]
  set total 0.0
  set longest 0.0
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
    }
  }
  puts [format "ECO wires of the new cells %s: %d nets, %.0f um in all, longest %.1f um" $label [dict size $seen] $total $longest]
}

# Cell area in 5 um squares of the core, new cells where they now stand.
# On run eco-eighth's first routed start, with the new cells legalized from
# their weighted means, seven squares that held new cells were 90% full or
# more, and the router was at 3,539 violations after its sixth iteration,
# where the base flow's full ECO round had 292. New cells in a square over
# SPREAD_FROM move, nearest first, to the nearest squares that stay under
# SPREAD_TO with them, until their own square is down to SPREAD_FROM.
proc spread_new_cells {new_insts spread_from spread_to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {([$core xMax] - $x0) / $bin}]
  set ny [expr {([$core yMax] - $y0) / $bin}]
  set full [expr {double($bin) * $bin}]
  array set used {}
  array set members {}
  set is_new [dict create]
  foreach inst $new_insts {
    dict set is_new $inst 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
      # a macro fills the squares under it
      for {set i [expr {([$box xMin] - $x0) / $bin}]} {$i <= ([$box xMax] - $x0) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $y0) / $bin}]} {$j <= ([$box yMax] - $y0) / $bin} {incr j} {
          set used($i,$j) $full
        }
      }
      continue
    }
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $bin}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![info exists used($key)]} {
      set used($key) 0.0
    }
    set used($key) [expr {$used($key) + $area}]
    if {[dict exists $is_new $inst]} {
      lappend members($key) $inst
    }
  }
  set moved 0
  set crowded 0
  foreach key [array names members] {
    if {$used($key) <= $spread_from * $full} continue
    incr crowded
    lassign [split $key ,] i j
    foreach inst $members($key) {
      if {$used($key) <= $spread_from * $full} break
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set target ""
      for {set r 1} {$r <= 8 && $target eq ""} {incr r} {
        set best inf
        for {set di -$r} {$di <= $r} {incr di} {
          for {set dj -$r} {$dj <= $r} {incr dj} {
            if {max(abs($di), abs($dj)) != $r} continue
            set ti [expr {$i + $di}]
            set tj [expr {$j + $dj}]
            if {$ti < 0 || $tj < 0 || $ti >= $nx || $tj >= $ny} continue
            set other $ti,$tj
            set load [expr {[info exists used($other)] ? $used($other) : 0.0}]
            if {$load + $area > $spread_to * $full} continue
            set distance [expr {abs($di) + abs($dj)}]
            if {$distance < $best} {
              set best $distance
              set target $other
            }
          }
        }
      }
      if {$target eq ""} continue
      lassign [split $target ,] ti tj
      $inst setLocation [expr {$x0 + $ti * $bin + $bin / 2 - [$master getWidth] / 2}] [expr {$y0 + $tj * $bin + $bin / 2 - [$master getHeight] / 2}]
      set used($key) [expr {$used($key) - $area}]
      if {![info exists used($target)]} {
        set used($target) 0.0
      }
      set used($target) [expr {$used($target) + $area}]
      incr moved
    }
  }
  puts [format "ECO spread: %d squares of 5 um over %.0f%% held new cells, %d new cells moved to squares under %.0f%%" \
    $crowded [expr {100 * $spread_from}] $moved [expr {100 * $spread_to}]]
}

new_cell_wires $new_insts "as the patch step placed them"
place_new_cells $new_insts 30
new_cell_wires $new_insts "placed by weighted means"
set spread_from 0.75
set spread_to 0.70
if {[info exists ::env(ECO_SPREAD)] && !$::env(ECO_SPREAD)} {
  puts "ECO spread left out (ECO_SPREAD = 0)"
} else {
  legalize_new_cells $instances_before
  spread_new_cells $new_insts $spread_from $spread_to
  new_cell_wires $new_insts "spread"
}
legalize_new_cells $instances_before

# The patch comes from synthesis alone, unsized and unbuffered. It is
# repaired on placement estimates with the base held (dont_touch) apart from
# the patch's nets and the base cells on them, so that only the patch and
# its boundary are sized and buffered, and then legalized again. With the
# boundary cells held too, repair_design stopped on RSZ-3006 (a load pin
# that is dont_touch takes no buffer). Pin swaps and gate cloning would
# connect a boundary cell to a held net (ODB-0373) and are left out.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  clock_wire_estimate
  estimate_parasitics -placement
  corner_slack "ECO placed, before repair"
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set held_net_list {}
  set boundary [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set touched 0
    if {[$net getSigType] ne "CLOCK"} {
      foreach pin [$net getITerms] {
        if {[dict exists $new_names [[$pin getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      foreach pin [$net getITerms] {
        dict set boundary [[$pin getInst] getName] 1
      }
    } else {
      $net setDoNotTouch 1
      lappend held_net_list $net
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && ![dict exists $boundary $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  # Placement estimates read the patch 13.8 ps positive at a margin of
  # 20 ps on run eco-eighth, and the fitted global route estimate then read
  # its longest data path (the margin from the register block to the
  # sixteen room flags) about 60 ps longer, so the patch is repaired to a
  # margin of 60 ps.
  set patch_setup_margin 60
  puts "ECO repair of the patch: [llength $new_insts] new cells and [dict size $boundary] cells on their nets free, [llength $held_insts] base cells and [llength $held_net_list] nets held"
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90
  repair_timing -setup -setup_margin $patch_setup_margin -repair_tns 100 -max_utilization 90 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10 -allow_setup_violations -max_utilization 90 -max_buffer_percent 10
  repair_timing -setup -setup_margin $patch_setup_margin -repair_tns 100 -max_utilization 90 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_net_list {
    $net setDoNotTouch 0
  }
  # The repair's buffers stand beside the cells they serve, and are spread
  # with the patch
  if {![info exists ::env(ECO_SPREAD)] || $::env(ECO_SPREAD)} {
    set added_insts {}
    foreach inst [$block getInsts] {
      if {![dict exists $instances_before [$inst getName]]} {
        lappend added_insts $inst
      }
    }
    legalize_new_cells $instances_before
    spread_new_cells $added_insts $spread_from $spread_to
  }
  legalize_new_cells $instances_before
  estimate_parasitics -placement
  corner_slack "ECO placed, after repair"
  set refetch [find_timing_paths -from [get_cells {u_allocator.candidate*}] -path_delay max -corner ss]
  puts [format "REFETCH ECO placed, after repair: setup slack at SS from the candidate registers %.1f ps" [get_property [lindex $refetch 0] slack]]
  report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 -fields {fanout cap}
}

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
  # Access points of the base route go, and the router finds them again
  # beside the new cells
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  # The base flow's global route: a tenth of M2 to M7 held back
  set_global_routing_layer_adjustment M2-M7 0.10
  global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt -verbose
  # Timing on the new guides with the flow's fitted wire figures, before
  # the long detailed route
  clock_wire_estimate
  source flow/layer_rc.tcl
  estimate_parasitics -global_routing
  corner_slack "ECO at global route"
  set refetch [find_timing_paths -from [get_cells {u_allocator.candidate*}] -path_delay max -corner ss]
  puts [format "REFETCH ECO at global route: setup slack at SS from the candidate registers %.1f ps" [get_property [lindex $refetch 0] slack]]
  write_db $build/eco_global_route.odb
  set iterations 64
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
  }
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $iterations -verbose 1
  check_antennas
  puts "ROUTE violations after the ECO [detailed_route_num_drvs]"
  write_def $build/eco_routed.def
}

# Reports and net records shared by the ECO's repair round (eco/repair.tcl)
# and its closing round (eco/close.tcl)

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

# A master's name without its threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

# What each signal net connects to: instance, pin, footprint, place and
# orientation of every pin, and its ports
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

# A database and its extraction at both corners, with the reports of its
# slack, slew and refetch path
proc load_extracted {source} {
  global build
  load_design $source
  apply_settings
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$source.spef
  }
  corner_slack "$source, extracted"
  electrical_report "$source, extracted"
  refetch_report "$source, extracted"
}

# Records of the nets and instances before a round's repairs, and the
# incremental global route that watches them, at the base flow's layer
# settings. Returns the net signatures and the instance records.
proc begin_repairs {} {
  set records [list [net_signatures] [instance_records]]
  set_global_routing_layer_adjustment M2-M7 0.10
  global_route -start_incremental
  return $records
}

# Master and placement status of every instance
proc instance_records {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $result
}

# New and resized cells are legalized while every other cell is locked, and
# every cell gets its status back afterwards. Returns the legalized cells.
proc legalize_changed {target instances_before} {
  set block [ord::get_db_block]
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
  return $moved
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return $unrouted
}

# Libraries, parasitics and layer settings for every OpenROAD stage
source flow/platform.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl

foreach lib [concat [dict get $liberty_ss LVT] [dict get $liberty_ss SLVT] [list $driver_unpacked] $macro_libs] {
  read_liberty $lib
}

# Every stage reads the constraints in mode flow, with scan_en and test_mode
# free. check_ci.tcl names sign-off's modes in SIGNOFF_MODE instead.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

proc load_design {checkpoint} {
  global build
  read_db $build/$checkpoint.odb
  read_sdc constraints/klamath_rbm.sdc
}

proc apply_settings {} {
  global platform dont_use signal_layers clock_layers
  set_dont_use $dont_use
  set_dont_use *_ASAP7_75t_R
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cell area as a share of each 20 um square of the core, without taps and
# macros: the densest square and the number of squares above 80%
proc density_report {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {20 * $dbu}]
  set core [$block getCoreArea]
  array set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[info exists area($key)]} {
      set area($key) [expr {$area($key) + $cell}]
    } else {
      set area($key) $cell
    }
  }
  set worst 0.0
  set worst_key ""
  set over 0
  foreach key [array names area] {
    set share [expr {100.0 * $area($key) / 400.0}]
    if {$share > $worst} {
      set worst $share
      set worst_key $key
    }
    if {$share > 80.0} {
      incr over
    }
  }
  lassign [split $worst_key ,] i j
  puts [format "DENSITY %s: densest 20 um square %.0f%% at x %d y %d um, %d squares above 80%%" \
    $label $worst [expr {$i * 20}] [expr {$j * 20}] $over]
}

# A port that meets logic directly gets a buffer of its own beside its pin.
# Repair that removes buffers must not follow it. Ports that go straight into a register, and the
# clock ports, are left as they are. Returns the number of buffers added.
# Sign-off's electrical check asks for a buffer between each port and logic.
proc buffer_logic_ports {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$port getName] in $clock_ports} continue
    set direction [$port getIoType]
    set logic 0
    set driver ""
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      set name [$master getName]
      if {[$pin isOutputSignal]} {
        set driver $pin
        if {$direction eq "OUTPUT" && ![regexp {^(BUF|HB|INV|CKINV|TIE)} $name] && ![$master isSequential]} {
          set logic 1
        }
      } elseif {$direction eq "OUTPUT"} {
        # An output that shares its driver with logic gets its own buffer,
        # scan outputs taken from a register that feeds logic among them
        set logic 1
      } elseif {$direction eq "INPUT" && ![regexp {^(BUF|HB|INV|CKINV|TIE)} $name]} {
        # A register pin counts too: in run route-sixth the tree-ordered
        # stitch left scan_in[5] and scan_in[28] on a scan input alone,
        # and sign-off's port buffer check failed them
        set logic 1
      }
    }
    if {!$logic} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set name port_buffer_[string map {[ _ ] _} [$port getName]]
    if {$direction eq "INPUT"} {
      insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name
    } else {
      insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name
    }
    incr added
  }
  puts "PORTS $label: $added ports that meet logic buffered"
  return $added
}

# Stacks from the M2 rails to the M5 straps where the grid has none. The
# macro grids' 1 um halo keeps pdngen's core stacks off the rails within a
# micron of a bank, and on route-sixth's databases the VDD rail at the top
# of the logic band (y 92.07 um, 0.81 um below the lower banks) was fed
# only along M1 and M2 from the channels between the banks: sign-off's
# worst static drop, 2.04% on VDD, sat on it under bank group 2. Each
# missing stack is a copy of the strap's own stack one rail pair lower.
# The banks' pins are on their west edges, so a stack keeps 1 um from a
# bank's sides as pdngen does, and 0.3 um from its bottom and top.
proc complete_rail_stacks {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {round(1.0 * $dbu)}]
  set end [expr {round(0.3 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end}]]
  }
  set added {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set straps {}
    set stacks [dict create]
    set pieces [dict create]
    set target ""
    foreach wire [$net getSWires] {
      if {$target eq ""} {
        set target $wire
      }
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M2 M3 M4}} continue
          lassign [$box getViaXY] x y
          dict lappend pieces $x [list via $via $x $y]
          if {$bottom eq "M2"} {
            dict set stacks "$x,$y" 1
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        set type [$box getWireShapeType]
        if {$layer eq "M2" && $type eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$layer eq "M5" && $type eq "STRIPE"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M3"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict lappend pieces $x [list rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
        }
      }
    }
    foreach strap $straps {
      lassign $strap x low high
      if {![dict exists $pieces $x]} continue
      # The strap's stack nearest below each missing one is the template
      set shapes [dict get $pieces $x]
      set levels {}
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via" && [[[lindex $shape 1] getBottomLayer] getName] eq "M2"} {
          lappend levels [lindex $shape 3]
        }
      }
      set levels [lsort -integer -unique $levels]
      if {![llength $levels]} continue
      foreach rail $rails {
        lassign $rail left right y
        if {$x < $left || $x > $right || $y < $low || $y > $high} continue
        if {[dict exists $stacks "$x,$y"]} continue
        set blocked 0
        foreach macro $macros {
          lassign $macro mx0 my0 mx1 my1
          if {$x + 120 > $mx0 && $x - 120 < $mx1 && $y + 60 > $my0 && $y - 60 < $my1} {
            set blocked 1
            break
          }
        }
        if {$blocked} continue
        set below ""
        foreach level $levels {
          if {$level < $y} {
            set below $level
          }
        }
        if {$below eq ""} continue
        set dy [expr {$y - $below}]
        foreach shape $shapes {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via vx vy
            if {abs($vy - $below) > 60} continue
            odb::dbSBox_create $target $via $vx [expr {$vy + $dy}] STRIPE
          } else {
            lassign $shape kind layer x0 y0 x1 y1 type
            if {abs(($y0 + $y1) / 2 - $below) > 60} continue
            odb::dbSBox_create $target $layer $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}] $type
          }
        }
        dict set stacks "$x,$y" 1
        lappend added [format "%s %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  puts "GRID $label: [llength $added] stacks added from the M2 rails to the M5 straps"
  foreach entry [lrange $added 0 9] {
    puts "GRID $label stack: $entry"
  }
  return [llength $added]
}

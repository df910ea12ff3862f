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

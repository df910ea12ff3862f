# Floorplan: outline, macros, blockages, pins and taps
source flow/openroad_setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design klamath_rbm

# ABC's fanout buffers go; repair rebuilds the trees once cells are placed
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area, flops counted at the size of their scan twin, which they
# become in placement
set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[regexp {^DFFHQN} [$master getName]]} {
    set width $scan_width
  }
  set area [expr {double($width) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline as frozen with the RTL: 326 pairs of rows, 652 steps of 0.432 um
# (52% utilization at 1.6 to 1 on the area synthesized then). The top of the
# core lies on the M4 track grid (0.048 um), so the north macros sit flush
# on it. Later RTL changes move the utilization, not the outline.
set row_pair 0.54
set margin_x 0.864
set margin_y 1.08
set core_height [expr {326 * $row_pair}]
set core_width [expr {652 * 0.432}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
apply_settings

# Macros by master and instance path
set data_banks {}
set tag_banks {}
set table_banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {g_group\[(\d+)\].*g_bank\[(\d+)\]} $name -> group bank]} {
        error "data bank $name has no group and bank index"
      }
      dict set data_banks $group $bank $inst
    }
    fakeram7_256x32 {
      lappend tag_banks $inst
    }
    fakeram_32x46 {
      lappend table_banks $inst
    }
  }
}
set tag_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_banks]
set table_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $table_banks]
if {[dict size $data_banks] != 4 || [llength $tag_banks] != 2 || [llength $table_banks] != 2} {
  error "expected 4 bank groups, 2 tag banks and 2 stream table banks"
}

# Macro row along the north edge: group 0, group 1, tags, group 2, group 3.
# Each pair of columns faces across a pin channel (pins are on the west edge
# of a macro in R0, so the west column is mirrored).
set bank_width 16.72
set bank_height 42.0
set tag_width 8.36
set table_width 6.08
set table_height 11.2
set channel 12.0
set group_width [expr {2 * $bank_width + $channel}]
set tag_block_width [expr {2 * $tag_width + $channel}]
set gap [expr {($core_width - 4 * $group_width - $tag_block_width) / 4}]
set upper_y [expr {$core_y1 - $bank_height}]

# The bank rows stand 0.24 um apart. A bank's rd_out[0] pin lies 48 nm
# above its lower edge, and abutting rows left it 48 nm from the wide M4
# obstruction of the bank below, where the M4 spacing table asks 72 nm
# (8 router violations in run route-third). 0.24 um is the smallest gap that
# keeps the lower banks' pins on the M4 tracks (a multiple of 0.048 um) and
# their lower edge on a row boundary (84 um plus the gap a multiple of
# 0.27 um).
set row_gap 0.24
set lower_y [expr {$upper_y - $bank_height - $row_gap}]

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set channels {}
set x $core_x0
foreach group {0 1 tags 2 3} {
  if {$group eq "tags"} {
    set east_x [expr {$x + $tag_width + $channel}]
    place_bank [lindex $tag_banks 0] $x $upper_y MY
    place_bank [lindex $tag_banks 1] $east_x $upper_y R0
    lappend channels [list [expr {$x + $tag_width}] $upper_y $east_x $core_y1]

    # Stream tables at the top of the logic band, under the tag banks
    place_bank [lindex $table_banks 0] $x $lower_y MY
    place_bank [lindex $table_banks 1] [expr {$x + $tag_block_width - $table_width}] $lower_y R0
    set x [expr {$x + $tag_block_width + $gap}]
    continue
  }
  set east_x [expr {$x + $bank_width + $channel}]
  set banks [dict get $data_banks $group]
  place_bank [dict get $banks 0] $x $upper_y MY
  place_bank [dict get $banks 1] $east_x $upper_y R0
  place_bank [dict get $banks 2] $x $lower_y MY
  place_bank [dict get $banks 3] $east_x $lower_y R0
  lappend channels [list [expr {$x + $bank_width}] $lower_y $east_x $core_y1]
  set x [expr {$x + $group_width + $gap}]
}

# No cells inside a pin channel, and half density at its mouth, where the
# group's write multiplexer and read capture sit beside the escaping wires.
# The mouth blockage is soft as well: global placement still fills it to half
# density, but the legalizer takes every blockage that is not soft as a hard
# one, and would then find the taps there outside the rows.
set mouth_depth 8.0
set mouth_flare 4.0
foreach channel_box $channels {
  lassign $channel_box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set mouth [odb::dbBlockage_create $block [expr {round(($x0 - $mouth_flare) * $dbu)}] \
    [expr {round(($y0 - $mouth_depth) * $dbu)}] [expr {round(($x1 + $mouth_flare) * $dbu)}] [expr {round($y0 * $dbu)}]]
  $mouth setMaxDensity 50
  $mouth setSoft
}

# Pins from the pin order file
set ports_by_base {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend ports_by_base $base [list $bit $name]
}
set edges {south {} west {}}
set handle [open flow/pin_order.cfg]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge group]
  foreach base $ports {
    if {![dict exists $ports_by_base $base]} {
      error "pin order: $base of group $group is no port"
    }
    foreach bit_name [lsort -integer -index 0 [dict get $ports_by_base $base]] {
      dict lappend edges $edge [lindex $bit_name 1]
    }
    dict unset ports_by_base $base
  }
}
close $handle
if {[dict size $ports_by_base]} {
  error "pin order: no place for [dict keys $ports_by_base]"
}

# South pins alternate between M3 and M5 and sit on their own layer's tracks,
# so neighbours on one layer are two pin pitches apart.
set south [dict get $edges south]
set pitch [expr {($core_width - 1.0) / [llength $south]}]
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set index 0
foreach name $south {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  lassign [dict get $tracks $layer] offset track width
  set x [expr {$core_x0 + 0.5 + ($index + 0.5) * $pitch}]
  set x [expr {$offset + round(($x - $offset) / $track) * $track}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.2] -force_to_die_boundary
  incr index
}
puts [format "FLOORPLAN south pins %d at %.3f um" [llength $south] $pitch]

# West pins on M4 along the logic band
set west [dict get $edges west]
set pitch [expr {($lower_y - $core_y0 - 2.0) / [llength $west]}]
set index 0
foreach name $west {
  set y [expr {$core_y0 + 1.0 + ($index + 0.5) * $pitch}]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list 0.2 0.024] -force_to_die_boundary
  incr index
}
puts [format "FLOORPLAN west pins %d at %.3f um" [llength $west] $pitch]

# Taps, with rows cut 6 um back from the macros' sides, which leaves the pin
# channels without rows (the placer ignores blockages, the legalizer not)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 6.0 -halo_width_y 0.54

read_sdc constraints/klamath_rbm.sdc
write_db $build/floorplan.odb

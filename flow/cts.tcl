# Clock trees: clk trunk and H-tree to quadrant taps, hclk at the west edge
source flow/corners.tcl
load_design place_detail
apply_settings
clock_wire_estimate

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tree buffers that the builder puts beside SRAM clock pins stand in a pin
# channel without rows, up to 30 um from the nearest row across the banks
# (clkload1072 at 195.8, 177.1 um between group 2's upper banks), and repair
# buffers can land on a bank, as in detailed placement.
set displacement {60 90}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins come off clk here and join leaf
# nets of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Logic band: the core below the lowest macro
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_x0 [$core xMin]
set band_x1 [$core xMax]
set band_y0 [$core yMin]
set centre_x [expr {($band_x0 + $band_x1) / 2}]
set centre_y [expr {($band_y0 + $band_top) / 2}]
set quarter_x [expr {($band_x1 - $band_x0) / 4}]
set quarter_y [expr {($band_top - $band_y0) / 4}]

# Tree buffers at fixed points, legalized later with the rest
proc tree_buffer {name input_net x y {master BUFx12f_ASAP7_75t_L}} {
  global block db
  set master [$db findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Trunk from the clk pin at the middle of the south edge to the band centre
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk [tree_buffer clk_trunk_root $clock_net $port_x [expr {$band_y0 + 0.54 * $dbu}]]
set centre [tree_buffer clk_trunk_centre $trunk $centre_x $centre_y]

# H-tree: two branches across the band, two taps on each
set taps {}
foreach side {west east} sign {-1 1} {
  set x [expr {$centre_x + $sign * $quarter_x}]
  set branch [tree_buffer clk_branch_$side $centre $x $centre_y]
  foreach half {south north} sign_y {-1 1} {
    set y [expr {$centre_y + $sign_y * $quarter_y}]
    dict set taps ${half}_$side [list [tree_buffer clk_tap_${half}_$side $branch $x $y] $x $y]
  }
}

# Each register and clock gate moves to the tap of its quadrant
set moved {}
foreach pin $sinks {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set half [expr {$y < $centre_y ? "south" : "north"}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set tap_net [lindex [dict get $taps ${half}_$side] 0]
  $pin disconnect
  $pin connect $tap_net
  dict incr moved ${half}_$side
}
puts [format "CTS band %.1f to %.1f um by %.1f to %.1f um, centre %.1f %.1f um" \
  [expr {$band_x0 / $dbu}] [expr {$band_x1 / $dbu}] [expr {$band_y0 / $dbu}] [expr {$band_top / $dbu}] \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
puts "CTS sinks per tap: $moved"
detailed_placement -max_displacement $displacement

# The builder finishes each quadrant and each gated branch. A net behind a
# clock gate gets a tree only when it is listed.
set clock_nets {}
dict for {name tap} $taps {
  lappend clock_nets [[lindex $tap 0] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
# Left to itself the builder characterized BUFx24 alone and used it at every
# level: about 2,400 of them, 8 to 17% of the cell area in the flop-dense
# region (run route-first). Leaves take smaller buffers; the trunk and the
# taps above stay BUFx12f.
# Registers this far from the driver of an upper tree net get a buffer of
# their own. 25 um left u_memory_engine.u_tracker.buffer[3196] 24 um from
# its driver with 92.3 ps of clock slew at TT on route-sixth-eco2's
# database, against sign-off's 60.
set far_sink_um 20
clock_tree_synthesis -clk_nets [join $clock_nets] -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
detailed_placement -max_displacement $displacement
buffer_far_clock_sinks "after the tree" $far_sink_um
detailed_placement -max_displacement $displacement

# Registers below a tree net, through its buffers and not through clock
# gates, and the nets that drive them
proc tree_walk {net} {
  set registers {}
  set leaves {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [tree_walk $output] below below_leaves
        set registers [concat $registers $below]
        set leaves [concat $leaves $below_leaves]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers [$inst getName]
      if {[lindex $leaves end] ne $net} {
        lappend leaves $net
      }
    }
  }
  return [list $registers $leaves]
}

# Groups that the builder balanced apart: the register tree of each tap and
# the tree behind each clock gate, each with the pin where it starts
set groups {}
set leaves {}
dict for {name tap} $taps {
  foreach pin [[lindex $tap 0] getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [tree_walk [[$inst findITerm Y] getNet]] registers tap_leaves
    if {[llength $registers]} {
      dict set groups tap_$name [list $pin $registers]
      set leaves [concat $leaves $tap_leaves]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getSigType] eq "CLOCK"} {
    set registers [lindex [tree_walk [[$inst findITerm GCLK] getNet]] 0]
    if {[llength $registers]} {
      dict set groups [$inst getName] [list [$inst findITerm CLK] $registers]
    }
  }
}

# Mean arrival of each group at the slow corner, in seconds
proc group_means {} {
  global groups
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss]
  }
  set result {}
  dict for {group entry} $groups {
    set sum 0.0
    foreach register [lindex $entry 1] {
      set sum [expr {$sum + [dict get $arrival $register]}]
    }
    dict set result $group [expr {$sum / [llength [lindex $entry 1]]}]
  }
  return $result
}

# The builder does not balance gated trees against the free ones, which
# left the free registers about 100 ps early and the gated ones spread over
# 170 ps. Every group is delayed to the latest one by buffers at its start,
# in rounds, with the delay of one buffer learned as it goes.
set ::clock_tree_built 1
read_sdc constraints/klamath_rbm.sdc
set stage_delay 20e-12
set balance_count 0
proc balance_groups {label rounds} {
  global groups stage_delay balance_count
  set means [group_means]
  for {set round 0} {$round < $rounds} {incr round} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added {}
    dict for {group entry} $groups {
      set count [expr {int(([dict get $means $group] - $target) / -$stage_delay)}]
      set pin [lindex $entry 0]
      lassign [[$pin getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [tree_buffer clk_balance_$balance_count [$pin getNet] $x $y BUFx2_ASAP7_75t_L]
        $pin disconnect
        $pin connect $net
        incr balance_count
      }
      if {$count} {
        dict set added $group $count
      }
    }
    if {![dict size $added]} break
    set before $means
    set means [group_means]
    set delays {}
    dict for {group count} $added {
      lappend delays [expr {([dict get $means $group] - [dict get $before $group]) / $count}]
    }
    set stage_delay [expr {max(10e-12, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
  }
  puts [format "CTS balance %s: %d buffers so far, %.1f ps a buffer, group means %.1f to %.1f ps" $label $balance_count \
    [expr {$stage_delay * 1e12}] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]]
}
balance_groups "after the tree" 4

# Each SRAM gets a buffer at the mouth of its pin channel, fed one level
# above the nearest free leaf, so that the leaf's own registers do not carry
# the SRAM's pin and long wire. The wire up to the upper row is about 50 ps
# slower, so a late SRAM is then fed from one level higher still.
set sram_buffers {}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [[$driver findITerm A] getNet]]
    }
  }
  set net [tree_buffer clk_sram_[llength $sram_buffers] [lindex $best 1] $pin_x [expr {$band_top - $dbu}]]
  $pin connect $net
  lappend sram_buffers [list $pin [[$net getFirstOutput] getInst]]
}
set sram_timing_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  dict set sram_timing_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set raised 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set mean [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  set raised_now 0
  foreach entry $sram_buffers {
    lassign $entry pin buffer
    set timing_pin [dict get $sram_timing_pins [[$pin getInst] getName]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$timing_pin vertices] 0] rise] clk ss]
    set feed [[$buffer findITerm A] getNet]
    set upper [[$feed getFirstOutput] getInst]
    if {$arrival - $mean > $stage_delay && [regexp {^BUF} [[$upper getMaster] getName]]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$upper findITerm A] getNet]
      incr raised_now
    }
  }
  incr raised $raised_now
  if {!$raised_now} break
}
puts "CTS [llength $sram_buffers] SRAM clock buffers, $raised of them fed one level higher"

# Room beside the upper tree. In run route-fifth the north-west tap, its
# first buffer and five balance buffers stood within 2 um on one rail, and
# that spot had the worst static drop on VDD (2.05%).
proc pad_upper_tree {} {
  set_placement_padding -instances [get_cells {clk_trunk_* clk_branch_* clk_tap_* clkbuf_0_* clk_balance_*}] \
    -left 10 -right 10
}
pad_upper_tree
detailed_placement -max_displacement $displacement

# Legalizing spreads the stacked balance buffers, so the groups are
# measured once more. The tree then stays where it is while repair
# buffers are legalized around it.
balance_groups "after legalizing" 2
pad_upper_tree
detailed_placement -max_displacement $displacement
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# Scan chains in clock tree order. Placement ordered them by location
# alone, so most hops joined registers on different leaves, and the skew
# between leaves failed hold on 14,000 of 22,000 scan inputs, against none
# within one leaf. Sorting each chain's leaves by arrival still left 3,116
# of its 6,578 hops between leaves failing at FF. Balanced leaves differ by
# under a picosecond, while the hold check takes 5% off the launch clock and
# adds 5% to the capture clock below the last buffer that the two share,
# which is about 29 ps where they meet only at the top of a quadrant. The
# registers of each clock's chains are therefore taken together in a
# depth-first walk of the tree and cut again into chains of their former
# lengths, so that a leaf is followed by its siblings.
estimate_parasitics -placement
sta::worst_slack -corner ff -min
proc node_arrival {pin} {
  set name [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {[dict size $arrivals] == 0} {
    return 0.0
  }
  return [dict get [lindex [dict values $arrivals] 0] ff]
}

# Driver pins from the clock port down to a register
proc tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set path [linsert $path 0 $driver]
    set upper [$driver getInst]
    set net [[$upper findITerm [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $path
}

# Leaves in depth-first order, each branch in falling arrival
proc tree_order {entries depth} {
  if {[llength $entries] <= 1} {
    return [lmap entry $entries {lindex $entry 0}]
  }
  set ended {}
  set branches {}
  foreach entry $entries {
    set path [lindex $entry 1]
    if {$depth >= [llength $path]} {
      lappend ended [lindex $entry 0]
    } else {
      dict lappend branches [lindex $path $depth] $entry
    }
  }
  set keyed {}
  dict for {pin members} $branches {
    lappend keyed [list [node_arrival $pin] $pin]
  }
  set order $ended
  foreach branch [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[tree_order [dict get $branches [lindex $branch 1]] [expr {$depth + 1}]]
  }
  return $order
}
proc scan_load {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    if {[regexp {^BUF} $master]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Chains as they stand, grouped by clock
set boundaries_before 0
set shared_ends 0
set chains_of {}
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set start [scan_load [$input getNet]]
  set order {}
  set pin $start
  while {$pin ne ""} {
    set inst [$pin getInst]
    lappend order $inst
    set pin [scan_load [[$inst findITerm QN] getNet]]
  }
  # The port moves to the new last register. Where a buffer drives it, the
  # buffer moves along only if the port is its sole load. Design repair
  # buffered some of these port nets for logic too, and the net keeps the
  # port's name: the port then leaves it, and the net is renamed, since the
  # netlist writer would otherwise join it to the port again. In run
  # route-first the buffer moved along with its logic loads, and four
  # registers and an SRAM input differed from the synthesised netlist after
  # this stage; moving the port without the renaming made a loop through it.
  set end [$block findBTerm "scan_out\[$chain\]"]
  set end_net [$end getNet]
  if {$end_net ne [[[lindex $order end] findITerm QN] getNet]} {
    set buffer [[$end_net getFirstOutput] getInst]
    if {[$end_net getITermCount] == 1 && [$end_net getBTermCount] == 1} {
      set end [$buffer findITerm A]
    } else {
      $end disconnect
      $end_net rename "scan_out_logic_$chain"
      incr shared_ends
    }
  }
  set previous ""
  foreach inst $order {
    if {$previous ne "" && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr boundaries_before
    }
    set previous $inst
  }
  set clock [[[[lindex [tree_path [lindex $order 0]] 0] getInst] findITerm A] getNet]
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  dict lappend chains_of [$clock getName] [list [$start getNet] $end $order $port_x $port_y]
  incr chain
}

# Each clock's registers in tree order, cut into its chains
set boundaries_after 0
set farthest_end 0
dict for {clock chains} $chains_of {
  set leaf_order {}
  foreach entry $chains {
    foreach inst [lindex $entry 2] {
      dict lappend leaf_order [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set leaves {}
  dict for {leaf insts} $leaf_order {
    lappend leaves [list $leaf [tree_path [lindex $insts 0]]]
  }
  set sorted {}
  foreach leaf [tree_order $leaves 0] {
    lappend sorted {*}[dict get $leaf_order $leaf]
  }
  set position 0
  foreach entry $chains {
    lassign $entry net end order port_x port_y

    # Each chain ends on its register nearest the scan output, its order
    # rotated to start after that register. Cut in tree order alone, chain
    # 29 of a trial placement ended 210 um east of its port, and the func
    # mode's output path missed by 133 ps after repair at global route.
    set segment [lrange $sorted $position [expr {$position + [llength $order] - 1}]]
    set nearest 0
    set best 1e18
    set index 0
    foreach inst $segment {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set segment [concat [lrange $segment [expr {$nearest + 1}] end] [lrange $segment 0 $nearest]]
    set farthest_end [expr {max($farthest_end, $best)}]

    set previous ""
    foreach inst $segment {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$inst findITerm QN] getNet]
      if {$previous ne "" && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr boundaries_after
      }
      set previous $inst
    }
    $end disconnect
    $end connect $net
    incr position [llength $order]
  }
}
# Buffers that fed only a scan input before
foreach inst [$block getInsts] {
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts "SCAN $chain chains reordered, hops between clock leaves $boundaries_before before and $boundaries_after after, $shared_ends ports taken off a buffer shared with logic"
puts [format "SCAN chain ends at most %.1f um from their ports" [expr {double($farthest_end) / [$block getDbUnitsPerMicron]}]]

# Port budgets now count from the mean arrival at the registers
estimate_parasitics -placement
read_sdc constraints/klamath_rbm.sdc
clock_report "after the tree"
corner_slack "after the tree"

# Scan hops and other endpoints at FF before hold repair: misses within a
# leaf and across leaves, and those inside the repair's own margin only
proc hold_census {label margin} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    set kind other
    if {[string match */SI [get_full_name $endpoint]] && [string match */QN [get_full_name $start]]} {
      set end_net [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]]]
      set start_net [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $start]]/CLK]]]
      set kind [expr {$end_net eq $start_net ? "scan within a leaf" : "scan across leaves"}]
    }
    set band [expr {$slack < 0 ? "failing" : "inside the margin"}]
    dict incr counts "$kind, $band"
    set key "$kind worst"
    if {![dict exists $counts $key] || $slack < [dict get $counts $key]} {
      dict set counts $key $slack
    }
  }
  dict for {key value} $counts {
    puts [format "HOLD %s at FF, %s: %s" $label $key [expr {[string match *worst $key] ? [format "%.1f ps" $value] : $value}]]
  }
}
hold_census "before repair" 15

# Setup first, then hold at both corners with a margin for extraction. The
# platform bars the kit's hold buffers (HB1xp67 to HB4xp67), and with BUFx2
# alone hold took 13,669 cells. Where a hold buffer costs setup on the path,
# hold still comes first, and setup is repaired again around the buffers.
# The margin is 5 ps on top of the 10 ps hold uncertainty: in run
# route-fourth, at 15 ps, 9,159 of the 14,814 endpoints that the repair saw
# lay only inside the margin (2,256 of them scan hops within one leaf, none
# failing), and global route repairs hold again with 10 ps on its own
# parasitics.
repair_timing -setup -repair_tns 100 -max_utilization 75
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_utilization 75 -max_buffer_percent 20
repair_timing -setup -repair_tns 100 -max_utilization 75 -skip_buffer_removal
detailed_placement -max_displacement $displacement
check_placement -verbose

estimate_parasitics -placement
clock_report "after repair"
corner_slack "after repair"
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -digits 1
report_design_area
density_report "after the tree and repair"

write_db $build/cts.odb

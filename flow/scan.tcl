# Scan insertion: scan flops in place of plain ones, stitched by location
source flow/openroad_setup.tcl
load_design place
apply_settings

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net {}
proc clock_root {net} {
  global clock_of_net
  set start $net
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set root ""
  while {$net ne "NULL" && $root eq ""} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} break
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict set clock_of_net $start $root
  return $root
}

# The scan flops replaced the plain ones before placement (flow/scan_swap.tcl);
# the plain flops left are the synchronizers' first stages.
set flops {clk {} hclk {}}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr kept
    continue
  }
  if {![string match SDFH* $master]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend flops $domain $inst
}
puts "SCAN kept out of the chains: $kept synchronizer first stages"

# Chains per domain in proportion to their flops, at least one for hclk
set clk_count [llength [dict get $flops clk]]
set hclk_count [llength [dict get $flops hclk]]
set hclk_chains [expr {max(1, round(double($chain_count) * $hclk_count / ($clk_count + $hclk_count)))}]
set chains_of {}
dict set chains_of clk [expr {$chain_count - $hclk_chains}]
dict set chains_of hclk $hclk_chains

# Order each domain's flops along horizontal bands, alternating direction,
# and cut the order into chains of equal length (within one flop).
set band 10.0
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]
set chain 0
set report [open $build/scan_chains.txt w]
foreach domain {clk hclk} {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $ordered]
  set count [dict get $chains_of $domain]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $scan_en
      set net [[$inst findITerm QN] getNet]
    }
    # The RTL ties each scan output low; its tie cell goes with the old net
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "%2d %-4s %5d %s %s" $chain $domain [expr {$last - $first + 1}] \
      [[lindex $ordered $first 2] getName] [[lindex $ordered $last 2] getName]]
    incr chain
  }
}
close $report
puts "SCAN chains $chain, clk flops $clk_count in [dict get $chains_of clk], hclk flops $hclk_count in $hclk_chains"

write_db $build/scan.odb
write_def $build/scan.def

# Detailed placement and repair at the slow corner
source flow/openroad_setup.tcl
load_design scan
apply_settings

estimate_parasitics -placement
repair_design

# Repair buffers on wires across the macro row can land on a bank. The
# nearest row is then at most half a group (two banks, the channel and the
# row cut-backs, 57 um) away across, or the 84 um of the macro row below.
set displacement {60 90}
detailed_placement -max_displacement $displacement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns
report_design_area
density_report "after detailed placement"

# Cell counts, with the SLVT share that the specification limits
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "PLACED cells %d, SLVT %.1f%%, cell area %.0f um2, WNS %.1f ps, TNS %.1f ps" $cells \
  [expr {100.0 * $slvt / $cells}] $area [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build/place_detail.odb
write_def $build/place_detail.def

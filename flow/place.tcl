# Global placement, timing driven
source flow/openroad_setup.tcl
load_design pdn
apply_settings

# The scan flops go in before placement. In run route-first they replaced
# the plain flops afterwards, and the padding meant to keep their room was
# not read by the global placer (only the detailed placer reads it), so the
# flop-dense region of the memory engine went from 60% of its area here to
# 78% with the scan flops and 95% after the clock tree and hold repair,
# where detailed routing then failed. The clock and hold buffers, which come
# in proportion to the flops, get room from a lower target density.
source flow/scan_swap.tcl
scan_swap

# The clock tree of the tracker's line buffers and the ingress W buffer
# takes about 12% of the cell area over them, against 5% elsewhere in the
# logic band. A partial blockage over that part of the band holds room for
# it during global placement and is removed before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rooms {}
foreach {x0 x1 density} {0 160 82.0 160 200 90.0} {
  set room [odb::dbBlockage_create $block [expr {$x0 * $dbu}] 0 [expr {$x1 * $dbu}] [expr {80 * $dbu}]]
  $room setMaxDensity $density
  lappend rooms $room
}

global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60
foreach room $rooms {
  odb::dbBlockage_destroy $room
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
density_report "after global placement"

write_db $build/place.odb

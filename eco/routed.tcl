# The routed ECO revision as a database, and its extraction. The patch
# session writes its route as DEF; from here the ECO revision takes the base
# flow's own last stages: the threshold-swap round on the extraction
# (flow/eco.tcl, ECO_MODE = swap, which moves no wire) and the finish
# (flow/finish.tcl: fill, final database, extraction and reports).
source flow/corners.tcl
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# OpenROAD writes soft partial blockages that its own DEF reader refuses
# (DEFPARS-6543): they are read without SOFT and given it back below
set handle [open $build/eco_routed.def]
set text [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} [read $handle]]
close $handle
set handle [open $build/eco_routed_read.def w]
puts -nonewline $handle $text
close $handle
unset text
read_def $build/eco_routed_read.def
file delete $build/eco_routed_read.def
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
read_sdc constraints/klamath_rbm.sdc
apply_settings
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_antennas

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO $unrouted nets have no wires"
}

# The database comes before extraction, which drops the router's patches
write_db $build/routed.odb
define_process_corner -ext_model_index 0 X
extract_routed $build/routed.spef
corner_slack "ECO routed, extracted"

# Refetch path through the allocator loop, as before the ECO
set candidates [get_cells {u_allocator.candidate*}]
set refetch [find_timing_paths -from $candidates -path_delay max -corner ss]
if {[llength $refetch] == 0} {
  error "REFETCH no timed path from the candidate registers"
}
puts [format "REFETCH ECO routed, extracted: setup slack at SS from the candidate registers %.1f ps" [get_property [lindex $refetch 0] slack]]
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

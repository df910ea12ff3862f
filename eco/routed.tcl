# The routed ECO revision as a database, and its extraction. The patch
# session writes its route as DEF; from here the ECO revision takes the base
# flow's own last stages: the threshold-swap round on the extraction
# (flow/eco.tcl, ECO_MODE = swap, which moves no wire) and the finish
# (flow/finish.tcl: fill, final database, extraction and reports).
#
# The closing round's routed DEF comes in the same way (ECO_DEF close_routed,
# ECO_TO eco; eco/close.tcl).
source flow/corners.tcl
source eco/eco_common.tcl
set ::clock_tree_built 1
set def_stem eco_routed
if {[info exists ::env(ECO_DEF)]} {
  set def_stem $::env(ECO_DEF)
}
set target routed
if {[info exists ::env(ECO_TO)]} {
  set target $::env(ECO_TO)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# OpenROAD writes soft partial blockages that its own DEF reader refuses
# (DEFPARS-6543): they are read without SOFT and given it back below
set handle [open $build/$def_stem.def]
set text [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} [read $handle]]
close $handle
set handle [open $build/${def_stem}_read.def w]
puts -nonewline $handle $text
close $handle
unset text
read_def $build/${def_stem}_read.def
file delete $build/${def_stem}_read.def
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

set unrouted [unrouted_nets]
if {$unrouted} {
  error "ECO $unrouted nets have no wires"
}

# The database comes before extraction, which drops the router's patches
write_db $build/$target.odb
define_process_corner -ext_model_index 0 X
extract_routed $build/$target.spef
corner_slack "ECO $target, extracted"

# Refetch path through the allocator loop, as before the ECO
electrical_report "ECO $target, extracted"
refetch_report "ECO $target, extracted"
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

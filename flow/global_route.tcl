# Global route, repair on its parasitics and antenna check, signals on M2 to M7
source flow/corners.tcl
set ::clock_tree_built 1
load_design cts
apply_settings
clock_wire_estimate

# Layer and via figures fitted to the extraction of a routed pass. With the
# platform's, the worst paths of run route-third read up to 40 ps better at
# global route than extracted.
source flow/layer_rc.tcl
source flow/crowded.tcl

# Legalize the repaired cells and route again only the nets that moved
proc legalize_routed {what} {
  global build
  global_route -start_incremental
  detailed_placement -max_displacement {60 90}
  check_placement -verbose
  set tag [string map {" " _} $what]
  global_route -end_incremental -congestion_report_file $build/route_congestion_$tag.rpt
  puts "GRT legalized and routed again $what"
}

# Global route must end without overflow, or the stage stops here. At a
# quarter of each layer held back, 78 gcells overflowed by one or two tracks,
# all in columns beside the grid's M5 straps. At 15% the first route reached
# zero overflow, but after the timing repair the incremental route was still
# in maze routing after 45 minutes, and the clock nets' detours had added
# 47 ps of hold miss at SS. At 10% the route takes 3.5 minutes with 28.5% of
# the tracks used, and the repaired design routes again without a stall.
#
# Over the squares of 5 um with the most signal pins, more of M3 and M4 is
# held back (flow/crowded.tcl), so that wires that only pass go round them.
# Run repair-fourth's detailed route left 42% of its violations in four
# 20 um squares of the column at x 100 um, shorts and end-of-line keep-outs
# on M2 to M4 where the cells stood at 80% to 84% of the area; the ECO
# revision's router, with the same settings, went from about 210 violations
# to 1 (run eco-tenth). The regions follow the global-route cell grid,
# which the first route lays down. On repair-fourth's global-route database
# the settings held back a quarter of M3 and M4 on average over 509 squares
# and routed without overflow, with 2.7% more wire; the repair below is
# made on that route, since the same route read SS WNS -85.6 ps and FF hold
# -22.6 ps against the -35.1 and +5.6 that the repair on the plain route had
# reached.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_iterations 50
crowded_square_adjustments
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
corner_slack "at global route"

# Repair on global-route parasitics. The repairs run outside incremental
# mode (setup repair inside global_route -start_incremental stopped with
# GRT-0229, an edge usage of 65534); estimate_parasitics routes the nets they
# touched again, and only the legalizing moves are wrapped in an incremental
# global route. A full global route after the repair was still at its 30th
# extra iteration after 45 minutes.
# Slew and capacitance are repaired to 80% of their limits: on run
# route-fourth's extraction 993 pins were over the slew limit at SS that
# this repair had left within it.
repair_design -slew_margin 20 -cap_margin 20
legalize_routed "after design repair"
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 75

# Hold as after the tree, with the kit's hold buffers, and setup again
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_utilization 75 -max_buffer_percent 30
repair_timing -setup -repair_tns 100 -max_utilization 75 -skip_buffer_removal

# Ports that still meet logic get a buffer (sign-off's electrical check): 38
# ports, the consumer address among them, had none in run route-second. It
# comes after the repairs, the first of which removes buffers.
buffer_logic_ports "after repair"
legalize_routed "after timing repair"

# On run repair-fifth the repair above ended at -7.8 ps of setup at SS, and
# the port buffers and the legalization after it took the figure to
# -92.1 ps (repair-fourth: -10.6 to -35.1), so setup and hold are repaired
# once more on the legalized design and its few changes legalized again
estimate_parasitics -global_routing
corner_slack "after the port buffers and legalization"
repair_timing -setup -repair_tns 100 -max_utilization 75 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 30
legalize_routed "after the last repair"

estimate_parasitics -global_routing
corner_slack "after repair at global route"

# The kit's technology LEF has no antenna rules and its library no diode,
# so the check finds nothing today, and jumpers are the only repair there is
if {[check_antennas]} {
  repair_antennas -jumper_only -iterations 3
  check_antennas
}
density_report "after repair at global route"
write_db $build/global_route.odb

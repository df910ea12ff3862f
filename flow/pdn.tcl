# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with the supply pins
source flow/openroad_setup.tcl
read_db $build/floorplan.odb
apply_settings

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and everything above the macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 carries the current across to the M9 straps, 21.6 um apart for each
# net, and its resistance set most of the static drop at the SRAM row: on
# the routed database of run route-second, one 1.6 um M8 strap of each net
# every 10.8 um gave 2.98% on VDD and twice as many straps 1.66% (the M8
# width is at most 2.0 um). Both straps of a pair sit inside one window
# between M6 pairs, 0.66 um clear of them, so that the stacks from M5 land
# on M6 clear of the M6 straps: 1.6 um straps there, 0.26 um clear, lost
# every VSS stack to the spacing rules and cut VSS off from M8.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.0 -pitch 5.4 -offset 1.849
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches for the V6, V7 and V8 spacing rules. The M5 to M8 stacks are
# three cuts long and, on the wider M5 straps, three cuts across. A stack
# across the full M8 width lands on M6 as a piece 1.6 um tall, which closes
# every M6 track beside each M5 strap, and over the banks, whose obstructions
# take M2 and M4, global route then had no horizontal layer left.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins are M4 stripes, reached from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeram7_256x32}
add_pdn_connect -grid sram -layers {M4 M5}

# The stream table's banks are 6 um wide, so the core's M5 straps cross each
# of them once a net, and each bank drew its current through that one strap:
# the worst static drop of run route-first was at these banks (2.98% on VDD
# at bank 0, against 1.9% at the cells beside it). Their own M5 straps, one
# pair every 1.08 um, land on every supply pin several times. The macro
# grid takes the place of the core's M5 strap over the bank, so its straps
# must reach M8 themselves: joined only to M6 (run route-second) the bank
# was fed through two M6 straps and dropped 4.09%. Stacks across the full
# M8 width landed on M6 as pieces 1.146 um tall, over the deck's 0.64 um
# limit on an M6 shape's vertical width (M6.W.2, 22 misses in run
# route-third), so each stack is held to seven rows of cuts (0.5 um on M6).
define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_32x46}
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}
add_pdn_connect -grid sram_narrow -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen
complete_rail_stacks "after the grid"

write_db $build/pdn.odb

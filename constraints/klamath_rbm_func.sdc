# Functional mode: core clock at 850 MHz, AHB-Lite fabric clock at 400 MHz

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {$mode ne "flow"} {
  # Scan enable and test mode are held low in functional operation, which keeps
  # the reset synchronizers in the path and the scan multiplexers on their data.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Producer and consumer
set ports [get_ports -filter "direction == input" {prod_* cons_*}]
set_input_delay {*}$core -max 470 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports -filter "direction == output" {prod_* cons_*}]
set_output_delay {*}$core -max 470 $ports
set_output_delay {*}$core -min 0 $ports

# Memory port
set ports [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core -max 590 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core -max 590 $ports
set_output_delay {*}$core -min 0 $ports

# AHB-Lite
set ports [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 1375 $ports
set_input_delay {*}$fabric -min 0 $ports
set ports [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric -max 1375 $ports
set_output_delay {*}$fabric -min 0 $ports

# Scan ports, 30% of the period
set ports [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 353 $ports
set_input_delay {*}$core -min 0 $ports
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[31]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$core -max 353 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[31]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[31]}]

# The flow's mode times scan_en and test_mode for hold only. Sign-off holds
# both by case analysis in every mode, and scan_en switches only at the
# 100 MHz shift rate, so its tree needs no budget at the func period.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]

  # Review finding DR-10 keeps 120 ps of setup slack at SS on the refetch
  # path from the allocator's candidate registers, for the ECO's compare.
  # The flow times those paths 120 ps short so that repair works them to
  # that margin; sign-off times them at the full period.
  set_max_delay [expr {1176 - 120}] -from [get_cells u_allocator.candidate*]
}

source [file join [file dirname [info script]] klamath_rbm_crossings.sdc]

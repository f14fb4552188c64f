# dmx_top scan shift mode

# Main clock, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock, 25 MHz from the tester
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: every scan register takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode on, so the tester drives the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dmx_top.common.sdc]

# Scan chains 0 to 6, main clock
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main -max 10.0 $main_scan_in
set_input_delay {*}$main -min 0.0 $main_scan_in
set_output_delay {*}$main -max 10.0 $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out

# Scan chain 7, fabric clock
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester drives the functional inputs at no fixed phase and samples no functional output while shifting, so these ports are bounded like asynchronous ones rather than given a budget, and have no hold check.
set functional_inputs [get_ports {adc_data[*] adc_valid frame_sync hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {sb0_* sb1_* sb2_* hreadyout hresp hrdata[*]}]
set_max_delay 7.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 7.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# dmx_top functional mode

# Main clock, 140 MHz
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock, 50 MHz
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan shift off, so every register takes its functional data
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off, so the synchronized resets are timed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dmx_top.common.sdc]

# ADC capture, west edge
set_input_delay {*}$main -max 3.2 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$main -min 0.0 [get_ports {adc_data[*] adc_valid}]

# Frame timing, north edge
set_input_delay {*}$main -max 3.9 [get_ports frame_sync]
set_input_delay {*}$main -min 0.0 [get_ports frame_sync]

# Sub-band outputs, east edge
set subbands [get_ports {sb0_* sb1_* sb2_*}]
set_output_delay {*}$main -max 2.9 $subbands
set_output_delay {*}$main -min 0.0 $subbands

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports
# Nothing drives or samples them in this mode, so they are bounded like asynchronous ports rather than given a budget, and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 7.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

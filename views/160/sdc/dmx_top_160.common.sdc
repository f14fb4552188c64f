# dmx_top constraints common to both modes, 160 MHz grade

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
# The kit allows a fanout of 8. The 1 ns slew limit is the SRAM views' own default, and keeps every slew inside their tables.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# Main to fabric crossings
# The clocks are asynchronous and every crossing ends in a synchronizer or a qualified hold register, so its delay is bounded below one main-clock period instead of timed, and hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# Fabric to main crossings
# The same holds in this direction: a bound below one main-clock period, and no hold check between unrelated edges.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted at any time and released through a reset synchronizer on their own clock, so they are bounded like a crossing and have no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# Bus reset at hreadyout
# fab_rst_n masks the parking flops at hreadyout, so the port is high from the reset's assertion on. No master samples the response while the bus is in reset, and at the release the parking flops are clear because no transfer starts during the reset, so the port does not change there and the path is not timed.
set_false_path -from [get_ports fab_rst_n] -to [get_ports hreadyout]

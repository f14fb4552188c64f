# Cone mapping onto spare cells

lassign $argv liberty cone netlist allowed threads
set_thread_count $threads
read_liberty $liberty

# Bar every cell but the spare types
set_dont_use {sg13g2_*}
unset_dont_use $allowed

read_verilog $cone
link_design eco_cone
set_port_buffer -none
synthesize -goal area
report_cell_usage
write_verilog -noattr $netlist

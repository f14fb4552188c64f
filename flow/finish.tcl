# Fill, final checks, extraction and views for sign-off

source [file join [file dirname [info script]] common.tcl]
load_stage_corners 9_eco
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_thread_count $route_threads
set ::on_routed_wires 1

# Fill the rows with plain fill cells, because decap cells break the
# kit's Metal1 rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies 1

# Count router and antenna violations on the filled layout
drt::check_drc -output_file $out_dir/10_finish_drc.rpt
set violations [router_violations $out_dir/10_finish_drc.rpt]
set antennas [check_antennas -report_file $out_dir/10_finish_antenna.rpt]
set report $out_dir/10_finish.rpt
set out [open $report w]
puts $out "router violations $violations"
puts $out "antenna violations $antennas"
close $out
puts "Router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
  fatal "the routed layout has $violations router and $antennas antenna violations"
}

# Write the views before extraction, which drops the router's patches
finish_stage 10_finish
write_def $out_dir/dmx_top.final.def
write_verilog -remove_cells $fill_cells $out_dir/dmx_top.final.v

# Time the extracted layout at both corners and in both modes
extract_routed
write_spef $out_dir/dmx_top.final.spef
read_spef $out_dir/dmx_top.final.spef
set timing $out_dir/10_finish_timing.rpt
file delete $timing
puts "Extracted"
report_scene_slacks $timing
report_clocks $out_dir/10_finish_clock.rpt
report_electrical $out_dir/10_finish_electrical.rpt
tee -file $timing -append -quiet [list report_tns]
tee -file $timing -append -quiet [list report_design_area]
tee -file $timing -append -quiet [list report_checks -path_delay max -scenes func_slow -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
tee -file $timing -append -quiet [list report_checks -path_delay min -scenes func_fast -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3]
tee -file $timing -append -quiet [list report_checks -path_delay min -scenes shift_fast -group_path_count $report_paths \
  -endpoint_path_count 1 -digits 3]

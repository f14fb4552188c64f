# Detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage_corners 8_groute
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_thread_count $route_threads

# Route on the guides that global route left in the database
detailed_route -output_drc $out_dir/9_droute_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -verbose 1

# Count what the router and the antenna check leave
set violations [router_violations $out_dir/9_droute_drc.rpt]
set antennas [check_antennas -report_file $out_dir/9_droute_antenna.rpt]
puts "Router violations $violations, antenna violations $antennas"
set report [open $out_dir/9_droute.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report

finish_stage 9_droute

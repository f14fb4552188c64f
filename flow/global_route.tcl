# Global route

source [file join [file dirname [info script]] common.tcl]
load_stage_corners 7_cts
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges

# Keep most of Metal2 and half of Metal3 for pin access, because the
# router spends most of its time on crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report $out_dir/8_groute_timing.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $out_dir/8_groute_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
puts "On global routes"
report_scene_slacks $report

# Repair what the routes cost, and the slew of the scan enable tree,
# then route the changed nets again
set setup [tcl::mathfunc::min [scene_slack func_slow max] [scene_slack shift_slow max]]
global_route -start_incremental
repair_design_free
size_sram_output_buffers
if {$setup < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
pad_sram_hold $sram_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/8_groute_congestion.rpt

# Repair again the nets that the incremental route took around the SRAMs,
# because the nets of new buffers are estimated as straight lines until
# they are routed
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  if {![report_electrical $out_dir/8_groute_electrical.rpt]} {
    break
  }
  global_route -start_incremental
  repair_design_free
  size_sram_output_buffers
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/8_groute_congestion.rpt
}
estimate_parasitics -global_routing
puts "After repair on global routes"
report_scene_slacks $report

# Cure antennas that the detailed router cannot bridge
set antennas [check_antennas -report_file $out_dir/8_groute_antenna.rpt]
puts "Antenna violations on global routes: $antennas"
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/8_groute_congestion.rpt
  set antennas [check_antennas -report_file $out_dir/8_groute_antenna.rpt]
  puts "Antenna violations after repair: $antennas"
}

check_placement -verbose
check_supplies 1
tee -file $report -append -quiet [list report_design_area]
tee -file $report -append -quiet [list report_checks -path_delay max -scenes func_slow -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]

finish_stage 8_groute

# Revision B layout change

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] netlist_edit.tcl]

set base_dir $::env(ECO_BASE)
set max_change_fraction 0.005
set max_fanout 8
set report_file $out_dir/eco_report.txt

read_corner_libraries
read_db $base_dir/10_finish.odb
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
source $::env(ECO_PATCH)

set block [ord::get_db_block]

# Record the base placement without fill
set base_places [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set base_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_count [dict size $base_places]
set change_limit [expr {int(floor($base_count * $max_change_fraction))}]
puts "Base: $base_count instances without fill, at most $change_limit added or moved"

# Note the scan chains and clock roots before any edit
set chains_before [trace_scan_chains]
set flop_roots [clock_roots]

remove_fillers
global_route -start_incremental

# Copy the cones of revision B
create_patch_cells $eco_cells
puts "Created [llength $::eco_new_insts] cells"

# Give the changed endpoints their new drivers, then sweep what is dead
reconnect_endpoints $eco_endpoints
set swept [sweep_dead]
remove_registers $eco_removed
incr swept [sweep_dead]
puts "Swept $swept cells that drive nothing"

# Place the new cells at their neighbours, then pick the buffered copy of
# each signal that is nearest and has room under the fanout limit
estimate_locations 30
retap_inputs $max_fanout

# Clock each new register from a leaf of its own clock, and splice it into
# a scan chain of that clock next to the nearest flop
set clock_joins {}
set scan_joins {}
foreach entry $eco_clocks {
  lassign $entry name clock_pin kind root
  set inst [find_instance $name]
  lappend clock_joins [join_clock_leaf $inst $clock_pin $kind $root $flop_roots $max_fanout]
  lappend scan_joins [splice_scan $inst $flop_roots $kind $root $max_fanout]
}
estimate_locations 10

# Legalize the new cells with every other instance locked
lock_base_and_place $base_status
check_placement -verbose

# Count the change against the base
lassign [count_changes $base_places] added moved removed
puts "Added [llength $added], moved [llength $moved], removed [llength $removed], limit $change_limit on added and moved"
if {[llength $added] + [llength $moved] > $change_limit} {
  fatal "[llength $added] added and [llength $moved] moved instances exceed $change_limit"
}

# Route the nets that changed
set touched [touched_nets]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "Routing [llength $touched] changed nets again"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -verbose 1

# Cure antennas of the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
  puts "Antenna violations after route $round: $antennas"
  if {!$antennas} {
    break
  }
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  lock_base_and_place $base_status
  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1
}

# Fill, check and count again with the diodes
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies 1
lassign [count_changes $base_places] added moved removed
if {[llength $added] + [llength $moved] > $change_limit} {
  fatal "[llength $added] added and [llength $moved] moved instances exceed $change_limit"
}

drt::check_drc -output_file $out_dir/eco_drc.rpt
set violations [router_violations $out_dir/eco_drc.rpt]
set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
puts "Router violations $violations, antenna violations $antennas"

# Write the views before extraction, which drops the router's patches
write_db $out_dir/10_finish.odb
write_def $out_dir/dmx_top.final.def
write_verilog -remove_cells $fill_cells $out_dir/dmx_top.final.v
set chains_after [trace_scan_chains]
write_chain_report $chains_after $out_dir/scan_chains.rpt

# Time the extracted layout at both corners and in both modes
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out_dir/dmx_top.final.spef
read_spef $out_dir/dmx_top.final.spef
set timing $out_dir/eco_timing.rpt
file delete $timing
puts "Extracted"
report_scene_slacks $timing
report_clocks $out_dir/eco_clock.rpt
check_eco_leaves $out_dir/eco_clock.rpt $max_fanout
set electrical [report_electrical $out_dir/eco_electrical.rpt]
tee -file $timing -append -quiet [list report_tns]
tee -file $timing -append -quiet [list report_checks -path_delay max -scenes func_slow -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
tee -file $timing -append -quiet [list report_checks -path_delay min -scenes func_fast -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3]
set eco_paths $out_dir/eco_paths.rpt
report_eco_paths $eco_paths

write_frozen_table $out_dir/frozen.toml $added $moved $removed
write_eco_report $report_file $base_count $change_limit $added $moved $removed $clock_joins $scan_joins \
  $chains_before $chains_after $violations $antennas $electrical $timing
puts [exec cat $report_file]
if {$violations || $antennas} {
  fatal "the ECO layout has $violations router and $antennas antenna violations"
}
set misses {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach type {max min} {
    if {[scene_slack $scene $type] < 0} {
      lappend misses "$scene $type"
    }
  }
}
if {[llength $misses]} {
  fatal "negative slack after the ECO: [join $misses {, }]"
}
if {$electrical} {
  fatal "the ECO layout has $electrical slew, load or fanout violations"
}

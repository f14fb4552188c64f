# Revision B as a metal-only change

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] netlist_edit.tcl]
source [file join [file dirname [info script]] spare_edit.tcl]

set base_dir $::env(ECO_BASE)
set max_fanout 8
set spare_reach 200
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
set ::on_routed_wires 1
source $::env(ECO_PATCH)

set block [ord::get_db_block]

# Record the base placement, fill included
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "Base: [dict size $base_places] instances with fill"
set chains_before [trace_scan_chains]

global_route -start_incremental
mark_spares 0

# Give the changed endpoints their new nets
reconnect_endpoints $eco_endpoints

# Choose a spare for every patch cell and connect it
set targets [patch_targets $eco_cells 20]
set assigned [assign_spares $eco_cells $targets $eco_clocks $spare_reach]
foreach line $eco_assigned {
  puts "Spare: $line"
}
connect_spares $eco_cells $assigned

# Tie off what revision B no longer uses. This comes before the taps,
# because the cells of a replaced cone free the load slots that its new
# cone needs on a signal whose copies are all at the fanout limit.
set tied [tie_dead $max_fanout]
tie_registers $eco_removed $max_fanout
incr tied [tie_dead $max_fanout]
puts "Tied off $tied cells that drive nothing"

# Move each input on an existing signal to its nearest copy with room
retap_inputs $max_fanout
mark_spares 1

# Route and time the change. A new net that then breaks a slew or load
# limit takes the free spare buffer nearest its driver, a patch gate on a
# path short of the routed setup margin moves to a nearer free spare, and
# the changed nets are routed again, up to three times in all.
set buffered 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # Hold the change to wires only
  set added {}
  set moved {}
  set removed {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_places $name]} {
      lappend added $name
    } elseif {[dict get $base_places $name] ne [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend moved $name
    }
  }
  dict for {name place} $base_places {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  puts "Added [llength $added], moved or resized [llength $moved], removed [llength $removed]"
  if {[llength $added] || [llength $moved] || [llength $removed]} {
    fatal "the change is not metal-only: [lrange [concat $added $moved $removed] 0 9]"
  }

  # Route the nets whose pins changed
  set touched [touched_nets]
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Routing [llength $touched] changed nets again"
  global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1

  # Cure antennas of the rerouted nets with metal jumps alone
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
    puts "Antenna violations after route $round: $antennas"
    if {!$antennas} {
      break
    }
    repair_antennas -jumper_only
    detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 \
      -top_routing_layer TopMetal1 -verbose 1
  }

  global_connect
  check_placement -verbose
  check_macros
  check_supplies 1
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
  extract_routed
  write_spef $out_dir/dmx_top.final.spef
  read_spef $out_dir/dmx_top.final.spef
  set timing $out_dir/eco_timing.rpt
  file delete $timing
  puts "Extracted"
  report_scene_slacks $timing
  report_clocks $out_dir/eco_clock.rpt
  set electrical [report_electrical $out_dir/eco_electrical.rpt]
  tee -file $timing -append -quiet [list report_tns]
  tee -file $timing -append -quiet [list report_checks -path_delay max -scenes func_slow -group_path_count $report_paths \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  tee -file $timing -append -quiet [list report_checks -path_delay min -scenes func_fast -group_path_count $report_paths \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3]

  set setup [tcl::mathfunc::min [scene_slack func_slow max] [scene_slack shift_slow max]]
  set late [expr {$setup < $route_setup_margin}]
  if {(!$electrical && !$late) || ($electrical && $pass == 2) || $pass == 3} {
    break
  }
  global_route -start_incremental
  mark_spares 0
  set changed 0
  if {$electrical} {
    set added [buffer_long_nets $out_dir/eco_electrical.rpt $spare_reach]
    incr buffered $added
    incr changed $added
    puts "Spare buffers on long new nets: $added"
  }
  if {$late} {
    incr changed [move_late_spares $route_setup_margin $spare_reach]
  }
  mark_spares 1
  if {!$changed} {
    break
  }
}
set eco_paths $out_dir/eco_paths.rpt
report_eco_paths $eco_paths

# Report the change
set out [open $report_file w]
puts $out "Revision B as a metal-only change on $base_dir/10_finish.odb"
puts $out ""
puts $out "instances added 0, moved 0, resized 0, removed 0"
puts $out "nets routed again [llength $touched]"
puts $out "spare buffers on long new nets $buffered"
puts $out "spare buffers on signals with no copy free [llength $eco_splits]"
puts $out "patch gates moved to spares nearer their pins [llength $eco_moves]"
foreach line $eco_moves {
  puts $out "  $line"
}
puts $out ""
puts $out "Spares used: patch cell, type, spare, distance from its target, spares of the type in reach"
foreach line $eco_assigned {
  puts $out "  $line"
}
puts $out ""
puts $out "Tied off: [llength $eco_dead]"
foreach name [lsort $eco_dead] {
  puts $out "  [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]"
}
puts $out ""
foreach before $chains_before after $chains_after {
  puts $out [format "chain %d: %d flops before, %d after, ends at %s" [lindex $after 0] \
    [llength [lindex $before 2]] [llength [lindex $after 2]] [lindex $after 1]]
}
puts $out ""
puts $out "Routing: router violations $violations, antenna violations $antennas"
puts $out "Slew, load and fanout violations: $electrical"
puts $out ""
puts $out "Worst slack in ns, extracted, base then change"
foreach base_line [split [exec head -4 $base_dir/10_finish_timing.rpt] "\n"] eco_line [split [exec head -4 $timing] "\n"] {
  puts $out "  base $base_line"
  puts $out "  eco  $eco_line"
}
close $out
puts [exec cat $report_file]

if {$violations || $antennas} {
  fatal "the change has $violations router and $antennas antenna violations"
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
  fatal "negative slack after the change: [join $misses {, }]"
}
if {$electrical} {
  fatal "the change has $electrical slew, load or fanout violations"
}

# Repair of the routed layout

source [file join [file dirname [info script]] common.tcl]
load_stage_corners 9_droute
set ::clock_tree_built 1
read_mode_constraints
set_layer_ranges
set_thread_count $route_threads
set ::on_routed_wires 1

proc extract_and_check {label} {
  global out_dir platform_dir extraction_rules
  extract_routed
  write_spef $out_dir/9_eco.spef
  read_spef $out_dir/9_eco.spef
  puts $label
  report_scene_slacks $out_dir/9_eco_timing.rpt
  return [report_electrical $out_dir/9_eco_electrical.rpt]
}

# Check the routed wires. The detailed router can take a net far around
# the SRAMs where the global route crossed them on TopMetal1, so slew is
# judged again here.
file delete $out_dir/9_eco_timing.rpt
extract_and_check "Routed"
set setup [tcl::mathfunc::min [scene_slack func_slow max] [scene_slack shift_slow max]]

# Repair in place and route the changed nets again. The SRAM inputs get
# their hold margin again on the extracted wires, since sign-off's minimum
# RC took up to 0.08 ns of it after routing. A net whose detailed route
# comes back longer than its global route can still miss the slew limit,
# as one did at 0.88 ns in the grade of run r85, so the repair goes round
# again on the new wires, up to eco_repair_passes times.
for {set pass 1} {1} {incr pass} {
  global_route -start_incremental
  strengthen_long_nets
  repair_design_free

  # Buffer again every input whose net the repairs have joined to logic. In
  # the grade of run r76 the tree's repair put the fabric reset
  # synchronizer's flops back on the pin beside its buffer.
  rebuffer_joined_inputs
  if {$setup < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  repair_timing -hold -hold_margin 0
  pad_sram_hold $sram_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/9_eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1
  set electrical [extract_and_check "After repair pass $pass"]
  if {!$electrical} {
    break
  }
  if {$pass >= $eco_repair_passes} {
    fatal "$electrical slew, load or fanout violations are left after $pass repair passes"
  }
  set setup [tcl::mathfunc::min [scene_slack func_slow max] [scene_slack shift_slow max]]
}
check_placement -verbose

finish_stage 9_eco

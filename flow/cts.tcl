# Clock trees and timing repair

source [file join [file dirname [info script]] common.tcl]
load_stage_corners 6_dplace
read_mode_constraints
set_layer_ranges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $out_dir/7_cts_timing.rpt
file delete $report

# Free the spare flops while the port buffers and the trees take their
# clock pins, because a don't-touch flop stops the tree builder
set spare_flops [spare_flops]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# Put a buffer at every port
estimate_parasitics -placement
buffer_all_ports

# Put a diode beside every SRAM input that logic drives, and beside every
# gate that an SRAM output drives. The SRAM views state their own antenna
# figures, but these nets run along the SRAM edge, so they are guarded
# before routing rather than mended after it.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set below [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
    set outside_y [expr {$below ? [$box yMin] - $halo : [$box yMax] + $halo}]
    if {[$iterm isInputSignal]} {
      set driver [driver_cell $net]
      if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        add_diode $net $x $outside_y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found load_x load_y
          add_diode $net $load_x $load_y
        }
      }
    }
  }
}
puts "Diodes beside SRAM pins: $diodes"
detailed_placement

# Build both trees
estimate_parasitics -placement
build_clock_trees
report_cts
if {$sram_clock_levels_up > 0} {
  hang_srams_up_the_tree $sram_clock_levels_up
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Time against the tree: port budgets now follow the mean clock arrival
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
puts "After the tree"
report_scene_slacks $report

# Repair setup at the slow corner and hold at both, in both modes
repair_timing -setup -setup_margin $setup_margin
repair_design_free

# Downsize cells whose paths keep setup slack beyond the margin, for power
if {$power_recovery_percent > 0} {
  repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
  repair_design_free
}
repair_timing -hold -hold_margin $hold_margin
pad_sram_hold $sram_hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies 1

estimate_parasitics -placement
puts "After repair"
report_scene_slacks $report
report_clocks $out_dir/7_cts_clock.rpt
report_electrical $out_dir/7_cts_electrical.rpt
tee -file $report -append -quiet [list report_design_area]
tee -file $report -append -quiet [list report_checks -path_delay max -scenes func_slow -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
tee -file $report -append -quiet [list report_checks -path_delay min -scenes func_fast -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3]

finish_stage 7_cts

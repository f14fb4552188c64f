# Detailed placement and placed timing

source [file join [file dirname [info script]] common.tcl]
load_stage 5_stitch
read_constraints
set_layer_ranges

# Repair slew, load and fanout, then legalize. The functional case
# analysis holds scan_en constant, and the repair builds no tree on a
# constant net, so the case is lifted while the design is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies 1
check_endpoints

# Report timing at the slow corner on placement estimates
estimate_parasitics -placement
set report $out_dir/6_dplace_timing.rpt
tee -file $report -quiet [list report_worst_slack -max]
tee -file $report -append -quiet [list report_tns]
tee -file $report -append -quiet [list report_worst_slack -min]
tee -file $report -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append -quiet [list report_design_area]
tee -file $report -append -quiet [list report_checks -path_delay max -group_path_count $report_paths \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
puts [exec head -20 $report]

finish_stage 6_dplace

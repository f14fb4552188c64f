# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
read_constraints
set_layer_ranges

global_placement -timing_driven -density $place_density

# Check macros and supplies, joining any cell that placement added
check_macros
check_supplies 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

finish_stage 4_gplace

# Section loop and first-stage slack of a placed stage

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(PNR_STAGE)] ? $::env(PNR_STAGE) : "6_dplace"}]
load_stage $stage

# Time the tree from the clock tree stage on, and the extracted wires
# of the finished layout
if {$stage ni {4_gplace 5_stitch 6_dplace}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage eq "10_finish"} {
  read_spef $out_dir/dmx_top.final.spef
} else {
  estimate_parasitics -placement
}

# Report the recursion: the loop copy of y back into y and itself
set loop_from [get_pins -hierarchical *u_section.y_feedback*/CLK]
set loop_to [concat [get_pins -hierarchical *u_section.y\[*/D] [get_pins -hierarchical *u_section.y_feedback*/D]]
set report $out_dir/${stage}_loop.rpt
tee -file $report -quiet [list report_checks -path_delay max -from $loop_from -to $loop_to -format end -group_path_count 5]
tee -file $report -append -quiet [list report_checks -path_delay max -from $loop_from -to $loop_to -digits 3]

# Report the first stage: anything into the stored sum
set stage1_to [get_pins -hierarchical *u_section.first_stored*/D]
tee -file $report -append -quiet [list report_checks -path_delay max -to $stage1_to -format end -group_path_count 5]


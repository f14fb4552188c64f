# Synthesis of dmx_top

set top dmx_top
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Read the slow corner, standard cells first since they set the units
puts "synth: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology LEF, so wires are estimated from the metal stack and not from a wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that only later steps may place
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_dfrbp_2
}

set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL, with its name and polarity
set_reset_inputs {rst_n fab_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# Keep the instantiated clock gates, including any that is always enabled
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Read the functional constraints
puts "synth: reading $::env(SYNTH_SDC)"
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Raise the late derate by 5% over the constraints', so that the netlist leaves room for what layout loses
set_timing_derate -late 1.10 -cell_delay

# Build the netlist, with the stages that guide the equivalence check
puts "synth: synthesizing"
synthesize -stages $out/stages

# Report against the derate of the constraints
set_timing_derate -late 1.05 -cell_delay

# Write the netlist and the reports
puts "synth: writing $out/$top.synth.v"
write_netlist $out/$top.synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_checks -path_count 200 -format end > $out/endpoints.rpt
report_check_types -violators > $out/design_rules.rpt

# Count cells as sign-off does: macros aside, then also buffers and ties aside
set counts [dict create cells 0 logic_cells 0 registers 0 clock_gates 0 macros 0 cell_area 0.0 macro_area 0.0]
set report [open $out/cells.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+((sg13g2_|RM_)\S+)\s*$} $line -> count area cell]} continue
    if {$cell in $macros} {
        dict incr counts macros $count
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells $count
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {![regexp {^sg13g2_(buf|dlygate4sd\d|tiehi|tielo)(_|$)} $cell]} {
        dict incr counts logic_cells $count
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
        dict incr counts registers $count
    }
    if {$cell eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates $count
    }
}
close $report

# Write the counts
set summary [open $out/counts.txt w]
dict for {name value} $counts {
    if {[string match *area $name]} { set value [format %.1f $value] }
    puts $summary [format "%-12s %s" $name $value]
    puts [format "synth: %-12s %s" $name $value]
}
close $summary

# Check that no clock gate was lost
if {[dict get $counts clock_gates] != [llength $gates]} {
    error "synth: the RTL has [llength $gates] clock gates, the netlist [dict get $counts clock_gates]"
}
puts "synth: worst setup slack [format %.3f [worst_slack -max]] ns at the slow corner, with ideal clocks and fan-out wires"
puts "synth: done"

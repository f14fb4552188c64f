# Clock insertion and skew per clock

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_REPORT CLOCK_SDC PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock report: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
# The SRAM views name their fast corner at -55 C, the cells theirs at -40 C
set sram_corner [expr {[info exists ::env(CLOCK_SRAM_CORNER)] ? $::env(CLOCK_SRAM_CORNER) : $corner}]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Read the views of the corner
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_def $::env(CLOCK_DEF)

# Read the functional constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Take the router's parasitics, extract them here, or go without on a placed design
set spef_name [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef_name eq "none"} {
  set parasitics none
} elseif {$spef_name ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef $::env(CLOCK_SPEF)"
} else {
  set rules $platform_dir/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $rules]"
}

# Write the rising arrival at every register clock pin
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner"
puts $report "parasitics $parasitics"
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $report "pin $name [get_full_name $pin] $early $arrival"
    incr count
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $masters ? "srams" : "flops"}]
    foreach group [list all $kind] {
      dict lappend summary "$name $group" [list $early $arrival]
    }
  }
  puts $report "clock $name [get_property $clock period] $count"
}

# Sum up each clock over all its pins, then over flops and SRAMs apart.
# The insertion is the late arrival, and the skew the spread of late arrivals.
dict for {key arrivals} $summary {
  set late [lsort -real [lmap pair $arrivals { lindex $pair 1 }]]
  set early [lsort -real [lmap pair $arrivals { lindex $pair 0 }]]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set line [format "%s %d %.3f %.3f %.3f %.3f %.3f" $key [llength $late] [lindex $late 0] [lindex $late end] \
    $mean [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
  puts $report "insertion $line"
  puts "clock report: insertion $line"
}
puts $report "end"
close $report
puts "clock report: [file tail $::env(CLOCK_REPORT)] written"

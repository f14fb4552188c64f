# Worst paths by class

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_CHECKS PATHS_OUT PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($name)]} {
    puts "paths: $name is not set"
    exit 1
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set checks $::env(PATHS_CHECKS)
set out_dir $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3}]
# The SRAM views name their fast corner at -55 C, the cells theirs at -40 C
set sram_corner [expr {[info exists ::env(PATHS_SRAM_CORNER)] ? $::env(PATHS_SRAM_CORNER) : $corner}]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
file mkdir $out_dir

# Classes: name, title, modes with the checks that must find paths, and one or more path selections.
# A selection is a script that returns find_timing_paths arguments, and its queries go through matched.
set classes {
  loop "section loop" {func {max min} shift {max min}} {
    {list -from [matched "loop state clock pins" [get_pins -hierarchical *u_section.y_feedback*/CLK]] \
       -to [matched "loop state inputs" [concat [get_pins -hierarchical {*u_section.y[*/D}] [get_pins -hierarchical *u_section.y_feedback*/D]]]}
  }
  first_stage "section first stage" {func {max min} shift {max min}} {
    {list -to [matched "first-stage sum inputs" [get_pins -hierarchical *u_section.first_stored*/D]]}
  }
  transform "transform" {func {max min} shift {max min}} {
    {list -to [matched "transform first-stage inputs" [get_pins -hierarchical u_dft8.*/D -filter "full_name !~ u_dft8.bin_*"]]}
    {list -to [matched "transform bin inputs" [get_pins -hierarchical u_dft8.bin_*/D]]}
  }
  sram_read "SRAM read" {func {max min} shift {max min}} {
    {list -through [matched "frame buffer SRAM outputs" [macro_pins g_subband* A_DOUT*]]}
    {list -through [matched "snapshot SRAM outputs" [macro_pins u_snapshot* A_DOUT*]]}
  }
  # The wrappers hold every SRAM disabled while scan_en is high, which turns
  # off the macros' input checks in shift mode, so those classes are func only
  sram_address "SRAM address and control" {func {max min}} {
    {list -to [matched "SRAM address and enables" [macro_pins * A_ADDR* A_MEN A_WEN A_REN]]}
  }
  sram_data "SRAM write data" {func {max min}} {
    {list -to [matched "SRAM data and bit masks" [macro_pins * A_DIN* A_BM*]]}
  }
  bist_stage "self-test operation to the groups" {func {max min} shift {max min}} {
    {list -to [matched "self-test stage inputs" [get_pins -hierarchical {*u_frame_buffer.stage_*/D *u_frame_buffer.hold*/D u_snapshot.stage_*/D u_snapshot.hold*/D}]]}
  }
  bist_sram "self-test stage to the SRAMs" {func {max min}} {
    {list -from [matched "self-test stage clock pins" [get_pins -hierarchical {*u_frame_buffer.stage_*/CLK *u_frame_buffer.hold*/CLK u_snapshot.stage_*/CLK u_snapshot.hold*/CLK}]] \
       -to [matched "SRAM inputs" [macro_pins * A_ADDR* A_MEN A_WEN A_REN A_DIN*]]}
  }
  bist_compare "self-test compare and results" {func {max min} shift {max min}} {
    {list -to [matched "compare registers" [get_pins -hierarchical {*u_frame_buffer.test_fail*/D *u_frame_buffer.check_*/D u_snapshot.test_fail*/D u_snapshot.check_*/D}]]}
    {list -to [matched "controller registers" [get_pins -hierarchical u_mbist.*/D]]}
  }
  adc "ADC inputs" {func {max min} shift max} {
    {list -from [matched "ADC ports" [get_ports {adc_data[*] adc_valid}]]}
  }
  frame_sync "frame sync input" {func {max min} shift max} {
    {list -from [matched "frame sync port" [get_ports frame_sync]]}
  }
  subband "sub-band outputs" {func {max min} shift max} {
    {list -to [matched "sub-band ports" [get_ports sb?_*]]}
  }
  ahb_inputs "AHB inputs" {func {max min} shift max} {
    {list -from [matched "AHB input ports" [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]]}
  }
  ahb_outputs "AHB outputs" {func {max min} shift max} {
    {list -to [matched "AHB output ports" [get_ports {hreadyout hresp hrdata[*]}]]}
  }
  crossing "clock crossings" {func max shift max} {
    {list -from [matched "main clock" [get_clocks clk]] -to [matched "fabric clock" [get_clocks fab_clk]]}
    {list -from [matched "fabric clock" [get_clocks fab_clk]] -to [matched "main clock" [get_clocks clk]]}
  }
  reset_ports "reset inputs" {func max shift max} {
    {list -from [matched "reset ports" [get_ports {rst_n fab_rst_n}]]}
  }
  reset "reset recovery and removal" {func {max min}} {
    {list -from [all_clocks] -to [matched "register resets" [get_pins -hierarchical */RESET_B]]}
  }
  clock_gate "clock gate enables" {func {max min} shift {max min}} {
    {list -to [matched "clock gate enables" [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1"] -filter "lib_pin_name == GATE"]]}
  }
  main_clock "every path of the main clock" {func {max min} shift {max min}} {
    {list -from [matched "main clock" [get_clocks clk]] -to [matched "main clock" [get_clocks clk]]}
  }
  scan_shift "scan shift" {shift {max min}} {
    {list -from [all_registers -clock_pins] -to [matched "scan data inputs" [get_pins -hierarchical */SCD]]}
  }
  scan_ports "scan ports" {func max shift {max min}} {
    {list -from [matched "scan inputs" [get_ports {scan_in[*]}]]}
    {list -to [matched "scan outputs" [get_ports {scan_out[*]}]]}
  }
}

# Stop on a query that finds nothing, so that a class never passes empty
proc matched {what objects} {
  if {![llength $objects]} {
    error "$what match nothing"
  }
  return $objects
}

# Find the named pins of the block instances in the layout whose names match
proc macro_pins {instances args} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {![string match $instances [get_full_name $cell]]} {
      continue
    }
    foreach pattern $args {
      lappend found {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ $pattern"]
    }
  }
  return $found
}

# Convert the timer's seconds
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Give the die edge that a port's pin sits on
proc port_edge {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    return none
  }
  set box [$term getBBox]
  set die [$block getDieArea]
  set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

# Give the rising clock arrival at the register that owns a pin
proc clock_arrival {pin check} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return [get_property $other [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
  }
  return ""
}

# Name a path's clock, or none for a port without one
proc clock_name {clock} {
  expr {$clock in {{} NULL} ? "none" : [get_name $clock]}
}

# Copy what a path end holds into plain data.
# A later pin query can free the timer's path objects, so nothing else may run in between.
proc path_record {path_end} {
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  dict create slack [get_property $path_end slack] role [$path_end check_role] \
    start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]] \
    clocks "[clock_name $launch_clock] to [clock_name $capture_clock]" \
    bound [$path_end is_path_delay] capture [ns [$path_end target_clk_delay]] limit [ns [$path_end margin]] \
    required [ns [$path_end data_required_time]] points $points
}

# Describe one path: clocks, start delay, the split of cell and wire delay, and the largest stages
proc describe {record check} {
  set points [dict get $record points]
  lassign [lindex $points 0] start_pin start_arrival

  # A bound set with -ignore_clock_latency leaves the launch clock out of the arrival
  set launch ""
  if {![get_property $start_pin is_port] && ![dict get $record bound]} {
    set launch [clock_arrival $start_pin $check]
  }

  # Split the data path into cell arcs and wires
  set cells 0.0
  set wires 0.0
  set stages {}
  set previous_pin $start_pin
  set previous_arrival $start_arrival
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    set delay [expr {$arrival - $previous_arrival}]
    if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
        && [get_cells -of_objects $pin] eq [get_cells -of_objects $previous_pin]} {
      set cells [expr {$cells + $delay}]
      set cell [get_cells -of_objects $pin]
      lappend stages [list $delay "[get_full_name $cell] ([get_property $cell ref_name])"]
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }

  set lines {}
  if {$launch ne ""} {
    lappend lines [format "launch clock %.3f, clock to output %.3f" $launch [expr {$start_arrival - $launch}]]
  } elseif {[dict get $record bound]} {
    lappend lines [format "start arrival %.3f, bounded without clock latency" $start_arrival]
  } else {
    lappend lines [format "start arrival %.3f" $start_arrival]
  }
  lappend lines [format "data %.3f in %d cells (cells %.3f, wires %.3f), capture clock %s, check %s, required %s" \
    [expr {$previous_arrival - $start_arrival}] [llength $stages] $cells $wires \
    [dict get $record capture] [dict get $record limit] [dict get $record required]]
  set largest {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lappend largest [format "%s %.3f" [lindex $stage 1] [lindex $stage 0]]
  }
  if {[llength $largest]} {
    lappend lines "largest: [join $largest {, }]"
  }
  return $lines
}

# Read the views of the corner
puts "paths: $mode at $corner, checks $checks"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_def $::env(PATHS_DEF)

# Read the parasitics before the constraints, because the port budgets ask for the mean clock arrival
set spef $::env(PATHS_SPEF)
if {![file readable $spef]} {
  puts "paths: cannot read the parasitics $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, so that no net keeps a reduced model from before the constraints set the port loads
read_spef $spef

# Accept missing parasitics only on ports and cell outputs that drive
# nothing, such as the outputs of unused spare cells
proc drives_nothing {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    return [expr {[$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]]}]
  }
  set cut [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
  if {$cut < 0 || $inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {![drives_nothing $name]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || ![regexp {unannotated drivers} $text]} {
  puts "paths: parasitics missing on loaded drivers: [lrange $loaded 0 9]"
  exit 1
}
puts "paths: parasitics from [file tail $spef], $unannotated unannotated drivers, none of them loaded"

# Report each class
set summary [open $out_dir/classes.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics $spef"
puts $summary "layout $::env(PATHS_DEF)"
set failed {}
foreach {name title modes selections} $classes {
  if {![dict exists $modes $mode]} {
    puts $summary "\nclass $name: $title, not timed in $mode"
    continue
  }
  set wanted [dict get $modes $mode]
  foreach check $checks {
    if {$check ni $wanted} {
      puts $summary "\nclass $name $check: $title, not constrained in $mode"
      continue
    }
    # Collect the worst paths of every selection, each of which must find one
    if {[catch {
      set records {}
      set arguments {}
      set parts {}
      set total 0
      foreach selection $selections {
        lappend arguments [eval $selection]
        set paths [find_timing_paths -path_delay $check {*}[lindex $arguments end] \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          error "no path matches selection [llength $arguments] of [llength $selections]"
        }
        lappend parts [format "selection %d: %d endpoints, worst slack %.3f" [llength $arguments] [llength $paths] \
          [get_property [lindex $paths 0] slack]]
        incr total [llength $paths]
        foreach path_end [lrange $paths 0 [expr {$count - 1}]] {
          lappend records [path_record $path_end]
        }
      }
    } message]} {
      puts $summary "\nclass $name $check: $title, FAILED: $message"
      puts "paths: class $name $check FAILED: $message"
      lappend failed "$name $check"
      continue
    }
    # Keep the worst over all selections; a record lists its slack first
    set records [lrange [lsort -real -index 1 $records] 0 [expr {$count - 1}]]

    # Name the edges of port classes
    set edges {}
    foreach argument $arguments {
      foreach {option objects} $argument {
        foreach object $objects {
          if {[sta::object_type $object] eq "Port"} {
            dict incr edges [port_edge [get_full_name $object]]
          }
        }
      }
    }
    set worst [dict get [lindex $records 0] slack]
    puts $summary "\nclass $name $check: $title, $total endpoints, worst slack [format %.3f $worst]"
    if {[dict size $edges]} {
      puts $summary "ports by edge: $edges"
    }
    if {[llength $parts] > 1} {
      puts $summary [join $parts \n]
    }
    set rank 0
    foreach record $records {
      incr rank
      puts $summary [format "path %d slack %.3f %s (%s): %s -> %s" $rank [dict get $record slack] \
        [dict get $record role] [dict get $record clocks] [dict get $record start] [dict get $record end]]
      foreach line [describe $record $check] {
        puts $summary "  $line"
      }
    }
    puts "paths: class $name $check: $total endpoints, worst slack [format %.3f $worst]"

    # Write the worst paths in full
    set report $out_dir/${name}_$check.rpt
    file delete $report
    foreach argument $arguments {
      report_checks -path_delay $check {*}$argument -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
  }
}
close $summary

if {[llength $failed]} {
  puts "paths: FAIL in $mode at $corner: [join $failed {, }]"
  exit 1
}
puts "paths: PASS in $mode at $corner, classes in [file join $out_dir classes.txt]"

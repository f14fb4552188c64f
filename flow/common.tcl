# Common layout steps

source [file join [file dirname [info script]] settings.tcl]

# Read a speed grade's own settings last, so that they replace these
if {[info exists ::env(PNR_GRADE_SETTINGS)] && $::env(PNR_GRADE_SETTINGS) ne ""} {
  source $::env(PNR_GRADE_SETTINGS)
}
set_thread_count $threads

set out_dir $::env(PNR_OUT)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

proc fatal {message} {
  utl::error FLW 1 $message
}

proc read_libraries {} {
  global platform_dir sram_dir fb_master snapshot_master
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master [list $fb_master $snapshot_master] {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc read_physical_views {} {
  global platform_dir sram_dir fb_master snapshot_master
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master [list $fb_master $snapshot_master] {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc load_stage {name} {
  global out_dir
  read_libraries
  read_db $out_dir/$name.odb
}

# Every warning while the constraints are read is fatal, because a
# constraint that matches nothing is reported only as a warning.
proc read_constraints {} {
  global platform_dir
  set sdc $::env(PNR_SDC)
  puts "Reading constraints $sdc"
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {WARNING|ERROR} $messages]} {
    fatal "constraints $sdc hold statements that match nothing or do nothing"
  }
  check_endpoints

  # Use the platform's correlated layer values for wire estimates
  source $platform_dir/setRC.tcl
}

# Stop on an endpoint that no constraint times. The functional
# constraints bound scan_in with set_max_delay alone, and with no input
# delay the timer starts no path at a port, so the scan input of the
# first flop of each chain is the one pin allowed to stay untimed.
proc check_endpoints {} {
  tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints]
  set pins {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  set heads [chain_heads]
  set others {}
  set allowed 0
  set unread 0
  foreach pin $pins {
    if {$pin in $heads} {
      incr allowed
    } elseif {[unread_port $pin]} {
      incr unread
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    puts "Unconstrained: [lrange $others 0 9]"
    fatal "[llength $others] unconstrained endpoints"
  }
  if {[llength $pins]} {
    puts "Endpoints: all constrained but the scan inputs of $allowed chain heads and $unread unread inputs"
  } else {
    puts "Endpoints: all constrained"
  }
}

# Once the tree is built, the timer lists the inputs that drive nothing
# (the unread AHB bits) as unconstrained endpoints
proc unread_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
    && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)}]
}

proc chain_heads {} {
  set heads {}
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend heads "[string map {\\ {}} [$inst getName]]/SCD"
        continue
      }
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs [$other getNet]
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [lindex $outputs 0] ne "NULL"} {
        lappend pending [lindex $outputs 0]
      }
    }
  }
  return $heads
}

proc set_layer_ranges {} {
  global signal_layers
  set_routing_layers -signal [join $signal_layers -]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Spare cells are named spare_<cluster>_<type>_<number>
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc keepout_box {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  if {[llength $boxes] != 1} {
    fatal "expected one hard placement blockage (the keep-out), found [llength $boxes]"
  }
  set box [lindex $boxes 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Stop on a macro that is unplaced, off the grid, outside the core, in
# the keep-out, over another macro or turned other than R0 or MX.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set keepout [keepout_box]
  set placed {}
  set faults 0
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $bounds x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "Macro $name is turned [$inst getOrient]"
      incr faults
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      puts "Macro $name leaves the core"
      incr faults
    }
    if {[boxes_overlap $bounds $keepout]} {
      puts "Macro $name lies in the keep-out"
      incr faults
    }
    foreach {other other_bounds} $placed {
      if {[boxes_overlap $bounds $other_bounds]} {
        puts "Macro $name overlaps $other"
        incr faults
      }
    }
    lappend placed $name $bounds
  }
  if {$faults} {
    fatal "$faults illegal macro placements"
  }
  puts "Macros: [expr {[llength $placed] / 2}] placed legally"
}

# Stop on any supply pin off its net and on any break in the grid.
# Cells touch the rails only once they are legalized, so until then the
# grid is checked as at the floorplan.
proc check_supplies {legal} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open} {
    fatal "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

proc finish_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  write_verilog $out_dir/$name.v
  puts "Wrote $out_dir/$name.odb, $out_dir/$name.def and $out_dir/$name.v"
}

# Read the cell and SRAM views of every corner. The first read gives
# pins and functions, and each scene picks its own corner's delays.
proc read_corner_libraries {} {
  global platform_dir sram_dir fb_master snapshot_master corner_views
  dict for {corner views} $corner_views {
    lassign $views cell_view sram_view
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach master [list $fb_master $snapshot_master] {
      read_liberty $sram_dir/lib/${master}_$sram_view.lib
    }
  }
}

proc load_stage_corners {name} {
  global out_dir
  read_corner_libraries
  read_db $out_dir/$name.odb
}

# Read the functional and shift constraints as two modes and time each
# at both corners. Warnings are fatal here too.
proc read_mode_constraints {} {
  global platform_dir fb_master snapshot_master corner_views timing_modes
  if {![info exists ::scenes_defined]} {
    foreach mode $timing_modes {
      set_mode $mode
      dict for {corner views} $corner_views {
        lassign $views cell_view sram_view
        define_scene ${mode}_$corner -mode $mode -liberty [list sg13g2_stdcell_$cell_view \
          ${fb_master}_$sram_view ${snapshot_master}_$sram_view]
      }
    }
    set ::scenes_defined 1
  }
  foreach mode $timing_modes {
    set sdc [expr {$mode eq "func" ? $::env(PNR_SDC) : $::env(PNR_SHIFT_SDC)}]
    puts "Reading $mode constraints $sdc"
    tee -variable messages [list read_sdc -mode $mode $sdc]

    # Ignore STA-1556: with four scenes the mean-arrival procedure names none
    regsub -all -line {^\[WARNING STA-1556\].*$} $messages {} messages
    if {[regexp {WARNING|ERROR} $messages]} {
      fatal "constraints $sdc hold statements that match nothing or do nothing"
    }
  }
  set_mode func
  source $platform_dir/setRC.tcl
  check_endpoints
}

# Worst slack of one scene and check type, in ns
proc scene_slack {scene type} {
  tee -quiet -variable text [list report_checks -path_delay $type -scenes $scene -format slack_only]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^.*\S\s+(-?[0-9.]+)$} [string trim $line] -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fatal "no $type slack in scene $scene"
  }
  return $worst
}

# Print and append the worst slack of every scene to a report
proc report_scene_slacks {report} {
  set out [open $report a]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set line [format "%-11s setup %7.3f  hold %7.3f" $scene [scene_slack $scene max] [scene_slack $scene min]]
    puts $line
    puts $out $line
  }
  close $out
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Add delay cells ahead of SRAM inputs whose hold slack is under the
# margin, one at a time, while the setup slack of the pin allows it.
proc pad_sram_hold {margin} {
  global hold_delay_cell
  set padded 0
  set short 0
  set checked 0
  set worst ""
  foreach cell [get_cells *] {
    if {![get_property $cell is_memory]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_nets -quiet -of_objects $pin] eq "" || [sta::is_clock $pin]} {
        continue
      }
      incr checked
      for {set step 0} {$step < 4} {incr step} {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $margin} {
          break
        }
        if {[get_property $pin slack_max] < 1.0} {
          incr short
          break
        }
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
          -buffer_name sram_hold -net_name sram_hold
        incr padded
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && ($worst eq "" || $hold < $worst)} {
        set worst $hold
      }
    }
  }
  if {!$checked} {
    fatal "no SRAM input found for the hold margin"
  }
  puts "SRAM hold: $checked inputs, $padded delay cells added, $short left short of setup room, worst hold slack $worst ns"
}

# Latency of each register clock pin of a clock at one scene, midway
# between early and late, with macros kept apart
proc clock_latencies {clock scene} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      dict set macros [get_full_name $pin] $latency
    } else {
      dict set registers [get_full_name $pin] $latency
    }
  }
  return [list $registers $macros]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report latency and spread of each clock, each SRAM clock pin against the
# registers of its channel, and the registers on port paths
proc report_clocks {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers {}
  global budget_inputs budget_outputs
  foreach pin [get_fanout -from [get_ports $budget_inputs] -endpoints_only] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin [get_fanin -to [get_ports $budget_outputs] -startpoints_only] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_registers [lsort -unique $port_registers]
  set out [open $file w]
  foreach scene {func_slow func_fast} {
    foreach clock {clk fab_clk} {
      lassign [clock_latencies $clock $scene] registers macros
      if {![dict size $registers]} {
        close $out
        fatal "no clock arrival found for $clock in $scene"
      }
      set values [dict values $registers]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set average [mean $values]
      puts $out [format "%-9s %-7s registers %5d  latency %.3f to %.3f ns  mean %.3f  spread %.3f" \
        $scene $clock [llength $values] $least $most $average [expr {$most - $least}]]

      # Registers on port paths against the mean
      set port_offsets {}
      dict for {pin latency} $registers {
        if {[file dirname $pin] in $port_registers} {
          lappend port_offsets [expr {$latency - $average}]
        }
      }
      if {[llength $port_offsets]} {
        puts $out [format "%-9s %-7s port registers %4d  from mean %+.3f to %+.3f ns" $scene $clock \
          [llength $port_offsets] [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
      }

      # SRAM clock pins against the registers within 100 um of their pins
      dict for {pin latency} $macros {
        set sram [$block findInst [file dirname $pin]]
        set box [$sram getBBox]
        set pins_y [expr {[$sram getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set near {}
        dict for {register register_latency} $registers {
          set inst [$block findInst [file dirname $register]]
          lassign [$inst getLocation] x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && abs($y - $pins_y) < 100 * $dbu} {
            lappend near $register_latency
          }
        }
        if {[llength $near]} {
          puts $out [format "%-9s %-7s %-60s %.3f ns, %3d registers beside it %.3f ns" $scene $clock \
            $pin $latency [llength $near] [mean $near]]
        } else {
          puts $out [format "%-9s %-7s %-60s %.3f ns, no register beside it" $scene $clock $pin $latency]
        }
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# Count the markers in a router violation report. A missing report fails,
# because the router writes one even when it is empty.
proc router_violations {file} {
  if {![file exists $file]} {
    fatal "no router violation report $file"
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {![regexp {^\s*(srcs:|bbox =|$)} $line]} {
      close $in
      fatal "cannot read the line \"$line\" of $file"
    }
  }
  close $in
  return $count
}

# Build both clock trees. Leaves take up to the kit's fanout limit of 8
# sinks. The tool hooks may add a skew bound.
proc build_clock_trees {} {
  global cts_root_buffer cts_buffers cts_leaf_size cts_leaf_diameter
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_leaf_size -sink_clustering_max_diameter $cts_leaf_diameter
}

# Move each SRAM's clock pin from its own leaf buffer to the net that drives
# that buffer, so that the SRAM sees the clock one buffer earlier than the
# flops around it. Its read path gains what the buffer took, and its input
# paths have the setup slack to give. A leaf left without sinks goes.
# The SRAM's access time grows with its clock slew, so the buffer that
# takes an SRAM clock pin gets at least the size set for it
proc upsize_sram_clock_driver {net} {
  global cts_buffers sram_clock_driver
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set have [lsearch -exact $cts_buffers $master]
    set want [lsearch -exact $cts_buffers $sram_clock_driver]
    if {$have >= 0 && $have < $want} {
      $inst swapMaster [[ord::get_db] findMaster $sram_clock_driver]
      puts "SRAM clock: [$inst getName] from $master to $sram_clock_driver"
    }
  }
}

# The design repair meets an SRAM output's load limit with the smallest
# buffer, which then drives the long read net alone. The SRAM read is the
# worst setup class, so those buffers get the size set for them.
proc size_sram_output_buffers {} {
  global sram_output_buffer
  set master [[ord::get_db] findMaster $sram_output_buffer]
  set width [$master getWidth]
  set resized 0
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        set name [[$buffer getMaster] getName]
        if {[$load isInputSignal] && [string match sg13g2_buf_* $name]
            && [[$buffer getMaster] getWidth] < $width} {
          $buffer swapMaster $master
          incr resized
        }
      }
    }
  }
  puts "SRAM output buffers resized to $sram_output_buffer: $resized"
}

proc hang_srams_up_the_tree {levels} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  foreach inst [macro_instances] {
    set clock_pin [$inst findITerm A_CLK]
    for {set level 0} {$level < $levels} {incr level} {
      set leaf [$clock_pin getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      # Keep an SRAM below its own clock gate
      if {$driver ne "" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
        puts "SRAM clock: [$inst getName] stays on [$leaf getName], below its clock gate"
        break
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        fatal "the clock of [$inst getName] comes from no tree buffer"
      }
      set parent [[$driver findITerm A] getNet]
      set sinks 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      set parent_sinks 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          incr parent_sinks
        }
      }

      # Stop where the parent has no free slot under the fanout limit
      if {$parent_sinks + ($sinks > 1) > $clock_fanout_limit} {
        puts "SRAM clock: [$inst getName] stays on [$leaf getName], [$parent getName] is full"
        break
      }
      $clock_pin disconnect
      $clock_pin connect $parent
      puts "SRAM clock: [$inst getName] from [$leaf getName] to [$parent getName]"
      if {$sinks == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
    }
    upsize_sram_clock_driver [$clock_pin getNet]
  }
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Repair slew, load and fanout with the scan enable and test mode free.
# Both modes hold them constant, and the repair leaves constant nets
# alone, so the cases are lifted while the design is repaired and the
# constraints are then read again. The margins leave room for the
# detailed routes, which took one repaired net 8 % over its slew limit.
proc repair_design_free {} {
  global timing_modes slew_margin cap_margin
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  hold_routed_slew
  set_mode func
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_mode_constraints
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# which took a net at 0.99 ns on the flow's extraction to 1.07 ns in run
# r74. On routed wires the repairs and checks therefore hold slews to
# routed_slew_limit, until the constraints are read again.
proc hold_routed_slew {} {
  global timing_modes routed_slew_limit
  if {![info exists ::on_routed_wires]} {
    return
  }
  foreach mode $timing_modes {
    set_mode $mode
    set_max_transition $routed_slew_limit [current_design]
  }
}

# Give a stronger cell to each weak driver of a long routed net. On a 1.9 mm
# net round the snapshot column the router's timer gave the load a slew of
# 0.29 ns where OpenROAD's gave 0.99 ns and sign-off's 1.075 ns (run r75),
# so its repair never saw it.
proc strengthen_long_nets {} {
  global long_net_length long_net_drivers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $long_net_length * $dbu} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $long_net_drivers $master]} {
        set stronger [dict get $long_net_drivers $master]
        replace_cell [$inst getName] $stronger
        puts [format "Long net: %s, %.0f um, driver %s from %s to %s" [$net getName] \
          [expr {[$wire getLength] / double($dbu)}] [$inst getName] $master $stronger]
        incr count
      }
    }
  }
  puts "Long nets: $count weak drivers made stronger"
  return $count
}

# Put a port buffer on each input whose pin drives logic beside another
# cell, diodes aside
proc rebuffer_joined_inputs {} {
  global port_buffer diode_cell
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk fab_clk}} {
      continue
    }
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne $diode_cell} {
        lappend loads $iterm
        if {![string match sg13g2_buf_* $master]} {
          set logic 1
        }
      }
    }
    if {[llength $loads] < 2 || !$logic} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_again_$name -net_name port_again_$name
    puts "Buffered port [$bterm getName] again, [llength $loads] loads"
  }
}

# Extract the routed wires with the kit's cut resistances
proc extract_routed {} {
  global platform_dir extraction_rules cut_resistance
  set tech [ord::get_db_tech]
  dict for {name ohms} $cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fatal "no cut layer $name for its resistance"
    }
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
}

# Report slew, load and fanout violations with the same cases lifted and
# return their count
proc report_electrical {file} {
  global timing_modes
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  hold_routed_slew
  set_mode func
  tee -file $file -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  read_mode_constraints
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $in
  puts "Slew, load and fanout violations: $count"
  return $count
}

# Buffer every switching port. Clock ports get the tree's root buffer,
# and ports under case analysis, which buffer_ports leaves out, get one
# here unless a single buffer already takes them.
proc buffer_all_ports {} {
  global port_buffer
  buffer_ports -buffer_cell $port_buffer
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk fab_clk}} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_$name -net_name port_$name
    puts "Buffered port [$bterm getName]"
  }
}

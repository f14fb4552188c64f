# Common layout steps

source [file join [file dirname [info script]] settings.tcl]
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
  foreach pin $pins {
    if {$pin ni $heads} {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    puts "Unconstrained: [lrange $others 0 9]"
    fatal "[llength $others] unconstrained endpoints"
  }
  if {[llength $pins]} {
    puts "Endpoints: all constrained but the scan inputs of [llength $pins] chain heads"
  } else {
    puts "Endpoints: all constrained"
  }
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

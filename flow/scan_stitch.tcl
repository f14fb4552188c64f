# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 4_spares
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_map]

# Tell ports from cell pins by the type in the object handle
proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace a pin back through buffers and inverters, and through clock
# gates from GCLK to CLK, to the port or cell output that drives it.
proc trace_back {iterm} {
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return $driver
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set domains [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [trace_back [$inst findITerm CLK]]
  if {$root eq "" || ![is_port $root]} {
    fatal "cannot trace the clock of [$inst getName] to a port"
  }
  set domain [$root getName]
  if {![dict exists $scan_clock_chains $domain]} {
    fatal "[$inst getName] is clocked by $domain, which has no chain"
  }
  dict set domains [$inst getName] $domain
  lappend flops $inst
}

# Flag the first stage of each synchronizer by its register name in the
# synchronizer modules, and any flop whose data comes from a flop of the
# other clock or is constant, as in a reset synchronizer.
set first_stages [dict create]
set first_stage_name [format {(^|\.)%s($|[^A-Za-z0-9_])} $sync_first_stage_register]
foreach inst $flops {
  if {[regexp $first_stage_name [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
  set source [trace_back [$inst findITerm D]]
  if {$source eq "" || [is_port $source]} {
    continue
  }
  set source_inst [$source getInst]
  set source_name [$source_inst getName]
  if {[llength [signal_inputs $source_inst]] == 0} {
    dict set first_stages [$inst getName] 1
  } elseif {[dict exists $domains $source_name] && [dict get $domains $source_name] ne [dict get $domains [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Order each domain along a serpentine of horizontal bands, split it
# into chains of equal length and keep first stages off the chain ends
set chains {}
dict for {domain count} $scan_clock_chains {
  set order {}
  foreach inst $flops {
    if {[dict get $domains [$inst getName]] ne $domain} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set band [expr {int($y / $scan_band)}]
    lappend order [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $order]] {lindex $entry 2}]
  set total [llength $order]
  if {$total < $count} {
    fatal "$domain has $total flops for $count chains"
  }
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $chain $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      fatal "a chain of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $domain $chain]
  }
}

# Stitch scan_in[i] through chain i to scan_out[i]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fatal "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free the spare flops for their scan inputs
set spare_flops [spare_flops]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

set report [open $out_dir/scan_chains.rpt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Move scan_out[i] from its constant driver to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set driver [driver_of $old]
      if {$driver ne "" && ![is_port $driver] && [llength [signal_inputs [$driver getInst]]] <= 1} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $out_dir/scan_chains.rpt]

set stitched 0
foreach entry $chains {
  incr stitched [llength [lindex $entry 1]]
}
if {$stitched != [llength $flops]} {
  fatal "stitched $stitched of [llength $flops] scan flops"
}

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

check_endpoints
finish_stage 5_stitch

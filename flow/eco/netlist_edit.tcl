# Netlist edits for the layout change

set eco_new_insts {}
set eco_nets [dict create]
set eco_touched [dict create]
set eco_taps {}
set eco_swept {}
set eco_complements [dict create]
set eco_inverter sg13g2_inv_2

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fatal "instance $name is not in the database"
  }
  return $inst
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc mark_touched {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_touched $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_touched $net
  return $old
}

# Repeater kind of a master: buffer, delay cell, inverter or none
proc repeater_kind {master} {
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    return buffer
  } elseif {[string match sg13g2_dlygate* $name]} {
    return delay
  } elseif {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  return ""
}

proc is_diode {inst} {
  global diode_cell
  return [expr {[[$inst getMaster] getName] eq $diode_cell}]
}

proc sequential_master {master} {
  return [regexp {^sg13g2_(s?df|dll|dlh|s?lgcp)} [$master getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Loads of a net: input pins other than diodes, and output ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

proc object_xy {object} {
  if {[is_port $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net of an input port as the logic sees it, behind its port buffer
proc port_signal {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fatal "port $name is not in the database"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fatal "port $name has no net"
  }
  set loads [net_loads $net]
  if {[llength $loads] == 1 && ![is_port [lindex $loads 0]]} {
    set buffer [[lindex $loads 0] getInst]
    if {[repeater_kind [$buffer getMaster]] eq "buffer"} {
      return [[lindex [signal_iterms $buffer output] 0] getNet]
    }
  }
  return $net
}

proc resolve_ref {ref} {
  global eco_nets
  set block [ord::get_db_block]
  lassign $ref kind first second
  switch $kind {
    new {
      if {![dict exists $eco_nets $first]} {
        dict set eco_nets $first [odb::dbNet_create $block "eco_net_$first"]
      }
      return [dict get $eco_nets $first]
    }
    pin {
      set inst [find_instance $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fatal "$first/$second has no net"
      }
      return [$iterm getNet]
    }
    port {
      return [port_signal $first]
    }
  }
  fatal "cannot read the reference $ref"
}

# Create the copied gates and new registers. Registers take their scan
# twin at once and keep their names.
proc create_patch_cells {cells} {
  global scan_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach entry $cells {
    lassign $entry name master_name is_register connections
    if {$is_register} {
      if {![dict exists $scan_map $master_name]} {
        fatal "register $name is a $master_name, which has no scan twin"
      }
      set master_name [dict get $scan_map $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fatal "master $master_name is missing"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
      fatal "cannot create $name, the name is taken"
    }
    lappend ::eco_new_insts $inst
    foreach {pin ref} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fatal "$master_name has no pin $pin"
      }
      connect_pin $iterm [resolve_ref $ref]
      if {[lindex $ref 0] ne "new"} {
        lappend ::eco_taps $iterm
      }
    }
  }
}

# Parity at which a net leads only to endpoints of one set: 0 when it
# carries their signal, 1 when it carries its complement, and -1 when it
# also reaches other loads or both polarities
proc cover_parity {net endpoints} {
  set loads [net_loads $net]
  if {![llength $loads]} {
    return -1
  }
  set parity ""
  foreach load $loads {
    if {[dict exists $endpoints $load]} {
      set this 0
    } elseif {[is_port $load]} {
      return -1
    } else {
      set inst [$load getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {$kind eq ""} {
        return -1
      }
      set output [[lindex [signal_iterms $inst output] 0] getNet]
      if {$output eq "NULL"} {
        return -1
      }
      set this [cover_parity $output $endpoints]
      if {$this < 0} {
        return -1
      }
      if {$kind eq "inverter"} {
        set this [expr {!$this}]
      }
    }
    if {$parity ne "" && $this != $parity} {
      return -1
    }
    set parity $this
  }
  return $parity
}

proc move_loads {loads target} {
  foreach load $loads {
    if {[is_port $load]} {
      set old [$load getNet]
      mark_touched $old
      $load disconnect
      $load connect $target
      mark_touched $target
    } else {
      set old [connect_pin $load $target]
      if {![string match eco_* [$target getName]]} {
        lappend ::eco_taps $load
      }
    }
    set driver [net_driver $old]
    if {$driver ne "" && ![is_port $driver]} {
      lappend ::eco_swept [[$driver getInst] getName]
    }
  }
}

# Give every changed endpoint its new net. Where a repeater tree of the
# base leads only to endpoints of one new signal, the loads at the top of
# the tree move, so that the repaired tree stays. A tree whose top carries
# the complement gets one new inverter.
proc reconnect_endpoints {endpoints} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach entry $endpoints {
    lassign $entry kind name pin ref
    if {$kind eq "port"} {
      set object [$block findBTerm $name]
    } else {
      set object [[find_instance $name] findITerm $pin]
    }
    if {$object eq "NULL"} {
      fatal "endpoint $name $pin is not in the database"
    }
    dict lappend groups $ref $object
  }
  set moved 0
  dict for {ref objects} $groups {
    set target [resolve_ref $ref]
    set members [dict create]
    foreach object $objects {
      dict set members $object 1
    }
    set tops [dict create]
    foreach object $objects {
      set net [$object getNet]
      if {$net eq "NULL"} {
        fatal "endpoint [$object getName] has no net"
      }
      set parity [cover_parity $net $members]
      if {$parity < 0} {
        move_loads [list $object] $target
        incr moved
        continue
      }
      while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} {
          break
        }
        set inst [$driver getInst]
        if {[repeater_kind [$inst getMaster]] eq ""} {
          break
        }
        set input [[lindex [signal_iterms $inst input] 0] getNet]
        if {$input eq "NULL"} {
          break
        }
        set input_parity [cover_parity $input $members]
        if {$input_parity < 0} {
          break
        }
        set net $input
        set parity $input_parity
      }
      dict set tops $net $parity
    }
    dict for {net parity} $tops {
      if {$net eq $target} {
        continue
      }
      set destination $target
      if {$parity} {
        set destination [complement_net $target]
      }
      set loads [net_loads $net]
      move_loads $loads $destination
      incr moved [llength $loads]
    }
  }
  puts "Endpoints: [llength $endpoints] take a new driver, $moved loads moved"
}

proc complement_net {net} {
  global eco_complements eco_inverter
  if {[dict exists $eco_complements $net]} {
    return [dict get $eco_complements $net]
  }
  set block [ord::get_db_block]
  set number [dict size $eco_complements]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_inverter] "eco_inv_$number"]
  set output [odb::dbNet_create $block "eco_inv_net_$number"]
  connect_pin [$inst findITerm A] $net
  connect_pin [$inst findITerm Y] $output
  lappend ::eco_new_insts $inst
  dict set eco_complements $net $output
  return $output
}

# Remove registers that revision B drops, and close the scan chain over them
proc remove_registers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [find_instance $name]
    set scan_input [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      foreach load [net_loads $output] {
        if {![is_port $load] && [[$load getMTerm] getName] ne "SCD"
            && [repeater_kind [[$load getInst] getMaster]] eq ""} {
          fatal "register $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      move_loads [net_loads $output] $scan_input
    }
    foreach iterm [signal_iterms $inst input] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        mark_touched $net
        set driver [net_driver $net]
        if {$driver ne "" && ![is_port $driver]} {
          lappend ::eco_swept [[$driver getInst] getName]
        }
      }
    }
    remove_instance $inst
    puts "Removed register $name"
  }
}

proc remove_instance {inst} {
  set outputs {}
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  foreach iterm [signal_iterms $inst input] {
    mark_touched [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# Remove cells whose outputs drive nothing, back through their cones
proc sweep_dead {} {
  global fill_cells
  set block [ord::get_db_block]
  set count 0
  set work $::eco_swept
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential_master $master] || [is_diode $inst]
        || [$master getName] in $fill_cells} {
      continue
    }
    set alive 0
    foreach iterm [signal_iterms $inst output] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [net_loads $net]] || [$net getSigType] eq "CLOCK")} {
        set alive 1
      }
    }
    if {$alive} {
      continue
    }
    foreach iterm [signal_iterms $inst input] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne "" && ![is_port $driver]} {
          lappend work [[$driver getInst] getName]
        }
      }
    }
    lappend ::eco_sweep_names "$name [$master getName]"
    remove_instance $inst
    incr count
  }
  set ::eco_swept {}
  return $count
}

# Place each new cell at the mean of the centres of its data nets. Reset,
# scan and clock pins are left out, and so are nets of more than 16 pins,
# because they tell nothing about where a cell belongs.
proc estimate_locations {rounds} {
  set block [ord::get_db_block]
  set skipped {RESET_B SET_B SCE SCD}
  set new [dict create]
  foreach inst $::eco_new_insts {
    dict set new $inst 1
  }
  set places [dict create]
  set core [$block getCoreArea]
  set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $::eco_new_insts {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      dict set places $inst [inst_xy $inst]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::eco_new_insts {
      set xs {}
      set ys {}
      foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $skipped} {
          continue
        }
        set others [concat [$net getITerms] [$net getBTerms]]
        if {[llength $others] > 16} {
          continue
        }
        set net_xs {}
        set net_ys {}
        foreach other $others {
          if {$other eq $iterm} {
            continue
          }
          if {[is_port $other]} {
            set point [object_xy $other]
          } else {
            if {[[$other getMTerm] getName] in $skipped || [[$other getMTerm] getSigType] in {POWER GROUND}} {
              continue
            }
            set other_inst [$other getInst]
            if {[dict exists $new $other_inst]} {
              if {![dict exists $places $other_inst]} {
                continue
              }
              set point [dict get $places $other_inst]
            } else {
              set point [inst_xy $other_inst]
            }
          }
          lappend net_xs [lindex $point 0]
          lappend net_ys [lindex $point 1]
        }
        if {[llength $net_xs]} {
          lappend xs [mean $net_xs]
          lappend ys [mean $net_ys]
        }
      }
      if {[llength $xs]} {
        dict set places $inst [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
      } elseif {![dict exists $places $inst]} {
        dict set places $inst $center
      }
    }
  }
  foreach inst $::eco_new_insts {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Copies of a signal behind the base's buffers and inverter pairs. New
# cells are not followed, so that no new cell takes its own output.
proc signal_taps {net} {
  set taps [list $net]
  set pending [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach load [net_loads $current] {
      if {[is_port $load]} {
        continue
      }
      set inst [$load getInst]
      set kind [repeater_kind [$inst getMaster]]
      if {$kind ni {buffer inverter} || $inst in $::eco_new_insts} {
        continue
      }
      set output [[lindex [signal_iterms $inst output] 0] getNet]
      if {$output eq "NULL" || [dict exists $seen $output] || [$output getSigType] eq "CLOCK"} {
        continue
      }
      dict set seen $output 1
      set next_parity [expr {$kind eq "inverter" ? !$parity : $parity}]
      if {!$next_parity} {
        lappend taps $output
      }
      lappend pending [list $output $next_parity]
    }
  }
  return $taps
}

# Net at the root of a signal's buffer tree
proc signal_root {net} {
  set root $net
  while 1 {
    set driver [net_driver $root]
    if {$driver eq "" || [is_port $driver]} {
      break
    }
    set inst [$driver getInst]
    if {[repeater_kind [$inst getMaster]] ne "buffer"} {
      break
    }
    set input [[lindex [signal_iterms $inst input] 0] getNet]
    if {$input eq "NULL"} {
      break
    }
    set root $input
  }
  return $root
}

# Move a new load to the nearest copy of its signal that has room
proc best_tap {iterm max_fanout} {
  set net [$iterm getNet]
  set here [inst_xy [$iterm getInst]]
  set best ""
  set best_distance ""
  foreach tap [signal_taps [signal_root $net]] {
    set loads [llength [net_loads $tap]]
    if {$tap ne $net} {
      incr loads
    }
    if {$loads > $max_fanout} {
      continue
    }
    set driver [net_driver $tap]
    if {$driver eq ""} {
      continue
    }
    set far [distance $here [object_xy $driver]]
    if {$best eq "" || $far < $best_distance} {
      set best $tap
      set best_distance $far
    }
  }
  return $best
}

proc retap_inputs {max_fanout} {
  set moved 0
  set full {}
  foreach iterm [lsort -unique $::eco_taps] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tap [best_tap $iterm $max_fanout]
    if {$tap eq "" && [split_full_tap $iterm]} {
      continue
    }
    if {$tap eq ""} {
      lappend full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {$tap ne $net} {
      connect_pin $iterm $tap
      incr moved
    }
  }
  if {[llength $full]} {
    fatal "no copy of the signal has room for [llength $full] new loads, such as [join [lrange $full 0 4] {, }]"
  }
  puts "Taps: [llength [lsort -unique $::eco_taps]] loads on existing signals, $moved moved to a nearer copy"
}

# Clock root of every flop: the port or clock gate behind the tree's
# buffers, and the port of its domain
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![sequential_master $master] || [regexp {lgcp} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf [$clock getNet]
    set net $leaf
    set root ""
    set gate ""
    for {set step 0} {$step < 100} {incr step} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[is_port $driver]} {
        set root [$driver getName]
        break
      }
      set source [$driver getInst]
      if {[regexp {lgcp} [[$source getMaster] getName]]} {
        if {$gate eq ""} {
          set gate [$source getName]
        }
        set net [[$source findITerm CLK] getNet]
      } elseif {[repeater_kind [$source getMaster]] ne ""} {
        set net [[lindex [signal_iterms $source input] 0] getNet]
      } else {
        break
      }
      if {$net eq "NULL"} {
        break
      }
    }
    if {$root eq ""} {
      continue
    }
    dict set roots [$inst getName] [list $root $gate [$leaf getName]]
  }
  return $roots
}

proc root_matches {entry kind root} {
  lassign $entry port gate
  if {$kind eq "port"} {
    return [expr {$gate eq "" && $port eq $root}]
  }
  return [expr {$gate eq [db_name $root] || $gate eq $root}]
}

proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# Hang a new register on the nearest leaf of its clock with a free slot
proc join_clock_leaf {inst clock_pin kind root roots max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set here [inst_xy $inst]
  set best ""
  set best_distance ""
  set seen [dict create]
  dict for {flop entry} $roots {
    if {![root_matches $entry $kind $root]} {
      continue
    }
    set leaf_name [lindex $entry 2]
    if {[dict exists $seen $leaf_name]} {
      continue
    }
    dict set seen $leaf_name 1
    set leaf [$block findNet $leaf_name]
    if {[clock_sinks $leaf] >= $max_fanout} {
      continue
    }
    set far [distance $here [object_xy [net_driver $leaf]]]
    if {$best eq "" || $far < $best_distance} {
      set best $leaf
      set best_distance $far
    }
  }
  if {$best eq ""} {
    fatal "no leaf of $root has a free slot for [$inst getName]"
  }
  set before [clock_sinks $best]
  connect_pin [$inst findITerm $clock_pin] $best
  set driver [[net_driver $best] getInst]
  return [format "%s clock %s, leaf %s (%s), fanout %d to %d, %.1f um from the leaf buffer" \
    [$inst getName] $root [$best getName] [$driver getName] $before [expr {$before + 1}] \
    [expr {double($best_distance) / $dbu}]]
}

# Scan successor of a flop: the flop or port that its output reaches
# through buffers and inverters, which the shift repair put in
proc scan_next {inst} {
  set pending [list [[$inst findITerm Q] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [net_loads $net] {
      if {[is_port $load]} {
        if {[string match scan_out* [$load getName]]} {
          return $load
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        return $load
      }
      if {[repeater_kind [[$load getInst] getMaster]] ne ""} {
        lappend pending [[lindex [signal_iterms [$load getInst] output] 0] getNet]
      }
    }
  }
  return ""
}

# Splice a new register into a chain of its clock, after the nearest flop
# whose successor is a flop, so that no chain ends on the new register
proc splice_scan {inst roots kind root max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domain $root
  if {$kind eq "gate"} {
    dict for {flop entry} $roots {
      if {[root_matches $entry $kind $root]} {
        set domain [lindex $entry 0]
        break
      }
    }
  }

  # Scan enable from the nearest copy of scan_en with room
  set enable [$inst findITerm SCE]
  connect_pin $enable [[$block findBTerm scan_en] getNet]
  set tap [best_tap $enable $max_fanout]
  if {$tap eq ""} {
    fatal "no copy of scan_en has room for [$inst getName]"
  }
  connect_pin $enable $tap

  set here [inst_xy $inst]
  set candidates {}
  dict for {flop entry} $roots {
    if {[lindex $entry 0] ne $domain || $flop eq [$inst getName]} {
      continue
    }
    set other [$block findInst $flop]
    if {$other eq "NULL" || [$other findITerm SCD] eq "NULL"} {
      continue
    }
    lappend candidates [list [distance $here [inst_xy $other]] $other]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate far previous
    set next [scan_next $previous]
    if {$next eq "" || [is_port $next]} {
      continue
    }
    set scan_net [$next getNet]
    connect_pin [$inst findITerm SCD] $scan_net
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "eco_scan_[llength $::eco_new_insts]"]
      [$inst findITerm Q] connect $output
    }
    connect_pin $next $output
    return [format "%s after %s, before %s, %.1f um apart" [$inst getName] [$previous getName] \
      [[$next getInst] getName] [expr {double($far) / $dbu}]]
  }
  fatal "no flop of $domain can take [$inst getName] behind it"
}

# Chains from scan_in[i] to scan_out[i], as lists of flop names
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {1} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      break
    }
    set flops {}
    set pending [list [$port getNet]]
    set seen [dict create]
    set end ""
    while {[llength $pending] && $end eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach load [net_loads $net] {
        if {[is_port $load]} {
          if {[string match scan_out* [$load getName]]} {
            set end [$load getName]
          }
          continue
        }
        if {[[$load getMTerm] getName] eq "SCD"} {
          lappend flops [[$load getInst] getName]
          set pending [list [[[$load getInst] findITerm Q] getNet]]
          break
        }
        if {[repeater_kind [[$load getInst] getMaster]] ne ""} {
          lappend pending [[lindex [signal_iterms [$load getInst] output] 0] getNet]
        }
      }
    }
    lappend chains [list $index $end $flops]
  }
  return $chains
}

proc write_chain_report {chains file} {
  set roots [clock_roots]
  set out [open $file w]
  foreach chain $chains {
    lassign $chain index end flops
    set domain [lindex [dict get $roots [lindex $flops 0]] 0]
    puts $out [format "chain %d  %-8s %5d flops  first %s  last %s" $index $domain [llength $flops] \
      [lindex $flops 0] [lindex $flops end]]
  }
  close $out
}

proc lock_base_and_place {base_status} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name]} {
      $inst setPlacementStatus [dict get $base_status $name]
    }
  }
}

# Instances added, moved and removed against the base, fill left out
proc count_changes {base_places} {
  global fill_cells
  set added {}
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_places $name]} {
      lappend added $name
    } elseif {[dict get $base_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $base_places] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [list $added $moved $removed]
}

# Nets whose pins changed, and every net of a new cell
proc touched_nets {} {
  set block [ord::get_db_block]
  foreach inst $::eco_new_insts {
    if {[$block findInst [$inst getName]] eq "NULL"} {
      continue
    }
    foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
      mark_touched [$iterm getNet]
    }
  }
  set nets {}
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Worst paths through the new cells
proc report_eco_paths {file} {
  set names {}
  foreach inst $::eco_new_insts {
    if {[[ord::get_db_block] findInst [$inst getName]] ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  set pins [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  tee -file $file -quiet [list report_checks -path_delay max -scenes func_slow -through $pins \
    -group_path_count 5 -endpoint_path_count 1 -digits 3]
  tee -file $file -append -quiet [list report_checks -path_delay min -scenes func_fast -through $pins \
    -group_path_count 5 -endpoint_path_count 1 -digits 3]
  tee -file $file -append -quiet [list report_checks -path_delay min -scenes shift_fast -through $pins \
    -group_path_count 5 -endpoint_path_count 1 -digits 3]
}

# Frozen table for the sign-off configuration. The check counts a moved
# or removed instance against the placement and an added flop against the
# clock tree, and fails on a name that matches no change, so the new gates
# are left out.
proc write_frozen_table {file added moved removed} {
  global base_dir
  set names {}
  foreach name $added {
    if {[sequential_master [[[ord::get_db_block] findInst $name] getMaster]]} {
      lappend names $name
    }
  }
  set quoted {}
  foreach name [lsort [concat $names $moved $removed]] {
    lappend quoted "\"[string map {\\ {}} $name]\""
  }
  set out [open $file w]
  puts $out "\[frozen\]"
  puts $out "start = \"$base_dir/dmx_top.final.def\""
  puts $out "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\", \"placement\"\]"
  puts $out "except = \[[join $quoted {, }]\]"
  puts $out "reason = \"revision B adds flops on existing clock leaves and removes the flops and gates that only revision A used\""
  close $out
}

proc write_eco_report {file base_count limit added moved removed clock_joins scan_joins
    chains_before chains_after violations antennas electrical timing} {
  global base_dir
  set out [open $file w]
  puts $out "Revision B layout change on $base_dir/10_finish.odb"
  puts $out ""
  puts $out [format "base instances without fill  %d" $base_count]
  puts $out [format "added                        %d" [llength $added]]
  puts $out [format "moved                        %d" [llength $moved]]
  puts $out [format "removed                      %d" [llength $removed]]
  puts $out [format "added and moved              %d of at most %d (0.5%%)" \
    [expr {[llength $added] + [llength $moved]}] $limit]
  puts $out ""
  puts $out "Added"
  foreach name [lsort $added] {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "  %-44s %-18s at %.2f %.2f" $name [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts $out "Moved"
  foreach name [lsort $moved] {
    puts $out "  $name"
  }
  puts $out "Removed"
  foreach name [lsort $removed] {
    puts $out "  $name"
  }
  puts $out ""
  puts $out "Clock leaves"
  foreach line $clock_joins {
    puts $out "  $line"
  }
  puts $out ""
  puts $out "Scan chains"
  foreach line $scan_joins {
    puts $out "  $line"
  }
  foreach before $chains_before after $chains_after {
    puts $out [format "  chain %d: %d flops before, %d after, ends at %s" [lindex $after 0] \
      [llength [lindex $before 2]] [llength [lindex $after 2]] [lindex $after 1]]
  }
  puts $out ""
  puts $out "Routing: router violations $violations, antenna violations $antennas"
  puts $out "Slew, load and fanout violations: $electrical"
  puts $out ""
  puts $out "Worst slack in ns, extracted, base then ECO"
  set base_lines [split [exec head -4 $base_dir/10_finish_timing.rpt] "\n"]
  set eco_lines [split [exec head -4 $timing] "\n"]
  foreach base_line $base_lines eco_line $eco_lines {
    puts $out "  base $base_line"
    puts $out "  eco  $eco_line"
  }
  close $out
}

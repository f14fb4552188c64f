# Spare cell edits for the metal-only change

set eco_dead {}
set eco_assigned {}
set eco_splits {}
set eco_moves {}

proc is_tie_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver]} {
    return 0
  }
  return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

# Lift or set the don't-touch mark of every spare and tie net
proc mark_spares {value} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if {[is_tie_net $net]} {
      $net setDoNotTouch $value
    }
  }
}

# Free spares by master: every signal input on a tie net and no load on
# any output; a spare flop only needs its data input tied
proc free_spares {} {
  set pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} {
      continue
    }
    set free 1
    if {[string match spare_*_flop_* $name]} {
      set free [is_tie_net [[$inst findITerm D] getNet]]
    } else {
      foreach iterm [signal_iterms $inst input] {
        if {![is_tie_net [$iterm getNet]]} {
          set free 0
        }
      }
      foreach iterm [signal_iterms $inst output] {
        if {[$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
          set free 0
        }
      }
    }
    if {$free} {
      dict lappend pool [[$inst getMaster] getName] $inst
    }
  }
  return $pool
}

# Points that a patch connection pulls its cell towards
proc ref_points {ref} {
  global eco_nets
  lassign $ref kind first second
  switch $kind {
    pin {
      return [list [inst_xy [find_instance $first]]]
    }
    port {
      set driver [net_driver [port_signal $first]]
      return [list [object_xy $driver]]
    }
    new {
      set points {}
      if {[dict exists $eco_nets $first]} {
        foreach object [concat [[dict get $eco_nets $first] getITerms] [[dict get $eco_nets $first] getBTerms]] {
          lappend points [object_xy $object]
        }
      }
      return $points
    }
  }
  return {}
}

# Estimate where each patch cell belongs from its fixed connections and
# its neighbours in the patch
proc patch_targets {cells rounds} {
  set fixed [dict create]
  set users [dict create]
  foreach entry $cells {
    lassign $entry name master is_register connections
    set points {}
    foreach {pin ref} $connections {
      set ref_points [ref_points $ref]
      if {[llength $ref_points]} {
        lappend points [list [mean [lmap point $ref_points {lindex $point 0}]] \
          [mean [lmap point $ref_points {lindex $point 1}]]]
      }
      if {[lindex $ref 0] eq "new"} {
        dict lappend users [lindex $ref 1] $name
      }
    }
    dict set fixed $name $points
  }
  set targets [dict create]
  foreach entry $cells {
    set name [lindex $entry 0]
    set points [dict get $fixed $name]
    if {[llength $points]} {
      dict set targets $name [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach entry $cells {
      lassign $entry name master is_register connections
      set points [dict get $fixed $name]
      foreach {pin ref} $connections {
        if {[lindex $ref 0] ne "new"} {
          continue
        }
        foreach other [dict get $users [lindex $ref 1]] {
          if {$other ne $name && [dict exists $targets $other]} {
            lappend points [dict get $targets $other]
          }
        }
      }
      if {[llength $points]} {
        dict set targets $name [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
      }
    }
  }
  foreach entry $cells {
    if {![dict exists $targets [lindex $entry 0]]} {
      fatal "patch cell [lindex $entry 0] has no connection to place it by"
    }
  }
  return $targets
}

# Spare master of a patch cell: registers take the scan twin
proc spare_master {master is_register} {
  global scan_map
  if {$is_register} {
    if {![dict exists $scan_map $master]} {
      fatal "register master $master has no scan twin"
    }
    return [dict get $scan_map $master]
  }
  return $master
}

# Choose a spare for each patch cell, the cells with the fewest spares in
# reach first, each the nearest free one of its type (and of its clock)
proc assign_spares {cells targets clocks reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set pool [free_spares]
  set roots [clock_roots]
  set clock_of [dict create]
  foreach entry $clocks {
    lassign $entry name clock_pin kind root
    dict set clock_of $name [list $kind $root]
  }
  set order {}
  foreach entry $cells {
    lassign $entry name master is_register
    set spare_master [spare_master $master $is_register]
    set within 0
    if {[dict exists $pool $spare_master]} {
      foreach inst [dict get $pool $spare_master] {
        if {[distance [dict get $targets $name] [inst_xy $inst]] <= $limit} {
          incr within
        }
      }
    }
    lappend order [list $within $name $entry]
  }
  set assigned [dict create]
  set report {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $order]] {
    lassign $item within name entry
    lassign $entry name master is_register
    set spare_master [spare_master $master $is_register]
    set best ""
    set best_distance ""
    if {[dict exists $pool $spare_master]} {
      foreach inst [dict get $pool $spare_master] {
        if {$is_register} {
          if {![dict exists $roots [$inst getName]] || ![dict exists $clock_of $name]
              || ![root_matches [dict get $roots [$inst getName]] {*}[dict get $clock_of $name]]} {
            continue
          }
        }
        set far [distance [dict get $targets $name] [inst_xy $inst]]
        if {$best eq "" || $far < $best_distance} {
          set best $inst
          set best_distance $far
        }
      }
    }
    if {$best eq "" || $best_distance > $limit} {
      fatal "no free spare $spare_master within $reach um of [db_name $name]"
    }
    dict set pool $spare_master [lsearch -all -inline -not -exact [dict get $pool $spare_master] $best]
    dict set assigned $name $best
    lappend report [format "%-36s %-18s %-28s %6.1f um, %d in reach" [db_name $name] $spare_master \
      [$best getName] [expr {$best_distance / double($dbu)}] $within]
  }
  set ::eco_assigned $report
  return $assigned
}

# Move a pin from its tie net to a signal
proc untie_and_connect {iterm net} {
  connect_pin $iterm $net
}

# Connect the chosen spares as the patch says. A spare flop keeps its
# clock, scan input and output net; the patch's net for its output is
# folded into that net.
proc connect_spares {cells assigned} {
  global eco_nets
  foreach entry $cells {
    lassign $entry name master is_register connections
    if {!$is_register} {
      continue
    }
    set inst [dict get $assigned $name]
    set output [[$inst findITerm Q] getNet]
    foreach {pin ref} $connections {
      if {$pin ne "Q"} {
        continue
      }
      set number [lindex $ref 1]
      if {[dict exists $eco_nets $number]} {
        set old [dict get $eco_nets $number]
        foreach iterm [$old getITerms] {
          connect_pin $iterm $output
        }
        odb::dbNet_destroy $old
      }
      dict set eco_nets $number $output
      mark_touched $output
    }
  }
  foreach entry $cells {
    lassign $entry name master is_register connections
    set inst [dict get $assigned $name]
    lappend ::eco_new_insts $inst
    foreach {pin ref} $connections {
      if {$is_register && $pin eq "Q"} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fatal "[$inst getName] has no pin $pin"
      }
      connect_pin $iterm [resolve_ref $ref]
      if {[lindex $ref 0] ne "new" && [$iterm isInputSignal]} {
        lappend ::eco_taps $iterm
      }
    }
  }
}

# Tie an input to the nearest tie net with room under the fanout limit
proc tie_off {iterm max_fanout} {
  set here [inst_xy [$iterm getInst]]
  set best ""
  set best_distance ""
  foreach net [[ord::get_db_block] getNets] {
    if {![is_tie_net $net] || [llength [net_loads $net]] >= $max_fanout} {
      continue
    }
    set far [distance $here [object_xy [net_driver $net]]]
    if {$best eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    fatal "no tie net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  connect_pin $iterm $best
  return $best_distance
}

# Tie off the cells that drive nothing any more, back through their cones.
# Each keeps its place; its inputs go to tie nets and an output net left
# with no load is taken away.
proc tie_dead {max_fanout} {
  global fill_cells
  set block [ord::get_db_block]
  set count 0
  set work $::eco_swept
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $::eco_dead $name] >= 0} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential_master $master] || [is_diode $inst]
        || [$master getName] in $fill_cells || [string match sg13g2_tie* [$master getName]]} {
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
      if {$net eq "NULL" || [is_tie_net $net]} {
        continue
      }
      set driver [net_driver $net]
      tie_off $iterm $max_fanout
      if {$driver ne "" && ![is_port $driver]} {
        lappend work [[$driver getInst] getName]
      }
    }
    foreach iterm [signal_iterms $inst output] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        $iterm disconnect
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    lappend ::eco_dead $name
    incr count
  }
  set ::eco_swept {}
  return $count
}

# Tie the data input of each register that revision B drops. It stays on
# its clock leaf and in its scan chain.
proc tie_registers {names max_fanout} {
  foreach name $names {
    set inst [find_instance $name]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      foreach load [net_loads $output] {
        if {![is_port $load] && [[$load getMTerm] getName] ne "SCD"
            && [repeater_kind [[$load getInst] getMaster]] eq ""} {
          fatal "register $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        if {![is_port $load] && [[$load getMTerm] getName] ne "SCD"} {
          lappend ::eco_swept [[$load getInst] getName]
        }
      }
    }
    set data [$inst findITerm D]
    set driver [net_driver [$data getNet]]
    tie_off $data $max_fanout
    if {$driver ne "" && ![is_port $driver]} {
      lappend ::eco_swept [[$driver getInst] getName]
    }
    lappend ::eco_dead $name
    puts "Tied the data input of $name"
  }
}

# A repeater tree of the base that carries the complement of a new
# signal would need an inverter, which only a spare can give
proc complement_net {net} {
  fatal "a repeater tree carries the complement of [$net getName]; map that inverter onto a spare in the patch"
}

# Give a new load whose signal has no copy with room a spare buffer of its
# own. The buffer takes the place of the load of the nearest copy that lies
# nearest to it, and drives that load and the new one, so the copy keeps its
# fanout. On the base of run r88 one spare inverter's signal was at the
# fanout limit in every copy. Returns 0 where no free buffer is in reach.
proc split_full_tap {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [lindex [dict get $::spare_cluster buf] 0]
  set here [inst_xy [$iterm getInst]]

  # Take the nearest free spare buffer within reach of the new load
  set buffer ""
  set buffer_distance 0
  foreach spare [dict get [free_spares] $buffer_master] {
    set gap [distance $here [inst_xy $spare]]
    if {$buffer eq "" || $gap < $buffer_distance} {
      set buffer $spare
      set buffer_distance $gap
    }
  }
  if {$buffer eq "" || $buffer_distance > $::spare_reach * $dbu} {
    return 0
  }
  set place [inst_xy $buffer]

  # Take the nearest copy's base load nearest to the buffer
  set moved ""
  set moved_distance 0
  foreach tap [signal_taps [signal_root [$iterm getNet]]] {
    foreach load [net_loads $tap] {
      if {[is_port $load] || $load eq $iterm || [$load getInst] in $::eco_new_insts} {
        continue
      }
      set gap [distance $place [object_xy $load]]
      if {$moved eq "" || $gap < $moved_distance} {
        set moved $load
        set moved_distance $gap
      }
    }
  }
  if {$moved eq ""} {
    return 0
  }

  # Put the buffer in the load's place and hang both loads on it
  set copy [$moved getNet]
  set output [[$buffer findITerm X] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$buffer getName]_eco"]
    connect_pin [$buffer findITerm X] $output
  }
  connect_pin $moved $output
  connect_pin $iterm $output
  connect_pin [$buffer findITerm A] $copy
  lappend ::eco_new_insts $buffer
  lappend ::eco_splits "[$buffer getName] on [$copy getName]"
  puts [format "Split: %s takes %s and %s off %s, %.1f um from the new load" [$buffer getName] \
    "[[$moved getInst] getName]/[[$moved getMTerm] getName]" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$copy getName] [expr {$buffer_distance / double($dbu)}]]
  return 1
}

# Drive each changed net that breaks a slew or load limit through the free
# spare buffer nearest its driver. A new net gives the buffer every load. A
# base net that the change has tapped gives it only the spare pins that the
# change added, so the base loads keep their wire, as the tap of a base
# gate 137 um away from its spare needed in run r86.
proc buffer_long_nets {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [lindex [dict get $::spare_cluster buf] 0]
  set long {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [lindex $line 0]
    set slash [string last / $pin]
    set inst [$block findInst [db_name [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || ![dict exists $::eco_touched [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      continue
    }
    if {[repeater_kind [[$driver getInst] getMaster]] eq "buffer" || [lsearch -exact $long $net] >= 0} {
      continue
    }
    lappend long $net
  }
  close $in

  set count 0
  foreach net $long {
    set driver [net_driver $net]
    set from [object_xy $driver]
    set best ""
    set best_distance 0
    foreach spare [dict get [free_spares] $buffer_master] {
      set gap [distance $from [inst_xy $spare]]
      if {$best eq "" || $gap < $best_distance} {
        set best $spare
        set best_distance $gap
      }
    }
    if {$best eq "" || $best_distance > $reach * $dbu} {
      fatal "no free $buffer_master within $reach um of [[$driver getInst] getName]"
    }
    set output [[$best findITerm X] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$best getName]_eco"]
      connect_pin [$best findITerm X] $output
    }
    set tapped [expr {[lsearch -exact $::eco_new_insts [$driver getInst]] < 0}]
    foreach load [net_loads $net] {
      if {[is_port $load]} {
        continue
      }
      if {$tapped && [lsearch -exact $::eco_new_insts [$load getInst]] < 0} {
        continue
      }
      connect_pin $load $output
    }
    connect_pin [$best findITerm A] $net
    lappend ::eco_new_insts $best
    puts [format "Buffer: %s drives the %d loads of %s, %.1f um from its driver" [$best getName] \
      [llength [net_loads $output]] [$net getName] [expr {$best_distance / double($dbu)}]]
    incr count
  }
  return $count
}

# Move the patch gates on paths short of the routed setup margin to free
# spares of the same type nearer the pins that they join. The spares are
# chosen by distance to a target before routing, so a chain of patch gates
# can zigzag between clusters, as on the compact base in run r93, where
# five gates ahead of hrdata[1] ran 400 um of wire and sign-off's slow
# corner found the path 0.09 ns later than the router's extraction.
proc move_late_spares {margin reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]

  # Gather the patch gates on the late paths, in path order
  set patch [dict create]
  foreach inst $::eco_new_insts {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
      dict set patch $name $inst
    }
  }
  set late {}
  foreach scene {func_slow shift_slow} {
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
        -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set cell [$pin instance]
        if {$cell eq "NULL"} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $patch $name] && [lsearch -exact $late $name] < 0} {
          lappend late $name
        }
      }
    }
  }
  puts "Patch gates on paths under the $margin ns margin: [llength $late]"

  set moved 0
  foreach name $late {
    set inst [dict get $patch $name]
    set master [[$inst getMaster] getName]

    # Collect the other pins of the nets that the gate joins
    set points {}
    foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_tie_net $net]} {
        continue
      }
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {![is_port $other] && ([$other getInst] eq $inst || [is_diode [$other getInst]])} {
          continue
        }
        lappend points [object_xy $other]
      }
    }
    if {![llength $points]} {
      continue
    }
    set centre [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]

    # Pick the free spare of its type with the least wire to those pins
    set here 0
    foreach point $points {
      set here [expr {$here + [distance [inst_xy $inst] $point]}]
    }
    set best ""
    set best_cost $here
    set pool [free_spares]
    if {[dict exists $pool $master]} {
      foreach spare [dict get $pool $master] {
        if {[distance $centre [inst_xy $spare]] > $limit} {
          continue
        }
        set cost 0
        foreach point $points {
          set cost [expr {$cost + [distance [inst_xy $spare] $point]}]
        }
        if {$cost < 0.9 * $best_cost} {
          set best $spare
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      continue
    }

    # Hand the gate's nets to the new spare and tie off the old one
    foreach iterm [signal_iterms $inst output] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
      set spare_net [$spare_iterm getNet]
      $iterm disconnect
      connect_pin $spare_iterm $net
      if {$spare_net ne "NULL" && ![llength [$spare_net getITerms]] && ![llength [$spare_net getBTerms]]} {
        odb::dbNet_destroy $spare_net
      }
    }
    foreach iterm [signal_iterms $inst input] {
      set net [$iterm getNet]
      connect_pin [$best findITerm [[$iterm getMTerm] getName]] $net
      tie_off $iterm $::max_fanout
    }
    set ::eco_new_insts [lsearch -all -inline -not -exact $::eco_new_insts $inst]
    lappend ::eco_new_insts $best
    lappend ::eco_moves [format "%-28s to %-28s wire to its pins %6.1f um, before %6.1f um" $name [$best getName] \
      [expr {$best_cost / double($dbu)}] [expr {$here / double($dbu)}]]
    puts "Move: [lindex $::eco_moves end]"
    incr moved
  }
  return $moved
}

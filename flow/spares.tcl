# Spare cells

source [file join [file dirname [info script]] common.tcl]
load_stage 4_gplace
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [keepout_box]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Collect row levels: bottom y, height, orientation and free spans
set row_height 0
set site_width 0
set level_orient [dict create]
set level_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict set level_orient [$box yMin] [$row getOrient]
  dict lappend level_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set level_ys [lsort -integer [dict keys $level_spans]]
set level_index [dict create]
for {set index 0} {$index < [llength $level_ys]} {incr index} {
  dict set level_index [lindex $level_ys $index] $index
}
puts "Rows: [llength $level_ys] levels, height [expr {$row_height / double($dbu)}] um"

# Pack the cluster's cells into its rows, largest first into the shortest
set cells {}
dict for {type entry} $spare_cluster {
  lassign $entry master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fatal "spare master $master_name is not in the library"
  }
  for {set number 0} {$number < $count} {incr number} {
    lappend cells [list $type $number $master [$master getWidth]]
  }
}
set tied_inputs 0
foreach cell $cells {
  lassign $cell type number master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && !($type eq "flop" && [$mterm getName] in {CLK SCD SCE})} {
      incr tied_inputs
    }
  }
}
set high_ties 1
set low_ties [expr {int(ceil(($tied_inputs - $spare_tie_fanout + 1) / double($spare_tie_fanout)))}]
foreach {kind count} [list low $low_ties high $high_ties] {
  set master_name [expr {$kind eq "low" ? $spare_tie_low : $spare_tie_high}]
  set master [$db findMaster $master_name]
  for {set number 0} {$number < $count} {incr number} {
    lappend cells [list tie_$kind $number $master [$master getWidth]]
  }
}
set row_widths [lrepeat $spare_cluster_rows 0]
set template {}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set shortest 0
  for {set row 1} {$row < $spare_cluster_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lappend template [concat $cell $shortest [lindex $row_widths $shortest]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_width [expr {int(ceil($cluster_width / double($site_width))) * $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]
puts "Cluster: [llength $cells] cells, $tied_inputs tied inputs on $low_ties low and $high_ties high ties,\
  [expr {$cluster_width / double($dbu)}] x [expr {$cluster_height / double($dbu)}] um"

# A cluster fits where every one of its rows has a span that holds it,
# clear of the keep-out and of other clusters by one site
set taken {}
proc cluster_fits {first_index x0} {
  global level_ys level_spans row_height cluster_width cluster_height spare_cluster_rows keepout taken site_width
  if {$first_index < 0 || $first_index + $spare_cluster_rows > [llength $level_ys]} {
    return 0
  }
  set y0 [lindex $level_ys $first_index]
  set x1 [expr {$x0 + $cluster_width}]
  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set y [lindex $level_ys [expr {$first_index + $row}]]
    if {$y != $y0 + $row * $row_height} {
      return 0
    }
    set held 0
    foreach span [dict get $level_spans $y] {
      if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
        set held 1
        break
      }
    }
    if {!$held} {
      return 0
    }
  }
  set box [list $x0 $y0 $x1 [expr {$y0 + $cluster_height}]]
  if {[boxes_overlap $box $keepout]} {
    return 0
  }
  set gap $site_width
  foreach other $taken {
    lassign $other ox0 oy0 ox1 oy1
    if {[boxes_overlap $box [list [expr {$ox0 - $gap}] $oy0 [expr {$ox1 + $gap}] $oy1]]} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest to a point, within a box around it
proc nearest_place {x y limit_x limit_y} {
  global level_ys level_index row_height site_width cluster_width cluster_height core
  set origin [$core xMin]
  set best ""
  set best_distance ""
  set step [expr {4 * $site_width}]
  foreach level $level_ys {
    set dy [expr {abs($level + $cluster_height / 2 - $y)}]
    if {$dy > $limit_y} {
      continue
    }
    if {$best_distance ne "" && $dy >= $best_distance} {
      continue
    }
    set start [expr {$origin + round(($x - $cluster_width / 2 - $origin) / double($site_width)) * $site_width}]
    for {set offset 0} {$offset <= $limit_x} {incr offset $step} {
      if {$best_distance ne "" && $dy + $offset >= $best_distance} {
        break
      }
      foreach x0 [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {[cluster_fits [dict get $level_index $level] $x0]} {
          set best [list [dict get $level_index $level] $x0]
          set best_distance [expr {$dy + $offset}]
          break
        }
      }
    }
  }
  return $best
}

proc place_centre {place} {
  global level_ys cluster_width cluster_height
  lassign $place first_index x0
  return [list [expr {$x0 + $cluster_width / 2}] [expr {[lindex $level_ys $first_index] + $cluster_height / 2}]]
}

proc take_place {place} {
  global taken level_ys cluster_width cluster_height
  lassign $place first_index x0
  set y0 [lindex $level_ys $first_index]
  lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
}

# Registers and their clock ports, traced back through buffers and gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 100 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return ""
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_map]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [clock_port $inst] [$inst getName]]
  }
}
puts "Registers: [llength $registers]"

# Clock of the register nearest to a point, and whether one lies within
# the given distance
proc nearest_register {x y} {
  global registers
  set best ""
  set best_distance ""
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return [list [lindex $best 2] $best_distance]
}

# Centre of the registers whose names match any of the patterns
proc register_centre {patterns} {
  global registers
  set xs {}
  set ys {}
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 3]]} {
        lappend xs [lindex $register 0]
        lappend ys [lindex $register 1]
        break
      }
    }
  }
  if {![llength $xs]} {
    fatal "no register matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] [llength $xs]]
}

# Sample the rows outside the keep-out that have logic near them
set near_logic [expr {$spare_logic_distance * $dbu}]
set samples {}
set sample_step [expr {round(10.0 * $dbu)}]
for {set index 0} {$index < [llength $level_ys]} {incr index 2} {
  set y [expr {[lindex $level_ys $index] + $row_height / 2}]
  foreach span [dict get $level_spans [lindex $level_ys $index]] {
    for {set x [lindex $span 0]} {$x <= [lindex $span 1]} {incr x $sample_step} {
      if {![boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]
          && [lindex [nearest_register $x $y] 1] <= $near_logic} {
        lappend samples [list $x $y]
      }
    }
  }
}
puts "Samples: [llength $samples] row points with a register within $spare_logic_distance um"

# Place the focus group on a ring around the control registers, with
# the flops' clocks as listed
set places {}
lassign [register_centre $spare_focus] focus_x focus_y focus_count
puts [format "Focus: %d registers, centre %.1f %.1f um" $focus_count [expr {$focus_x / $dbu}] [expr {$focus_y / $dbu}]]
set radius [expr {$spare_focus_radius * $dbu}]
set ring [llength $spare_focus_clocks]
for {set index 0} {$index < $ring} {incr index} {
  set angle [expr {2 * acos(-1) * $index / $ring}]
  set x [expr {$focus_x + $radius * cos($angle)}]
  set y [expr {$focus_y + $radius * sin($angle)}]
  set place [nearest_place $x $y $radius $radius]
  if {$place eq ""} {
    fatal "no free place for a focus cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  take_place $place
  lappend places [list $place [lindex $spare_focus_clocks $index] focus]
}

# Place one cluster at the centre of each control unit
foreach unit $spare_units {
  lassign [register_centre [list $unit]] x y count
  set place [nearest_place $x $y [expr {3 * $radius}] [expr {3 * $radius}]]
  if {$place eq ""} {
    fatal "no free place for a cluster near the registers of $unit"
  }
  take_place $place
  lappend places [list $place [lindex [nearest_register {*}[place_centre $place]] 0] unit]
}
set unit_count [llength $spare_units]

# Place the grid, each point within its own cell and near logic
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set grid_count 0
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set place [nearest_place $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    if {$place eq ""} {
      continue
    }
    lassign [nearest_register {*}[place_centre $place]] clock distance
    if {$distance > $near_logic} {
      continue
    }
    take_place $place
    lappend places [list $place $clock grid]
    incr grid_count
  }
}

# Add clusters where a row near logic is still too far from every cluster
proc farthest_sample {} {
  global samples places
  set centres [lmap entry $places {place_centre [lindex $entry 0]}]
  set worst -1
  set worst_sample ""
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  return [list $worst $worst_sample]
}
set limit [expr {$spare_gap_limit * $dbu}]
while 1 {
  lassign [farthest_sample] worst sample
  if {$worst <= $limit} {
    break
  }
  set place [nearest_place {*}$sample $limit $limit]
  if {$place eq ""} {
    fatal "no free place for a cluster near [expr {[lindex $sample 0] / $dbu}] [expr {[lindex $sample 1] / $dbu}] um"
  }
  take_place $place
  lappend places [list $place [lindex [nearest_register {*}[place_centre $place]] 0] added]
}
set added_count [expr {[llength $places] - $ring - $unit_count - $grid_count}]
puts [format "Clusters: %d on the focus ring, %d at control units, %d on the grid, %d added;\
  largest distance from a row near logic %.1f um" $ring $unit_count $grid_count $added_count [expr {$worst / $dbu}]]

# Clock and scan enable nets of the spare flops
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fatal "port $name has no net"
  }
  return [$bterm getNet]
}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_map]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  fatal "no scan flop shows the scan enable net"
}

# Tie an input to the first tie net of its level with room
proc tie_input {iterm level} {
  upvar ties ties
  global spare_tie_fanout
  for {set index 0} {$index < [llength $ties]} {incr index} {
    lassign [lindex $ties $index] type net used
    if {($level eq "" || $type eq "tie_$level") && $used < $spare_tie_fanout} {
      $iterm connect $net
      lset ties $index 2 [expr {$used + 1}]
      return
    }
  }
  fatal "no tie net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Create, place, tie and fix each cluster
set created [dict create]
set cluster 0
foreach entry $places {
  lassign $entry place clock
  if {$clock eq ""} {
    fatal "cluster $cluster has no clock for its flop"
  }
  lassign $place first_index x0
  set y0 [lindex $level_ys $first_index]
  set instances {}
  foreach cell $template {
    lassign $cell type number master width row offset
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${type}_${number}"]
    set level [lindex $level_ys [expr {$first_index + $row}]]
    $inst setOrient [dict get $level_orient $level]
    $inst setLocation [expr {$x0 + $offset}] $level
    $inst setPlacementStatus FIRM
    dict incr created [$master getName]
    lappend instances [list $type $inst]
  }

  # Tie nets, the high one first for the flop's reset
  set ties {}
  foreach item $instances {
    lassign $item type inst
    if {[string match tie_* $type]} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [lindex [signal_pins $inst OUTPUT] 0] connect $net
      lappend ties [list $type $net 0]
    }
  }
  set ties [lsort -index 0 $ties]

  foreach item $instances {
    lassign $item type inst
    if {$type eq "flop"} {
      [$inst findITerm CLK] connect [port_net $clock]
      [$inst findITerm SCE] connect $scan_enable
      set output [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      tie_input [$inst findITerm RESET_B] high
      tie_input [$inst findITerm D] low
    } elseif {![string match tie_* $type]} {
      foreach iterm [signal_pins $inst INPUT] {
        tie_input $iterm ""
      }
    }
  }

  # Keep the repairs off the spares and their tie nets
  foreach item $instances {
    [lindex $item 1] setDoNotTouch 1
  }
  foreach tie $ties {
    [lindex $tie 1] setDoNotTouch 1
  }
  incr cluster
}

check_supplies 0
check_endpoints

# Report the spares and the utilization with and without them
set report [open $out_dir/spares.rpt w]
set spare_area 0.0
dict for {master_name count} $created {
  set master [$db findMaster $master_name]
  set area [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set spare_area [expr {$spare_area + $area}]
  puts $report [format "%-20s %5d  %9.1f um2" $master_name $count $area]
}
set instance_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr instance_count
}
set spare_count [tcl::mathop::+ {*}[dict values $created]]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "spares %d of %d instances (%.2f %%), %.1f um2 of %.1f um2 cell area (%.2f %%)" \
  $spare_count $instance_count [expr {100.0 * $spare_count / $instance_count}] \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "utilization %.2f %% with spares, %.2f %% without" \
  [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
puts $report [format "clusters %d (%d focus, %d unit, %d grid, %d added), largest distance from a row near logic %.1f um" \
  [llength $places] $ring $unit_count $grid_count $added_count [expr {$worst / $dbu}]]
foreach entry $places {
  lassign $entry place clock kind
  lassign [place_centre $place] x y
  puts $report [format "cluster at %.1f %.1f um, %s, flop on %s" [expr {$x / $dbu}] [expr {$y / $dbu}] $kind $clock]
}
close $report
puts [exec cat $out_dir/spares.rpt]

finish_stage 4_spares

# Floorplan of dmx_top

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set srams [dict create $fb_master {} $snapshot_master {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {![dict exists $srams [$master getName]]} {
      fatal "unexpected macro [$inst getName] of [$master getName]"
    }
    dict lappend srams [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength [dict get $srams $fb_master]] != 6 || [llength [dict get $srams $snapshot_master]] != 4} {
  fatal "expected six $fb_master and four $snapshot_master"
}
set fb_master_obj [[lindex [dict get $srams $fb_master] 0] getMaster]
set snapshot_master_obj [[lindex [dict get $srams $snapshot_master] 0] getMaster]
set sram_height [um [$fb_master_obj getHeight]]
if {[um [$snapshot_master_obj getHeight]] != $sram_height} {
  fatal "the two SRAM masters differ in height"
}
puts [format "Standard cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Size the die. Solve (aspect x H - 2 x margin_x) (H - 2 x margin_y) =
# core area for the die height H, then round the core to whole rows.
foreach lib [[ord::get_db] getLibs] {
  set site_obj [$lib findSite $site]
  if {$site_obj ne "NULL"} {
    break
  }
}
set site_width [um [$site_obj getWidth]]
set row_height [um [$site_obj getHeight]]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {2 * $aspect * $core_margin_y + 2 * $core_margin_x}]
set c [expr {4 * $core_margin_x * $core_margin_y - $core_target}]
set height [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set rows [expr {round(($height - 2 * $core_margin_y) / $row_height)}]
# A speed grade keeps the outline of revision A, whatever its cell area
if {[info exists fixed_core_rows]} {
  puts "Core rows fixed at $fixed_core_rows, against $rows from the utilization"
  set rows $fixed_core_rows
}
# A derivative with an area limit takes the most rows whose die keeps to it
if {[info exists die_area_max]} {
  set rows [expr {int(floor((sqrt($die_area_max / $aspect) - 2 * $core_margin_y) / $row_height))}]
  while {1} {
    set height_dbu [expr {[dbu [expr {$rows * $row_height}]] + 2 * [dbu $core_margin_y]}]
    set width_dbu [expr {round($aspect * $height_dbu)}]
    if {[um $width_dbu] * [um $height_dbu] <= $die_area_max} {
      break
    }
    incr rows -1
  }
  puts "Core rows $rows, the most whose die is within $die_area_max um2"
}
set die_height_dbu [expr {[dbu [expr {$rows * $row_height}]] + 2 * [dbu $core_margin_y]}]
set die_width_dbu [expr {round($aspect * $die_height_dbu)}]
set die_width [um $die_width_dbu]
set die_height [um $die_height_dbu]
set sites [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width))}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

# Lay tracks on the cell grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_layer_ranges

# Snap to the site and row grid
proc row_floor {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-9) * $::row_height}]
}
proc row_ceil {y} {
  return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-9) * $::row_height}]
}
proc row_round {y} {
  return [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
}
proc site_round {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}
proc site_floor {x} {
  return [expr {floor($x / $::site_width + 1e-9) * $::site_width}]
}

# Find which SRAMs each port group reaches first, forward from inputs or
# backward from outputs, through any cell but another macro.
proc nearest_srams {ports direction master} {
  set frontier {}
  foreach port $ports {
    set net [$port getNet]
    if {$net ne "NULL"} {
      lappend frontier $net
    }
  }
  array set seen {}
  set found [dict create]
  set depth 0
  while {[llength $frontier] && $depth < 256} {
    incr depth
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists seen($name)]} {
          continue
        }
        set seen($name) 1
        set inst_master [$inst getMaster]
        if {[$inst_master getName] eq $master} {
          dict set found $name $depth
          continue
        }
        if {[$inst_master isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial]} {
            continue
          }
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -stride 2 -index 1 -integer $found]
}

proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  if {![llength $ports]} {
    fatal "no port matches $pattern"
  }
  return $ports
}

# Pair the frame-buffer SRAMs by the sub-band whose outputs they feed
set fb_pairs {}
set fb_claimed {}
foreach band {0 1 2} {
  set reached [nearest_srams [ports_matching "^sb${band}_(i|q)\\\["] backward $fb_master]
  set pair [lrange [dict keys $reached] 0 1]
  if {[llength $pair] != 2 || [llength [lsort -unique [concat $fb_claimed $pair]]] != [llength $fb_claimed] + 2} {
    fatal "cannot tell the two SRAMs of sub-band $band from its outputs"
  }
  lappend fb_claimed {*}$pair
  lappend fb_pairs [lsort $pair]
}

# Pair the snapshot SRAMs: the ADC words reach their two first
set reached [nearest_srams [ports_matching {^adc_data\[}] forward $snapshot_master]
set depths [dict values $reached]
if {[dict size $reached] < 2 || ([dict size $reached] > 2 && [lindex $depths 1] >= [lindex $depths 2])} {
  fatal "cannot tell the snapshot SRAMs of the ADC words from those of the sub-bands"
}
set adc_pair [lsort [lrange [dict keys $reached] 0 1]]
set band_pair {}
foreach inst [dict get $srams $snapshot_master] {
  if {[$inst getName] ni $adc_pair} {
    lappend band_pair [$inst getName]
  }
}

# Count the nets that leave each pair through its channel
proc channel_nets {names ports} {
  set nets {}
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  foreach port $ports {
    lappend nets [[$port getNet] getName]
  }
  return [llength [lsort -unique $nets]]
}

proc channel_width {nets} {
  set need [expr {$nets * $::net_pitch}]
  return [expr {ceil($need / $::row_height - 1e-9) * $::row_height}]
}

# Frame-buffer strip on the east edge, pair 0 on top
set fb_width [um [$fb_master_obj getWidth]]
set fb_x [site_floor [expr {$core_x1 - $fb_width}]]
set placements {}
set channels {}
set upper_y [row_floor [expr {$core_y1 - $sram_height}]]
foreach band {0 1 2} pair $fb_pairs {
  set nets [channel_nets $pair [ports_matching "^sb${band}_"]]
  set width [channel_width $nets]
  set lower_top [expr {$upper_y - $width}]
  set lower_y [expr {$lower_top - $sram_height}]
  lappend placements [lindex $pair 0] $fb_x $upper_y R0 [lindex $pair 1] $fb_x $lower_y MX
  lappend channels "frame buffer $band" $nets $width $lower_top $upper_y
  set upper_y [row_floor [expr {$lower_y - $pair_gap - $sram_height}]]
}
if {$lower_y < $core_y0} {
  fatal "the frame-buffer strip does not fit the core height"
}

# Keep-out square: of a share of the die, or of fixed sides
set centre_x [expr {$keepout_from_west * $die_width}]
set centre_y [expr {(1 - $keepout_from_north) * $die_height}]
if {[info exists keepout_side]} {
  lassign $keepout_side side_x side_y
  set x0 [site_round [expr {$centre_x - $side_x / 2}]]
  set y0 [row_round [expr {$centre_y - $side_y / 2}]]
  set keepout [list $x0 $y0 [expr {$x0 + $side_x}] [expr {$y0 + $side_y}]]
} else {
  set side [expr {sqrt($keepout_fraction * $die_width * $die_height)}]
  set keepout [list [site_round [expr {$centre_x - $side / 2}]] [row_round [expr {$centre_y - $side / 2}]] \
    [site_round [expr {$centre_x + $side / 2}]] [row_round [expr {$centre_y + $side / 2}]]]
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Snapshot column in the south-west corner, ADC words on top
set column_x $core_x0
set mouths [dict create "snapshot sub-band" 1 "snapshot ADC" 1]

# A feed channel west of the column brings the ADC words straight down
# into the west end of the ADC channel, which then opens at both ends. It
# holds no rows, so that no cell and no strap via takes its tracks.
if {[info exists snapshot_feed_pitch]} {
  set feed_nets [expr {$adc_lanes * $adc_lane_bits}]
  set column_x [expr {$core_x0 + [site_round [expr {$feed_nets * $snapshot_feed_pitch}]]}]
  dict set mouths "snapshot ADC" 2
}

# Under the keep-out, the two channels share the rows left below it less a
# halo. Each first gets what its nets need at each mouth, and the ADC
# channel takes the rest, because its nets also run along it from end to
# end.
set snapshot_rows {}
if {[info exists snapshot_column_below_keepout]} {
  set lower_top [row_ceil [expr {$core_y0 + $sram_height}]]
  set bare_top [expr {[row_ceil [expr {$lower_top + $sram_height + $pair_gap + $sram_height}]] + $sram_height}]
  set free_rows [expr {int(floor(($keepout_y0 - $macro_halo - $bare_top) / $row_height + 1e-9))}]
  foreach label {"snapshot sub-band" "snapshot ADC"} pair [list $band_pair $adc_pair] {
    set per_mouth [expr {double([channel_nets $pair {}]) / [dict get $mouths $label]}]
    lappend snapshot_rows [expr {int(ceil($per_mouth * $net_pitch / $row_height - 1e-9))}]
  }
  set left [expr {$free_rows - [lindex $snapshot_rows 0] - [lindex $snapshot_rows 1]}]
  if {$left < 0} {
    fatal "the snapshot channels need [expr {-$left}] rows more than the keep-out leaves"
  }
  lset snapshot_rows 1 [expr {[lindex $snapshot_rows 1] + $left}]
  puts [format "Snapshot column: %d rows for the channels below the keep-out, %d and %d" \
    $free_rows {*}$snapshot_rows]
}
set lower_top [row_ceil [expr {$core_y0 + $sram_height}]]
foreach label {"snapshot sub-band" "snapshot ADC"} pair [list $band_pair $adc_pair] rows_here $snapshot_rows {
  set nets [channel_nets $pair {}]
  if {$rows_here ne ""} {
    set width [expr {$rows_here * $row_height}]
    set need [expr {$nets * $net_pitch / [dict get $mouths $label]}]
  } else {
    set width [channel_width $nets]
    set need $width
  }
  set upper_y [expr {$lower_top + $width}]
  lappend placements [lindex $pair 0] $column_x $upper_y R0 [lindex $pair 1] $column_x [expr {$lower_top - $sram_height}] MX
  lappend channels $label $nets $need $lower_top $upper_y
  set column_top [expr {$upper_y + $sram_height}]
  set lower_top [row_ceil [expr {$column_top + $pair_gap + $sram_height}]]
}
set column_x1 [expr {$column_x + [um [$snapshot_master_obj getWidth]]}]

foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Keep-out square, hard for placement and for routing on its layers
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# Nets pass over the keep-out on Metal4 and Metal5, so the corridor
# between it and the snapshot column needs only room for rows.
lappend channels "column to keep-out" 0 $macro_halo $column_top $keepout_y0
if {[info exists snapshot_feed_pitch]} {
  lappend channels "ADC feed channel" $feed_nets [expr {$feed_nets * $snapshot_feed_pitch}] $core_x0 $column_x
}

# Check every channel and gap against the nets that cross it
set too_narrow 0
foreach {label nets need bottom top} $channels {
  set width [expr {$top - $bottom}]
  set floor [expr {$nets * $net_pitch}]
  if {[dict exists $mouths $label] && $snapshot_rows ne ""} {
    set floor $need
  }
  puts [format "Gap %-20s %4d nets  needs %6.2f um  has %6.2f um" $label $nets $need $width]
  if {$width + 1e-6 < $need || $width + 1e-6 < $floor} {
    incr too_narrow
  }
}
if {$too_narrow} {
  fatal "$too_narrow channels or gaps are too narrow for their nets"
}

# Cut the rows at the macros, and at the keep-out one row beyond its top
# and bottom, so that no rail runs along its edge under the blockage
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set cut_x0 [dbu $keepout_x0]
set cut_x1 [dbu $keepout_x1]
set cut_y0 [dbu [expr {$keepout_y0 - $row_height}]]
set cut_y1 [dbu [expr {$keepout_y1 + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  lassign [$row getOrigin] x y
  set west_sites [expr {($cut_x0 - $x) / $step}]
  set east_x [expr {$x + (($cut_x1 - $x + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}

# Take the rows out of the feed channel
if {[info exists snapshot_feed_pitch]} {
  set feed_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $column_x] && [$box yMin] < [dbu $column_top]} {
      odb::dbRow_destroy $row
      incr feed_rows
    }
  }
  puts "Rows taken out of the feed channel: $feed_rows"
}
check_macros

# Place a list of pins along one edge, each on a track
proc place_edge_pins {names edge layer positions} {
  foreach name $names position $positions {
    set along_y [expr {round($position / $::track_pitch_y) * $::track_pitch_y}]
    set along_x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
    switch $edge {
      west { set location [list 0 $along_y] }
      east { set location [list $::die_width $along_y] }
      south { set location [list $along_x 0] }
      north { set location [list $along_x $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc spaced {first last count} {
  if {$count == 1} {
    return [list [expr {($first + $last) / 2.0}]]
  }
  set step [expr {($last - $first) / double($count - 1)}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $step}]
  }
  return $positions
}

proc bus_bits {base width {descending 0}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$base\[[expr {$descending ? $width - 1 - $bit : $bit}]\]"
  }
  return $bits
}

# Sort ports into edges
set west {}
set middle {adc_valid clk rst_n}
for {set lane 0} {$lane < $adc_lanes} {incr lane} {
  if {$lane == $adc_lanes / 2} {
    lappend west {*}$middle
  }
  for {set bit 0} {$bit < $adc_lane_bits} {incr bit} {
    lappend west "adc_data\[[expr {$lane * $adc_lane_bits + $bit}]\]"
  }
}
set north {frame_sync}
set east {}
foreach band {0 1 2} {
  set group [list sb${band}_start sb${band}_valid {*}[bus_bits sb${band}_i 16 1] {*}[bus_bits sb${band}_q 16 1]]
  lappend east $group
}
set south_inputs {}
set south_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^h} $name]} {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend south_inputs $name
    } else {
      lappend south_outputs $name
    }
  }
}
set south [list scan_en test_mode {*}[bus_bits scan_in 8] {*}[lsort -dictionary $south_inputs] \
  fab_clk fab_rst_n {*}[lsort -dictionary $south_outputs] {*}[bus_bits scan_out 8]]

set listed [concat $west $north {*}$east $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    fatal "port [$bterm getName] has no edge"
  }
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  fatal "the edge lists name [llength $listed] ports, the netlist has [llength [$block getBTerms]]"
}

# West: ADC lanes in order from the north, above the snapshot column
set first [expr {$core_y1 - $west_pin_margin}]
set last [expr {$column_top + $west_pin_margin}]
set positions [spaced $first $last [llength $west]]
if {($first - $last) / ([llength $west] - 1) < 2 * $track_pitch_y} {
  fatal "the west edge above the snapshot column is too short for [llength $west] pins"
}
place_edge_pins $west west $edge_pin_layer_ew $positions

# North: frame sync above the ADC capture
place_edge_pins $north north $edge_pin_layer_ns [list [expr {($core_x0 + $keepout_x0) / 2}]]

# East: each sub-band at the mouth of its channel
foreach group $east {label nets need bottom top} [lrange $channels 0 14] {
  set span [expr {([llength $group] - 1) * $east_pin_pitch}]
  if {$span > $top - $bottom} {
    fatal "the pins of $label do not fit its channel"
  }
  set centre [expr {($bottom + $top) / 2}]
  place_edge_pins $group east $edge_pin_layer_ew [spaced [expr {$centre + $span / 2}] [expr {$centre - $span / 2}] [llength $group]]
}

# South: AHB and test pins around the middle, east of the snapshot column
set span [expr {([llength $south] - 1) * $south_pin_pitch}]
set first [expr {max($die_width / 2 - $span / 2, $column_x1 + $macro_halo)}]
if {$first + $span > $core_x1} {
  fatal "the south edge is too short for [llength $south] pins"
}
place_edge_pins $south south $edge_pin_layer_ns [spaced $first [expr {$first + $span}] [llength $south]]

# Report the floorplan
set report [open $out_dir/floorplan.rpt w]
puts $report [format "die          %.2f x %.2f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "core         %.2f %.2f %.2f %.2f um (%.0f um2)" $core_x0 $core_y0 $core_x1 $core_y1 \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
puts $report [format "utilization  %.2f %%" [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
puts $report [format "keep-out     %.2f %.2f %.2f %.2f um (%.2f %% of the die)" {*}$keepout \
  [expr {100 * ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / ($die_width * $die_height)}]]
foreach {label nets need bottom top} $channels {
  set axis [expr {$label eq "ADC feed channel" ? "x" : "y"}]
  puts $report [format "gap          %-20s %s %.2f to %.2f, %.2f um for %d nets" $label $axis $bottom $top [expr {$top - $bottom}] $nets]
}
foreach {name x y orient} $placements {
  puts $report [format "macro        %s at %.2f %.2f %s" $name $x $y $orient]
}
close $report
puts [exec cat $out_dir/floorplan.rpt]

finish_stage 1_floorplan

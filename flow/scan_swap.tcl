# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fatal "port scan_en has no net"
}

# Swap each flop for its scan twin, keeping its name and connections.
# Until the chains are stitched by location, the scan input takes the
# flop's own output, so that no endpoint is left untimed.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  if {$scan_master eq "NULL"} {
    fatal "scan twin of $master_name is missing"
  }
  set name [$inst getName]
  $inst rename "${name}.unscanned"
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    odb::dbNet_create $block "${name}.scan_out"
    $output connect [$block findNet "${name}.scan_out"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  dict incr swapped $master_name
}
dict for {master count} $swapped {
  puts "Swapped $count $master for [dict get $scan_map $master]"
}

# Drive the scan enables from one buffer, because the design repair
# need not buffer the net of an input port.
insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable getName] \
  -buffer_name scan_en_root -net_name scan_en_tree

# Stop on any register left without scan
set scan_masters [dict values $scan_map]
set plain 0
foreach register [all_registers -cells] {
  set cell [get_property [get_property $register liberty_cell] name]
  if {$cell ni $scan_masters && $cell ni [list $fb_master $snapshot_master]} {
    puts "Register [get_full_name $register] ($cell) has no scan twin"
    incr plain
  }
}
if {$plain} {
  fatal "$plain registers cannot join a scan chain"
}

check_endpoints
finish_stage 2_scan

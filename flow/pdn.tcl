# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan

# Join the supply pins, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps, TopMetal1 straps as the block's pins.
# Each Metal5 strap runs along the middle of a row, clear of the rails,
# because one over a rail blocks the rail's vias up to TopMetal1.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set rows_per_pitch [expr {round($m5_strap_pitch / $row_height)}]
if {$rows_per_pitch % 2 || abs($rows_per_pitch * $row_height - $m5_strap_pitch) > 1e-6} {
  fatal "the Metal5 strap pitch must span an even number of rows"
}
set m5_offset [expr {(($rows_per_pitch / 4) + 0.5) * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_offset
# A layout may set its own TopMetal1 offset, to keep the straps' via stacks
# clear of the keep-out's edges
if {[info exists tm1_strap_offset]} {
  set tm1_offset $tm1_strap_offset
} else {
  set tm1_offset [expr {$tm1_strap_pitch / 4}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells [list $fb_master $snapshot_master] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_macro_strap_pitch \
  -offset [expr {$m5_macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $out_dir/3_pdn_failed_vias.rpt
check_macros
check_supplies 0

finish_stage 3_pdn

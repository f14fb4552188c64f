# Hand-off views of the routed block

source [file join [file dirname [info script]] common.tcl]
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_OUT)
set layout $::env(HANDOFF_ODB)

# Views per timing corner: cell view, SRAM view
set handoff_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

if {$view eq "lef"} {
  read_db $layout

  # Block every occupied layer, then open the keep-out again on its layers
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dmx_top.bloated.lef
  set keepout [keepout_box]
  set units [[ord::get_db_block] getDefUnits]
  set out [open $handoff_dir/dmx_top.keepout.txt w]
  puts $out "keepout [lmap value $keepout {expr {double($value) / $units}}]"
  puts $out "layers $keepout_layers"
  close $out
  puts "Wrote the abstract and the keep-out of $layout"
  exit
}

if {![dict exists $handoff_corners $view]} {
  fatal "HANDOFF_VIEW must be lef, slow, typ or fast, not $view"
}

# One corner per session: with several loaded, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
lassign [dict get $handoff_corners $view] cell_view sram_view
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach master [list $fb_master $snapshot_master] {
  read_liberty $sram_dir/lib/${master}_$sram_view.lib
}
read_db $layout
set ::clock_tree_built 1

# The functional constraints without the driving cell, which the
# model would otherwise add into every input arc
tee -variable messages [list read_sdc $::env(HANDOFF_SDC)]
if {[regexp {WARNING|ERROR} $messages]} {
  fatal "constraints $::env(HANDOFF_SDC) hold statements that match nothing or do nothing"
}
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Report the slack that the model carries, then write it
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dmx_top_$view -cell_name dmx_top $handoff_dir/dmx_top_$view.lib
puts "Wrote $handoff_dir/dmx_top_$view.lib"

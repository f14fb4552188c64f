# Parasitics estimated from a stage's global routes, written as SPEF with
# the stage's DEF, so that the class report can time an attempt at global
# route as it times a routed layout (make paths-groute)

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {GROUTE_STAGE GROUTE_SPEF GROUTE_DEF} {
  if {![info exists ::env($name)]} {
    puts "groute parasitics: $name is not set"
    exit 1
  }
}
load_stage $::env(GROUTE_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(GROUTE_SPEF)
if {![file exists $::env(GROUTE_SPEF)] || [file size $::env(GROUTE_SPEF)] == 0} {
  puts "groute parasitics: no SPEF was written"
  exit 1
}
write_def $::env(GROUTE_DEF)
puts "groute parasitics: done"

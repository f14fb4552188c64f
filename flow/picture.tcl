# Picture of a placed layout

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [list $fb_master $snapshot_master] {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, ports and the keep-out without the supply grid
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)

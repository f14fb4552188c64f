# Layout settings of the 160 MHz grade, read after settings.tcl

# The grade drops into the chip slot of revisions A and B, so its outline,
# pins, keep-out and SRAM places are theirs: 312 rows give the die of
# 1803.06 x 1202.04 um whatever the netlist's area.
set fixed_core_rows 312

# Clock tree: take each SRAM's clock one tree level earlier, because the
# SRAM access time sets the snapshot read at 6.25 ns
set sram_clock_levels_up 2

# Timing repair: keep 0.2 ns of setup after the tree and on the global
# routes, so that no long net is left on a weak driver because it still
# had a little slack
set setup_margin 0.2
set route_setup_margin 0.2

# Layout settings of the 160 MHz grade, read after settings.tcl

# The grade drops into the chip slot of revisions A and B, so its outline,
# pins, keep-out and SRAM places are theirs: 312 rows give the die of
# 1803.06 x 1202.04 um whatever the netlist's area.
set fixed_core_rows 312


# Layout settings of the compact derivative, read after settings.tcl

# The outline is set by its area, not by a utilization: the die stays 1.5
# times as wide as it is high and takes the most rows whose die is within
# 1,842,000 um2 (85 % of revisions A and B). That is 287 rows, a die of
# 1661.31 x 1107.54 um and 62.8 % utilization at the floorplan.
set die_area_max 1842000

# The keep-out is the part that it keeps out, so it keeps the released
# size, 389.76 x 389.34 um (812 sites by 103 rows), at the same relative
# centre; it is now 8.2 % of the die.
set keepout_side {389.76 389.34}

# The snapshot column stays in the south-west corner below the keep-out,
# whose bottom edge is now 635.04 um up, and ends one halo below it. Its
# channels share the rows left there by the nets at each mouth.
set snapshot_column_below_keepout 1

# The ADC words come down to the ADC snapshot channel through a feed
# channel between the west edge and the column, not round its east end.
# It holds no rows and is 0.5 um wide per word bit, so its Metal2 and
# Metal4 tracks are 80 % used after the global route's reserves.
set snapshot_feed_pitch 0.5

# Placement: cells fill about 64 % of the rows' free area after repair
set place_density 0.70

# TopMetal1 straps: revision A's offset of a quarter pitch puts a strap
# 0.16 um from the keep-out's east edge, where the via stack down to the
# rails breaks the Metal3 spacing to the keep-out's blockage (r53). An
# eighth of the pitch keeps every strap edge at least 3.4 um from both
# vertical edges of the keep-out.
set tm1_strap_offset 7.56

# Outline of the compact derivative uist_tmc_compact, sourced by flow/floorplan.tcl (FLOORPLAN_PLAN). The
# specification's floorplan section derives the numbers: a 1.6:1 die with west and east short within the
# SoC's 13,000 um2 slot, 317 rows of 0.270 um and 2,584 sites of 0.054 um inside the block's 2.16 um margin
# (143.856 x 89.910 um, 12,934 um2). The pin channels count on 60% of their vertical tracks, against the
# block's 40%, which gives 5.464 um channels and a 95.04 um SRAM row with its halos.
set rows 317
set sites 2584
set track_share 0.6
# Spare cells on a 7 x 5 lattice over the core; the 15 points inside the SRAM row and its halos are left out,
# which leaves 20 clusters, one to about 390 um2 of free rows.
set spare_columns 7
set spare_rows 5

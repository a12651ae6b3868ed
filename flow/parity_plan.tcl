# Outline of the parity derivative uist_tmc_parity, sourced by flow/floorplan.tcl (FLOORPLAN_PLAN): the compact
# derivative's outline and spare lattice on eight 256x34 SRAMs. The specification's floorplan section derives the
# numbers.
set rows 317
set sites 2584
set track_share 0.6
set spare_columns 7
set spare_rows 5

# Release 1.4's pins stay where they were. The wider row keeps release 1.4's east end and grows west, so the
# scan ports east of it keep their span, and the control inputs keep the middle of release 1.4's west span.
set row_x1_held 116.792
set west_span_middle_held 13.322
set east_span_x0_held 120.524

# table_error goes to the SoC's interrupt logic: north edge, between the row's east halo and the scan ports
set north_extra_pins {table_error 120.204}

# Rows stop 4 rows below the SRAM row, not 8. The wider row took 249 um2 of free rows, and at release 1.4's
# halo the first layout paid 0.43 mW over release 1.4 in repairs, upsized flops and hold buffers.
set sram_halo_south 1.080

# Placement of uist_tmc: timing-driven global placement, scan stitch by
# location, legalisation, repair at the slow corner, detailed placement.

source flow/common.tcl
source flow/scan_stitch.tcl
pnr_read_checkpoint $build_dir/floorplan/3_scan_swap.odb
pnr_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
set seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 3}]

set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
hook_global_placement $density $seed
pnr_write_checkpoint place 1_global

# Scan stitch
set chain_lengths [scan_stitch 24 400 [pnr_report_file place scan_chains.txt]]
puts "SCAN_CHAINS lengths $chain_lengths min [tcl::mathfunc::min {*}$chain_lengths] max [tcl::mathfunc::max {*}$chain_lengths]"

# Legalisation
detailed_placement
pnr_write_checkpoint place 2_stitched

# Repair at SS: electrical limits, then setup in func. Ports keep their
# own pins (no buffer_ports); scan_en gets its buffer tree here.
estimate_parasitics -placement
hook_repair_design_ports
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
pnr_write_checkpoint place $design
write_verilog $build_dir/place/$design.v

# Reports
source scripts/place_report.tcl

# Routing of uist_tmc: global route on M2 to M7, repair on global-route parasitics, detailed route, repair on
# extracted parasitics, then the router's checks of the finished wires.

source flow/common.tcl

# Load the clock-tree design
pnr_read_timed_checkpoint $build_dir/cts/$design.odb
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# Layers
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform's capacity cut, which leaves room for the detailed router's via access
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
global_route -congestion_report_file [pnr_report_file route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [pnr_report_file route congestion_repair.rpt]
check_placement
estimate_parasitics -global_routing
report_stage global_route_repair

# Antennas on global routes
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so bridges are the only cure.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc [pnr_report_file route drc_route.rpt] {*}$route_args

# Repair on extracted wires
hook_repair_routed_timing $hold_margin $extraction_rules $route_args

# Checks
set antenna_count [check_antennas -report_file [pnr_report_file route antenna.rpt]]
lassign [pnr_route_checks route] drc_count wiring_faults
puts "ROUTE drc_markers $drc_count antenna_violations $antenna_count wiring_faults $wiring_faults"

# Checkpoint before extraction, which drops the router's patches
pnr_write_checkpoint route $design

hook_extract_for_timing $extraction_rules
report_stage route
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$drc_count > 0 || $antenna_count > 0 || $wiring_faults > 0} {
    pnr_fail "routed design has $drc_count DRC markers, $antenna_count antenna violations and $wiring_faults wiring faults"
}

# Finish of uist_tmc: fill the rows, check the wires again, then write the final database, DEF and netlist.

source flow/common.tcl
pnr_read_checkpoint $build_dir/route/$design.odb

# Fill
# Plain fillers only: decap cells placed after routing break M1 spacing to the wires. Each gap takes the
# flavour of its neighbours' implant, and the RVT taps stand among LVT logic.
filler_placement $filler_masters
global_connect
check_placement

# Checks after fill
lassign [pnr_route_checks final] drc_count wiring_faults

# Final views
pnr_write_checkpoint final $design
write_verilog -remove_cells $filler_masters $build_dir/final/$design.v

# Reports
set counts [dict create filler 0 tap 0 macro 0 cell 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getName] in $filler_masters} {
        dict incr counts filler
    } elseif {[$master getName] eq $tap_master} {
        dict incr counts tap
    } else {
        dict incr counts cell
    }
}
puts "FINAL cells [dict get $counts cell] macros [dict get $counts macro] taps [dict get $counts tap] fillers [dict get $counts filler]"
puts "FINAL drc_markers $drc_count wiring_faults $wiring_faults"
report_design_area

if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "final design has $drc_count DRC markers and $wiring_faults wiring faults"
}

# Finish of uist_tmc: fill the rows, check the wires again, then write the final database, DEF, netlist and GDS.

source flow/common.tcl
pnr_read_checkpoint $build_dir/route/$design.odb

# Fill
# Plain fillers only: decap cells placed after routing break M1 spacing to the wires. Each gap takes the
# flavour of its neighbours' implant, and the RVT taps stand among LVT logic.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Checks after fill
drt::check_drc -output_file [pnr_report_file final drc.rpt]
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers eq "NULL"} {
    pnr_fail "drt::check_drc left no marker category"
}
set drc_count [$markers getMarkerCount]
set wiring_faults [check_wiring]

# Final views
pnr_write_checkpoint final $design
write_verilog -remove_cells $fillers $build_dir/final/$design.v
# The platform ships no layout of fakeram7_256x32: the macro stays an empty cell, which signoff reads as a black box.
write_gds -tech $platform_dir/KLayout/asap7.lyt \
    -cells [lmap flavour {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds }] \
    -allow_empty $sram_master $build_dir/final/$design.gds

# Reports
set counts [dict create filler 0 tap 0 macro 0 cell 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getName] in $fillers} {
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

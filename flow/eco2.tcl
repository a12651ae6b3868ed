# ECO 2, the layout: the spliced DEF as a database, timed at every corner on its own extraction, with the worst paths
# through the new logic and from in_data to the set bit, the router's checks, the database and the netlist.

source flow/common.tcl
if {![info exists ::env(PNR_ECO_HOOKS)] || ![file exists $::env(PNR_ECO_HOOKS)]} {
    pnr_fail "PNR_ECO_HOOKS does not name the layout tool's ECO hook file"
}
source $::env(PNR_ECO_HOOKS)

set out_dir $::env(ECO2_DIR)
set edits_file $out_dir/edits.txt

# Load
# The database of release 1.4 carries the revision's aim, which the views of the derivative were written with; the
# spliced design gets the same after read_def.
read_corner_libraries {ss ff tt}
pnr_read_lefs
read_def $out_dir/$design.def
set block [ord::get_db_block]
set_mode func
set ::clock_tree_built 0
pnr_timing_setup
read_sdc -mode shift $sdc_shift
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [corner_library_files $corner]
}
set_mode func
set_extraction_rules_file $extraction_rules

# Timing as sign-off reads it
hook_extract_for_timing $extraction_rules
set ::clock_tree_built 1
read_modes
hook_eco_plain_timing
report_stage eco2

# Spares that the edit list uses
set spares {}
set handle [open $edits_file r]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "connect" && [string match spare_c* [lindex $line 1]]} {
        if {[lsearch $spares [lindex $line 1]] < 0} {
            lappend spares [lindex $line 1]
        }
    }
}
close $handle
puts "ECO2 spares_used [llength $spares]"

# Worst paths through the new logic, and from the input port to the set bit, in both modes
set new_logic [get_cells $spares]
foreach {mode corner side} {func ss max func ff min shift ss max shift ff min} {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    report_checks -scenes $scene -path_delay $side -through $new_logic -format full_clock_expanded -fields {cap slew} \
        -digits 1 > [pnr_report_file eco2 new_logic_${mode}_${name}_$corner.rpt]
    report_checks -scenes $scene -path_delay $side -through $new_logic -group_path_count 20 -format end \
        > [pnr_report_file eco2 new_logic_${mode}_${name}_${corner}_ends.rpt]
}
report_checks -scenes ss -path_delay max -from [get_ports in_data*] -to [get_cells u_ingress.active_set*] \
    -format full_clock_expanded -digits 1 > [pnr_report_file eco2 in_data_active_set_ss.rpt]
foreach {scene side} {ss max ff min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -through $new_logic] 0]
    puts [format "ECO2 new_logic %s %s slack_ps %.1f end %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -scenes ss -path_delay max -from [get_ports in_data*] \
    -to [get_cells u_ingress.active_set*]] 0]
puts [format "ECO2 in_data_to_active_set ss setup slack_ps %.1f start %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]

# Router checks
lassign [pnr_route_checks eco2] drc_count wiring_faults
puts "ECO2 drc_markers $drc_count wiring_faults $wiring_faults"

# Database and netlist, with the revision's aim back
hook_revision_timing
write_db $out_dir/$design.odb
write_verilog -remove_cells $filler_masters $out_dir/$design.v
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the ECO left $drc_count DRC markers and $wiring_faults wiring faults"
}

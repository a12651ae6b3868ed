# Routing of uist_tmc: global route on M2 to M7, repair on global-route parasitics, detailed route, repair on
# extracted parasitics, then the router's checks of the finished wires.

source flow/common.tcl

set sdc_shift [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/${design}_shift.sdc"}]
set hold_margin 6
set rules $platform_dir/rcx_patterns.rules
# M1 carries the cell pins and rails; M8 and M9 are left to the SoC's grid.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]

# Corners and modes
# func at SS, FF and TT (TT for the clock-pin slew), shift at SS and FF for the hold of the scan chains.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    set flavours [lsort -unique [concat [pnr_netlist_flavours] R]]
    foreach corner $corners {
        set tag [string toupper $corner]
        set files {}
        foreach flavour $flavours {
            foreach group {AO_VT_X_nldm_211120.lib.gz INVBUF_VT_X_nldm_220122.lib.gz OA_VT_X_nldm_211120.lib.gz
                           SEQ_VT_X_nldm_220123.lib SIMPLE_VT_X_nldm_211120.lib.gz} {
                lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT ${flavour}VT X $tag] $group]
            }
        }
        lappend files $::platform_dir/lib/NLDM/$::sram_master.lib
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set ::corner_libraries $corner $files
    }
}

proc read_modes {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode shift $::sdc_shift
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Load the clock-tree design
read_corner_libraries {ss ff tt}
read_db $build_dir/cts/$design.odb
set_mode func
set ::clock_tree_built 0
pnr_timing_setup
read_sdc -mode shift $sdc_shift
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_extraction_rules_file $rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# Reports
proc latency_summary {scene} {
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text match early late skew]} {
        pnr_fail "no latency in report_clock_latency for $scene"
    }
    return [list $early $late $skew]
}

proc clock_pin_slew {scene} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3])}]
        }
    }
    return $worst
}

proc report_stage {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set line [format "%s %s setup_ps %.1f hold_ps %.1f" [string toupper $stage] $name \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        if {![string match shift_* $name]} {
            lassign [latency_summary $name] early late skew
            append line [format " latency_ps %s %s spread_ps %s clock_pin_slew_ps %.1f" $early $late $skew [clock_pin_slew $scene]]
        }
        puts $line
    }
}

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
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -route_args $route_args

# Checks
set antenna_count [check_antennas -report_file [pnr_report_file route antenna.rpt]]
drt::check_drc -output_file [pnr_report_file route drc.rpt]
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers eq "NULL"} {
    pnr_fail "drt::check_drc left no marker category"
}
set drc_count [$markers getMarkerCount]
set wiring_faults [check_wiring]
puts "ROUTE drc_markers $drc_count antenna_violations $antenna_count wiring_faults $wiring_faults"

# Checkpoint before extraction, which drops the router's patches
pnr_write_checkpoint route $design

extract_parasitics -for_timing -ext_model_file $rules
report_stage route
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$drc_count > 0 || $antenna_count > 0 || $wiring_faults > 0} {
    pnr_fail "routed design has $drc_count DRC markers, $antenna_count antenna violations and $wiring_faults wiring faults"
}

# ECO of uist_tmc: times the finished layout on signoff's parasitics where they are newer than it, else on its
# own extraction, and mends setup, hold, slew and load misses by sizing and buffers with incremental global and
# detailed routing. Without a miss it passes the finished views through unchanged.

source flow/common.tcl

set sdc_shift [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/${design}_shift.sdc"}]
set spef_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]/parasitics
set hold_margin 6
set rules $platform_dir/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
set in_dir $build_dir/final
set out_dir $build_dir/eco
file mkdir $out_dir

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

# Load the finished design
read_corner_libraries {ss ff tt}
read_db $in_dir/$design.odb
set_mode func
set ::clock_tree_built 0
pnr_timing_setup
read_sdc -mode shift $sdc_shift
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_extraction_rules_file $rules

# Parasitics
# signoff's SPEF counts only where each corner has one written after the finished database.
proc signoff_spef {corner} {
    foreach name [list [string toupper $corner] $corner] {
        set path [file join $::spef_dir $name.spef]
        if {[file exists $path] && [file mtime $path] >= [file mtime $::in_dir/$::design.odb]} {
            return $path
        }
    }
    return ""
}
set spefs [dict create]
foreach corner {ss ff tt} {
    set path [signoff_spef $corner]
    if {$path ne ""} {
        dict set spefs $corner $path
    }
}
if {[dict size $spefs] == 3} {
    dict for {corner path} $spefs {
        read_spef -corner $corner $path
    }
    puts "ECO parasitics from signoff: [join [dict values $spefs]]"
} else {
    extract_parasitics -for_timing -ext_model_file $rules
    puts "ECO parasitics from own extraction"
}
set ::clock_tree_built 1
read_modes

# Misses
proc misses {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach side {max min} kind {setup hold} {
            set slack [sta::worst_slack_scene $scene $side]
            if {$slack < 0} {
                lappend found [format "%s %s %.1f ps" $kind [$scene name] [expr {$slack * 1e12}]]
            }
        }
    }
    foreach kind {slew capacitance fanout} {
        set count [sta::max_${kind}_violation_count]
        if {$count > 0} {
            lappend found "$kind limit at $count pins"
        }
    }
    return $found
}
set found [misses]
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout > [pnr_report_file eco misses.rpt]
if {![llength $found]} {
    puts "ECO no miss: the finished views pass through unchanged"
    # file copy keeps the source's date, and make dates the stage by its outputs.
    foreach suffix {odb def v gds} {
        file copy -force $in_dir/$design.$suffix $out_dir/$design.$suffix
        file mtime $out_dir/$design.$suffix [clock seconds]
    }
    exit
}
puts "ECO mends [join $found {; }]"

# Cells and connections before the repair
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
remove_fillers
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# Legalisation of new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}

# Wires of changed nets
set touched [dict create]
foreach inst $changed {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changed_cells [llength $changed] rerouted_nets [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc [pnr_report_file eco drc_route.rpt] {*}$route_args

# Fill and checks
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement
drt::check_drc -output_file [pnr_report_file eco drc.rpt]
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
    pnr_fail "drt::check_drc left no marker category"
}
set drc_count [$markers getMarkerCount]
set wiring_faults [check_wiring]
puts "ECO drc_markers $drc_count wiring_faults $wiring_faults"

# Views
pnr_write_checkpoint eco $design
write_verilog -remove_cells $fillers $out_dir/$design.v
write_gds -tech $platform_dir/KLayout/asap7.lyt \
    -cells [lmap flavour {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds }] \
    -allow_empty $sram_master $out_dir/$design.gds

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $rules
set left [misses]
puts "ECO left [expr {[llength $left] ? [join $left {; }] : {no miss}}]"
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the ECO left $drc_count DRC markers and $wiring_faults wiring faults"
}

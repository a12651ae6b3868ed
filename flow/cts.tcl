# Clock tree of uist_tmc: the core_clk tree through the sample-path clock gates, with each SRAM clock gate hung
# on the register tree as a leaf, then setup and hold repair in func and shift at SS and FF, with port
# budgets that count from the built tree.

source flow/common.tcl

set sdc_shift [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/${design}_shift.sdc"}]

# Targets
# signoff holds clock-pin slew at TT to 60 ps; the tree is planned at SS, where edges are about 1.3 times slower.
set tree_slew 70
# Registers on port paths stay within 5% of the period (44 ps) of the mean arrival; the builder keeps part of
# this limit back for what legalizing and routing add.
set tree_skew 30
# Flat timing at the SoC reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 6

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

# Load the placed design
read_corner_libraries {ss ff tt}
read_db $build_dir/place/$design.odb
set_mode func
set ::clock_tree_built 0
pnr_timing_setup
read_sdc -mode shift $sdc_shift
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# signoff wants a buffer at every port that switches. Hold repair gives most inputs one by chance, not all of
# them; repairs keep these buffers from here on.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Clock gates by role
proc drives_macro {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}
set sram_gates {}
set sample_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[drives_macro $inst]} {
        lappend sram_gates [$inst getName]
    } else {
        lappend sample_gates [$inst getName]
    }
}
puts "CTS clock_gates sample_path [llength $sample_gates] sram [llength $sram_gates]"
if {[llength $sram_gates] != [llength [pnr_sram_instances]]} {
    pnr_fail "found [llength $sram_gates] SRAM clock gates for [llength [pnr_sram_instances]] SRAMs"
}

# Clock tree
# As leaves of the register tree the SRAM gates clock each macro level with the registers around it. Left to
# itself the builder hangs macros on a tree of their own, clocked well ahead of the registers, which costs hold
# buffers on every SRAM input. The gates stay ICGx2, the cell that tmc_cgate names; the builder buffers the long
# net from each gate to its macro's clk pin at the far end of the macro.
set_cts_config -leaf_gates $sram_gates
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_slew $tree_slew -max_skew $tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets from the tree
# With the tree built, the SDC sets port delays against the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Timing repair
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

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

# Stall enables: the gate enables come from tmc_ctrl's pipe_en and adv and cross the whole die.
proc report_gate_enables {title gates} {
    set pins [get_pins [lmap gate $gates { string cat $gate /ENA }]]
    foreach scene {ss ff} {
        puts "$title enables at $scene:"
        report_checks -scenes $scene -to $pins -path_delay min_max -format end -group_path_count 4 -endpoint_path_count 1
    }
}

report_stage cts
foreach scene {ss ff tt} {
    report_clock_skew -scenes $scene -digits 1
}
report_gate_enables "Sample-path gate" $sample_gates
report_gate_enables "SRAM gate" $sram_gates
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_design_area

pnr_write_checkpoint cts $design

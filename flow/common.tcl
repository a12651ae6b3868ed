# Shared settings and procedures of the place-and-route stages of uist_tmc.

set design uist_tmc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_func.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $thread_count

# Layout tool's own commands
# Steps that OpenROAD's commands can't express call procs of the tool's hook file, which the make include names.
if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
    puts "ERROR: PNR_HOOKS does not name the layout tool's hook file"
    exit 1
}
source $::env(PNR_HOOKS)

# Cells and masters
# A derivative on another SRAM names its master in the environment
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram7_256x32"}]
set tap_master TAPCELL_ASAP7_75t_R
# Placement and repair never pick these: tiny drives congest, SDFL is the
# falling-edge scan flop, DFFHQx4 has no scan twin and plain flops must not
# come back after the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN*}

proc pnr_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Threshold flavours of the netlist: repair keeps to the Vt set that
# synthesis chose. RVT is always read, for the tap cell and for the port
# driver BUFx2_ASAP7_75t_R that the SDC names.
proc pnr_netlist_flavours {} {
    set handle [open $::netlist r]
    set text [read $handle]
    close $handle
    set flavours {}
    foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
        if {[lsearch $flavours $flavour] < 0} {
            lappend flavours $flavour
        }
    }
    if {[llength $flavours] == 0} {
        pnr_fail "no ASAP7 cell found in $::netlist"
    }
    return [lsort $flavours]
}

proc pnr_read_lefs {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/$::sram_master.lef
}

# Slow corner (SS, 0.63 V, 100 C) only: placement repairs setup.
proc pnr_read_liberty {} {
    set lib_dir $::platform_dir/lib/NLDM
    set flavours [lsort -unique [concat [pnr_netlist_flavours] R]]
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group]
        }
    }
    read_liberty $lib_dir/$::sram_master.lib
}

proc pnr_read_netlist {} {
    if {![file exists $::netlist]} {
        pnr_fail "netlist $::netlist not found"
    }
    pnr_read_lefs
    pnr_read_liberty
    read_verilog $::netlist
    link_design $::design
}

proc pnr_read_checkpoint {path} {
    if {![file exists $path]} {
        pnr_fail "checkpoint $path not found"
    }
    pnr_read_liberty
    read_db $path
}

proc pnr_write_checkpoint {stage name} {
    set folder $::build_dir/$stage
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
}

set revision_hooks [expr {[info exists ::env(REVISION_HOOKS)] ? $::env(REVISION_HOOKS) : ""}]

# Timing at the slow corner with the mode func SDC. The platform's clock
# wire value is 51 ohm/um; the tree is planned on M5 (19 ohm/um).
proc pnr_timing_setup {} {
    if {![file exists $::sdc_file]} {
        pnr_fail "SDC $::sdc_file not found"
    }
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    # Repairs and reports read timing as sign-off does (crosstalk, stacked
    # inputs, clock-gate enables). On the first placement of the
    # 28,254-cell netlist, 33 ps of setup slack on plain tables read
    # -97 ps under it.
    # A revision may set its own aim in a hook file of its own (REVISION_HOOKS).
    if {$::revision_hooks ne ""} {
        source $::revision_hooks
        hook_revision_timing
    } else {
        hook_signoff_timing
    }
    set_dont_use $::dont_use_cells
    if {[lsearch [pnr_netlist_flavours] R] < 0} {
        set_dont_use "*_ASAP7_75t_R"
    }
}

proc pnr_sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend srams $inst
        }
    }
    return $srams
}

proc pnr_report_file {stage name} {
    set folder $::build_dir/$stage/reports
    file mkdir $folder
    return $folder/$name
}

# Corners and modes after placement
# func at SS, FF and TT (TT for the clock-pin slew), shift at SS and FF for the hold of the scan chains.
set sdc_shift [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/${design}_shift.sdc"}]
set extraction_rules $platform_dir/rcx_patterns.rules
# Flat timing at the SoC reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 6
# M1 carries the cell pins and rails; M8 and M9 are left to the SoC's grid.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]

proc corner_library_files {corner} {
    set tag [string toupper $corner]
    set files {}
    foreach flavour [lsort -unique [concat [pnr_netlist_flavours] R]] {
        foreach group {AO_VT_X_nldm_211120.lib.gz INVBUF_VT_X_nldm_220122.lib.gz OA_VT_X_nldm_211120.lib.gz
                       SEQ_VT_X_nldm_220123.lib SIMPLE_VT_X_nldm_211120.lib.gz} {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT ${flavour}VT X $tag] $group]
        }
    }
    lappend files $::platform_dir/lib/NLDM/$::sram_master.lib
    return $files
}

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_library_files $corner] {
            read_liberty -corner $corner $file
        }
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

# Loads a checkpoint after placement with both modes and the three corners. The SDC is read before and after
# the tree flag, since port budgets count from the built tree.
proc pnr_read_timed_checkpoint {path} {
    read_corner_libraries {ss ff tt}
    if {![file exists $path]} {
        pnr_fail "checkpoint $path not found"
    }
    read_db $path
    set_mode func
    set ::clock_tree_built 0
    pnr_timing_setup
    read_sdc -mode shift $::sdc_shift
    foreach corner {ss ff} {
        define_scene shift_$corner -mode shift -liberty [corner_library_files $corner]
    }
    set_mode func
}

# Stage reports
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

# Router checks: DRC markers and wiring faults of the routed database
proc pnr_route_checks {stage} {
    hook_check_drc [pnr_report_file $stage drc.rpt]
    set markers [[ord::get_db_block] findMarkerCategory DRC]
    if {$markers eq "NULL"} {
        pnr_fail "the DRC check left no marker category"
    }
    return [list [$markers getMarkerCount] [hook_wiring_faults]]
}

set filler_masters {}
foreach flavour {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

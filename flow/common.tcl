# Shared settings and procedures of the place-and-route stages of uist_tmc.

set design uist_tmc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_func.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $thread_count

# Cells and masters
set sram_master fakeram7_256x32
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
    set_signoff_aim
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

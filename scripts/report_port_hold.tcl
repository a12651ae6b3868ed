# Hold slack at the port registers of uist_tmc at FF in mode func, on the routed layout with signoff's FF
# parasitics: what the block leaves to the SoC's flat timing at each port. Runs in openroad.

source flow/common.tcl

set def_file $build_dir/eco/$design.def
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]
set spef_file $signoff_dir/parasitics/FF.spef
set report_dir $build_dir/reports
set report_file $report_dir/port_hold.txt
set lib_dir $platform_dir/lib/NLDM

# Inputs
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$sram_master.lef
set liberty_files {}
foreach flavour {L R SL} {
    foreach group {AO_VT_FF_nldm_211120.lib.gz INVBUF_VT_FF_nldm_220122.lib.gz OA_VT_FF_nldm_211120.lib.gz
                   SEQ_VT_FF_nldm_220123.lib SIMPLE_VT_FF_nldm_211120.lib.gz} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[string map [list VT ${flavour}VT] $group]
    }
}
lappend liberty_files $lib_dir/$sram_master.lib
foreach file [concat [list $def_file $sdc_file $spef_file] $lef_files $liberty_files] {
    if {![file isfile $file]} {
        pnr_fail "input $file not found"
    }
}

# Routed design at FF
foreach file $lef_files {
    read_lef $file
}
foreach file $liberty_files {
    read_liberty $file
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst hold path of each port
proc worst_hold {direction port} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] != 1} {
        return {}
    }
    set end [lindex $ends 0]
    set pins [[$end path] pins]
    set register [expr {$direction eq "in" ? [lindex $pins 0] : [lindex $pins end]}]
    return [list [expr {[$end slack] * 1e12}] [string map {\\ {}} [get_full_name $register]]]
}

set lines [list "PORT_HOLD inputs def $def_file spef $spef_file sdc $sdc_file corner FF (clock_tree_built 1)"]
set untimed {}
foreach direction {in out} {
    set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
        set name [get_full_name $port]
        if {$name eq "scan_en"} {
            continue
        }
        set worst [worst_hold $direction $port]
        if {![llength $worst]} {
            lappend untimed $name
            continue
        }
        lassign $worst slack register
        lappend lines [format "PORT %s %s hold_slack_ps %.1f register %s" $direction $name $slack $register]
    }
}
if {[llength $untimed]} {
    pnr_fail "ports with no timed hold path at FF: $untimed"
}

# Worst of each port or bus
set worst [dict create]
foreach line [lrange $lines 1 end] {
    lassign $line - direction name - slack
    set base [regsub {\[.*} $name {}]
    if {![dict exists $worst $base] || $slack < [dict get $worst $base]} {
        dict set worst $base $slack
    }
}
dict for {base slack} $worst {
    lappend lines [format "PORT_HOLD %s worst_hold_slack_ps %.1f" $base $slack]
}

file mkdir $report_dir
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

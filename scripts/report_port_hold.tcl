# Hold slack at the port registers of uist_tmc at FF in mode func, on the routed layout with signoff's FF
# parasitics: what the block leaves to the SoC's flat timing at each port. Runs in openroad.

source scripts/routed_design.tcl

set report_dir $build_dir/reports
set report_file $report_dir/port_hold.txt
lassign [load_routed_design ff] def_file spef_file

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

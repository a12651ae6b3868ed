# Parity check of uist_tmc_parity on the routed layout with signoff's parasitics: the worst setup path at SS or the
# worst hold path at FF (CORNER=ss or ff, one corner a session) into the S9 flag and into table_error, in full.
# Runs in openroad.

source scripts/routed_design.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set delay [dict get {ss max ff min} $corner]
set report_dir $build_dir/reports
set report_file $report_dir/parity_check_$corner.txt
lassign [load_routed_design $corner] def_file spef_file

# Ends
set flag [get_pins -quiet {u_lut.s9_perr*/D}]
set port [get_ports -quiet table_error]
if {[llength $flag] != 1 || [llength $port] != 1} {
    pnr_fail "no single u_lut.s9_perr D pin or no table_error port in $def_file"
}

set lines [list "PARITY inputs def $def_file spef $spef_file sdc $sdc_file corner [string toupper $corner]"]
set ends [list flag $flag table_error $port]
foreach {name end} $ends {
    set paths [find_timing_paths -to $end -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
        pnr_fail "no timed path to $name at [string toupper $corner]"
    }
    lappend lines [format "PARITY %s %s_slack_ps %.1f" $name [dict get {max setup min hold} $delay] \
        [expr {[[lindex $paths 0] slack] * 1e12}]]
}

file mkdir $report_dir
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
foreach {name end} $ends {
    report_checks -to $end -path_delay $delay -fields {capacitance slew fanout} -digits 1 >> $report_file
}
puts [join $lines \n]

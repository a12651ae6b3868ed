# Setup at SS on the grade's worst endpoints in the margin reading, beside the same endpoints in sign-off's
# reading: the routed layout with signoff's SS parasitics and the grade's func SDC. Runs in openroad.

source scripts/routed_design.tcl

set report_dir $build_dir/reports
set report_file $report_dir/margin_compare.txt
set ends_file $build_dir/eco/reports/margin_setup_ends.rpt
if {![file isfile $ends_file]} {
    pnr_fail "no margin report $ends_file"
}
lassign [load_routed_design ss] def_file spef_file

# Endpoints of the swap stage's report, with their slack in the margin reading
set handle [open $ends_file r]
set ends {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line match pin slack]} {
        lappend ends [list $pin $slack]
    }
}
close $handle
if {[llength $ends] < 10} {
    pnr_fail "only [llength $ends] endpoints read from $ends_file"
}

set lines [list "MARGIN inputs def $def_file spef $spef_file sdc $sdc_file corner SS (setup, func)"]
set largest 0.0
foreach entry $ends {
    lassign $entry name margin
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        pnr_fail "endpoint $name not found"
    }
    set found [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 1} {
        pnr_fail "no timed setup path to $name"
    }
    set signoff [expr {[[lindex $found 0] slack] * 1e12}]
    set largest [expr {max($largest, abs($signoff - $margin))}]
    lappend lines [format "ENDPOINT %s margin_ps %.1f signoff_ps %.1f difference_ps %.1f" $name $margin $signoff [expr {$signoff - $margin}]]
}
lappend lines [format "MARGIN endpoints %d worst_margin_ps %.1f worst_signoff_ps %.1f" [llength $ends] \
    [tcl::mathfunc::min {*}[lmap entry $ends { lindex $entry 1 }]] [expr {[sta::worst_slack_cmd max] * 1e12}]]

file mkdir $report_dir
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Leakage of uist_tmc at SS on the routed layout with signoff's SS parasitics, by threshold flavour and in total.
# Leakage needs no activity. Runs in openroad.

source scripts/routed_design.tcl

set report_dir $build_dir/reports
set report_file $report_dir/leakage.txt
lassign [load_routed_design ss] def_file spef_file

with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text match internal switching leakage total]} {
    pnr_fail "no Total row in report_power"
}

# Per flavour, from each instance's leakage; fillers, taps and decaps have none
set flavours [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
        continue
    }
    set flavour [expr {[regexp {_ASAP7_75t_(L|R|SL)$} $master match found] ? $found : "other"}]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    dict set flavours $flavour [expr {[dict get $flavours $flavour] + $power}]
    dict incr counts $flavour
}
set lines [list "LEAKAGE inputs def $def_file spef $spef_file corner SS"]
set sum 0.0
dict for {flavour power} $flavours {
    lappend lines [format "FLAVOUR %s cells %d leakage_mw %.4f" $flavour [dict get $counts $flavour] [expr {$power * 1e3}]]
    set sum [expr {$sum + $power}]
}
if {abs($sum - $leakage) > 0.01 * $leakage} {
    pnr_fail "the instances' leakage ($sum W) differs from report_power's total ($leakage W)"
}
lappend lines [format "LEAKAGE total_mw %.4f" [expr {$leakage * 1e3}]]

file mkdir $report_dir
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

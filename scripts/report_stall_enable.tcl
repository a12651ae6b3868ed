# Stall-enable report of uist_tmc: data arrival, required time and slack at SS of every clock gate enable on the
# routed design, with each gate's distance from the out_ready port. Runs in openroad, as signoff's timing does.

source scripts/routed_design.tcl

set report_dir $build_dir/reports
set report_file $report_dir/stall_enable.txt
lassign [load_routed_design ss] def_file spef_file liberty_count
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set parasitics "spef $spef_file (signoff)"

# Every net with a load has parasitics; the drivers left bare are outputs that drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation match bare_count]} {
    pnr_fail "no count in report_parasitic_annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation match partial_count] || $partial_count > 0} {
    pnr_fail "partly annotated drivers in report_parasitic_annotation"
}
set bare_drivers [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $bare_drivers] != 2 * $bare_count} {
    pnr_fail "report_parasitic_annotation lists [expr {[llength $bare_drivers] / 2}] of $bare_count unannotated drivers"
}
foreach {line driver} $bare_drivers {
    set term [expr {[string first / $driver] >= 0 ? [$block findITerm $driver] : [$block findBTerm $driver]}]
    if {$term eq "NULL"} {
        pnr_fail "unannotated driver $driver is not in the design"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        pnr_fail "net [$net getName] has a load and no parasitics"
    }
}

# Clock gates
# A sample-path gate is enabled by pipe_en, so out_ready is in the fan-in of its ENA; the SRAM gates are named
# by their tmc_lut instances.
set out_ready [$block findBTerm out_ready]
if {$out_ready eq "NULL"} {
    pnr_fail "no port out_ready in $def_file"
}
set port_box [$out_ready getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins -quiet "$name/ENA"]
    if {[llength $pin] != 1} {
        pnr_fail "no ENA pin on clock gate $name"
    }
    set plain_name [string map {\\ {}} $name]
    if {[string match {u_lut.u_gate_ram_*} $plain_name]} {
        set kind sram
    } elseif {"out_ready" in [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]} {
        set kind sample
    } else {
        pnr_fail "clock gate $plain_name is neither an SRAM gate nor enabled from out_ready"
    }
    set enable_box [[$inst findITerm ENA] getBBox]
    set enable_x [expr {([$enable_box xMin] + [$enable_box xMax]) / 2.0}]
    set enable_y [expr {([$enable_box yMin] + [$enable_box yMax]) / 2.0}]
    set distance [expr {(abs($enable_x - $port_x) + abs($enable_y - $port_y)) / $dbu}]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        pnr_fail "no timed path to $plain_name/ENA"
    }
    set end [lindex $ends 0]
    set start [string map {\\ {}} [get_full_name [lindex [[$end path] pins] end]]]
    lappend gates [list $plain_name $kind $distance [expr {[$end data_arrival_time] * 1e12}] \
        [expr {[$end data_required_time] * 1e12}] [expr {[$end slack] * 1e12}] $start]
}
if {![llength $gates]} {
    pnr_fail "no clock gate found in $def_file"
}

set kinds [lmap gate $gates { lindex $gate 1 }]
set sram_gate_count [llength [lsearch -all $kinds sram]]
if {$sram_gate_count != [llength [pnr_sram_instances]]} {
    pnr_fail "found $sram_gate_count SRAM clock gates for [llength [pnr_sram_instances]] SRAMs"
}

# Report
set lines [list [join [list "STALL inputs def $def_file" \
    "lef asap7 tech, L R SL cells, $sram_master" \
    "liberty SS LVT RVT SLVT ([expr {$liberty_count - 1}] files), $sram_master.lib" \
    "sdc $sdc_file (clock_tree_built 1, propagated clocks)" \
    "$parasitics;" \
    "distance_um is Manhattan from the out_ready pin to the ENA pin"]]]

proc gate_fields {gate} {
    lassign $gate name - distance arrival - slack
    return [format "%s distance_um %.1f arrival_ps %.1f slack_ps %.1f" $name $distance $arrival $slack]
}
foreach gate [lsort -real -index 5 $gates] {
    lassign $gate name kind distance arrival required slack start
    lappend lines [format "GATE %s kind %s distance_um %.1f arrival_ps %.1f required_ps %.1f slack_ps %.1f from %s" \
        $name $kind $distance $arrival $required $slack $start]
}
lappend lines [format "STALL gates %d sample %d sram %d" [llength $gates] [llength [lsearch -all $kinds sample]] $sram_gate_count]
lappend lines "STALL farthest_gate [gate_fields [lindex [lsort -real -decreasing -index 2 $gates] 0]]"
lappend lines "STALL worst_gate [gate_fields [lindex [lsort -real -index 5 $gates] 0]]"

file mkdir $report_dir
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

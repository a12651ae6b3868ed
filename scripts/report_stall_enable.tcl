# Stall-enable report of uist_tmc: data arrival, required time and slack at SS of every clock gate enable on the
# routed design, with each gate's distance from the out_ready port. Runs in openroad, as signoff's timing does.

source flow/common.tcl

set def_file $build_dir/eco/$design.def
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]
set spef_file $signoff_dir/parasitics/SS.spef
set report_dir $build_dir/reports
set report_file $report_dir/stall_enable.txt
set lib_dir $platform_dir/lib/NLDM

# Inputs
# All three Vt families at SS: repair may leave any of them in the final layout.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$sram_master.lef
set liberty_files {}
foreach flavour {L R SL} {
    foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                   SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[string map [list VT ${flavour}VT] $group]
    }
}
lappend liberty_files $lib_dir/$sram_master.lib
foreach file [concat [list $def_file $sdc_file $spef_file] $lef_files $liberty_files] {
    if {![file isfile $file]} {
        pnr_fail "input $file not found"
    }
}

# Routed design
foreach file $lef_files {
    read_lef $file
}
foreach file $liberty_files {
    read_liberty $file
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics
# signoff's SS extraction of this layout: the make target runs after the sign-off run on the same DEF.
read_spef $spef_file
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

# Constraints
# With the tree built the SDC sets the port budgets against the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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
    "liberty SS LVT RVT SLVT ([expr {[llength $liberty_files] - 1}] files), $sram_master.lib" \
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

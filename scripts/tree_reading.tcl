# Tree-stage reading: runs a level's clock-tree stage (flow/lp_cts.tcl) up to its timing repair and reads the setup
# at SS there, before any repair: the worst path, and the named path (READ_FROM to READ_TO) with its launch and
# capture clock arrival, the start register's drive, load and net length, and where the start register, its
# loads and the end register sit. The stage's repair is replaced by the reading, so the stage script itself is
# read unchanged. BUILD_DIR is a scratch folder with a copy of the level's placed database under place/, since the
# stage writes its chain report there. REPORT names the output file.

foreach name {READ_FROM READ_TO REPORT} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

proc reading_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        puts "ERROR: instance $name not found"
        exit 1
    }
    return $inst
}

proc tree_reading {} {
    set handle [open $::env(REPORT) w]
    set from [get_pins -quiet "[string map {[ \\[ ] \\]} $::env(READ_FROM)]/CLK"]
    set to [get_pins -quiet "[string map {[ \\[ ] \\]} $::env(READ_TO)]/D"]
    if {[llength $from] != 1 || [llength $to] != 1} {
        puts $handle "TREE no single register $::env(READ_FROM) or $::env(READ_TO)"
        close $handle
        puts "ERROR: no single register $::env(READ_FROM) or $::env(READ_TO)"
        exit 1
    }
    set scene [lindex [sta::scenes] 0]
    puts $handle [format "TREE worst_setup_ps %.1f scene %s" [expr {[sta::worst_slack_scene $scene max] * 1e12}] [$scene name]]
    with_output_to_variable text [list report_checks -from $from -to $to -scenes ss -path_delay max -digits 1]
    set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {![regexp {([-0-9.]+)\s+slack} $text match slack] || [llength $delays] != 4} {
        puts $handle "TREE no timed path from $::env(READ_FROM) to $::env(READ_TO)"
        close $handle
        puts "ERROR: no timed path from $::env(READ_FROM) to $::env(READ_TO)"
        exit 1
    }
    puts $handle [format "TREE path_slack_ps %s launch_clock_ps %s capture_clock_ps %s" $slack [lindex $delays 1] [lindex $delays 3]]
    # Start register: drive, load and net
    set block [ord::get_db_block]
    set start [reading_inst $::env(READ_FROM)]
    set end [reading_inst $::env(READ_TO)]
    set q [$start findITerm QN]
    set net [$q getNet]
    set bbox [$net getTermBBox]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [[$iterm getInst] getName]
        }
    }
    puts $handle [format "TREE start %s master %s net %s sinks %d bbox_um %.2f x %.2f" $::env(READ_FROM) \
        [[$start getMaster] getName] [$net getName] [llength $sinks] \
        [expr {[$bbox getDX] / 1000.0}] [expr {[$bbox getDY] / 1000.0}]]
    foreach inst [list $start $end] {
        lassign [$inst getLocation] x y
        puts $handle [format "TREE place %s %s x_um %.2f y_um %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    # Registers of the two stages: count and centre
    foreach {label pattern} {s7_h u_lane.s7_h* s8 u_lane.s8_*} {
        set count 0
        set sx 0.0
        set sy 0.0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count > 0} {
            puts $handle [format "TREE registers %s count %d centre_um %.2f %.2f" $label $count \
                [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]]
        }
    }
    close $handle
    report_checks -from $from -to $to -scenes ss -path_delay max -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $::env(REPORT)
    report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} \
        -digits 1 >> $::env(REPORT)
    puts "TREE reading in $::env(REPORT)"
    exit 0
}

# The stage's repair_timing call is where the reading stands
rename repair_timing stage_repair_timing
proc repair_timing {args} {
    tree_reading
}
source flow/lp_cts.tcl
puts "ERROR: the stage ended without reaching its timing repair"
exit 1

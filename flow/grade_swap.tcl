# 1.2288 GHz grade: threshold swap on the routed release 1.1 database at 813.8 ps. Cell masters change between
# the LVT, SLVT and RVT flavours of one footprint; no cell is added, removed or moved, and no wire changes.

source flow/common.tcl
foreach hooks {PNR_ECO_HOOKS PNR_GRADE_HOOKS} {
    if {![info exists ::env($hooks)] || ![file exists $::env($hooks)]} {
        pnr_fail "$hooks does not name a hook file of the layout tool"
    }
    source $::env($hooks)
}

set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/uist_tmc_eco1/eco1"}]
set out_dir $build_dir/swap
file mkdir $out_dir

# Every flavour at every corner
# The start netlist holds no SLVT cell, and the flow reads only the netlist's flavours. A swapped cell would
# then have no arcs, and its paths would drop out of the reading.
proc pnr_netlist_flavours {} {
    return {L R SL}
}

pnr_read_timed_checkpoint $start_dir/$design.odb
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
foreach corner {ss ff tt} {
    puts "SWAP liberty $corner [lmap file [corner_library_files $corner] { file tail $file }]"
}

# Liberty cells
# Every instance with a signal pin must have a cell in each corner's libraries; taps, fillers and decaps have none.
proc liberty_check {} {
    set missing {}
    foreach corner {ss ff tt} {
        set tag _[string toupper $corner]_
        set names [dict create]
        foreach library [get_libs *] {
            set library_name [get_name $library]
            if {[string first $tag $library_name] >= 0 || $library_name eq $::sram_master} {
                foreach cell [get_lib_cells $library_name/*] {
                    dict set names [get_name $cell] 1
                }
            }
        }
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $names [$master getName]]} {
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    lappend missing "$corner [$inst getName] [$master getName]"
                    break
                }
            }
        }
    }
    if {[llength $missing]} {
        pnr_fail "[llength $missing] instance-corner pairs without a Liberty cell: [lrange $missing 0 4]"
    }
    puts "SWAP liberty_check every instance with a signal pin has a Liberty cell at ss, ff and tt"
}
liberty_check

# Readings
# flow: the aim at sign-off that the database carries. eco: as sign-off's timer reads. margin: the layout tool's
# crosstalk term alone, which sign-off leaves out by grounding couplings; the swap aims at this one.
proc reading {name} {
    switch -- $name {
        flow { hook_eco_release_timing }
        eco { hook_eco_plain_timing }
        margin { hook_margin_timing }
        default { pnr_fail "unknown reading $name" }
    }
}

proc slack_ps {scene side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}

proc report_readings {stage} {
    foreach name {flow eco margin} {
        reading $name
        set line "SWAP $stage reading $name"
        foreach scene {ss ff tt} {
            append line [format " %s %.1f/%.1f" $scene [slack_ps $scene max] [slack_ps $scene min]]
        }
        puts "$line (setup/hold ps)"
    }
}

# Worst setup at SS by path class
set srams [get_cells -filter "ref_name == $sram_master" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set sample_gates [get_cells -filter "ref_name =~ ICG*" g_stage*]
set path_classes [list \
    power_unit [list -to [get_pins u_power.*/D]] \
    filter_loops [list -to [get_pins u_state.*/D]] \
    index [list -to [get_pins u_index.*/D]] \
    table [list -to [get_pins u_lut.*/D]] \
    interpolation [list -to [get_pins u_interp.*/D]] \
    lanes [list -to [get_pins u_lane.*/D]] \
    gain [list -to [get_pins u_gain.*/D]] \
    sram_read [list -from $srams] \
    sram_inputs [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    input_ports [list -from [all_inputs -no_clocks]] \
    output_ports [list -to [all_outputs]] \
    clock_gate_enables [list -to [get_pins -of_objects $clock_gates -filter "name == ENA"]] \
    stall_enable [list -from [get_ports out_ready] -to [get_pins -of_objects $sample_gates -filter "name == ENA"]]]

proc report_classes {stage} {
    set file [pnr_report_file swap ${stage}_classes.txt]
    set handle [open $file w]
    foreach name {flow eco margin} {
        reading $name
        foreach {class options} $::path_classes {
            set ends [find_timing_paths -path_delay max -scenes ss {*}$options -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                pnr_fail "no timed path in class $class"
            }
            set end [lindex $ends 0]
            set line [format "SWAP %s class %s %s %.1f ps to %s" $stage $name $class [expr {[$end slack] * 1e12}] \
                [get_full_name [$end endpoint]]]
            puts $handle $line
            puts $line
        }
    }
    close $handle
}

hook_extract_for_timing $extraction_rules
set ::clock_tree_built 1
read_modes
report_readings start
report_classes start

# Cells that keep their masters
# The tree's buffers and clock gates, the SRAMs and the tie cells; flops may swap.
set fixed_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        dict set fixed_cells [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set fixed_cells [$inst getName] 1
        }
    }
}

# Start state, to prove that only masters change
set start_state [dict create]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }]]
}

proc flavour_of {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master match base flavour]} {
        return [list "" ""]
    }
    return [list $base $flavour]
}

# SLVT share as the own check counts it: logic cells, with taps, fillers and decaps left out
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]
            || ![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master match flavour]} {
            continue
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc swap_cell {inst_name flavour} {
    set inst [$::block findInst $inst_name]
    lassign [flavour_of [[$inst getMaster] getName]] base from
    if {$base eq ""} {
        pnr_fail "$inst_name has no threshold flavour"
    }
    replace_cell [sta::db_inst_to_sta $inst] ${base}_ASAP7_75t_$flavour
    if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_$flavour"} {
        pnr_fail "$inst_name did not take ${base}_ASAP7_75t_$flavour"
    }
}

# Swap rounds
# Each round takes the worst path to every endpoint that misses setup in the margin reading, and swaps the
# slowest LVT cells of each path to SLVT until their expected gain covers the miss. A swap is expected to gain
# about an eighth of the cell's delay (the worst path of the start gained 110 ps from 25 cells, 15%). A cell
# whose output has little hold slack in the sign-off reading keeps its flavour, because the swap speeds up its
# short paths too.
set setup_target_ps [expr {[info exists ::env(SWAP_SETUP_TARGET_PS)] ? $::env(SWAP_SETUP_TARGET_PS) : 2.0}]
set hold_floor_ps [expr {$hold_margin + 0.5}]
set hold_room_ps 15.0
set gain_share 0.12
set slvt_cap_pct 23.0
set max_rounds 20
set blocked [dict create]
set swapped [dict create]

proc path_cells {end} {
    set cells {}
    set previous ""
    foreach point [$end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
            set inst [get_cells -of_objects $pin]
            lappend cells [list [[sta::sta_to_db_inst $inst] getName] $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $cells
}

proc eligible {inst_name} {
    if {[dict exists $::fixed_cells $inst_name] || [dict exists $::blocked $inst_name]} {
        return 0
    }
    set inst [$::block findInst $inst_name]
    return [expr {[lindex [flavour_of [[$inst getMaster] getName]] 1] eq "L"}]
}

proc hold_violations {} {
    set ends {}
    foreach scene {ss ff tt} {
        lappend ends {*}[find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::hold_floor_ps]
    }
    return $ends
}

for {set round 1} {$round <= $max_rounds} {incr round} {
    reading margin
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_target_ps -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]

    # Choice on the margin reading
    set chosen [dict create]
    set stuck 0
    foreach end $ends {
        set need [expr {$setup_target_ps - [$end slack] * 1e12}]
        set options {}
        foreach cell [path_cells $end] {
            lassign $cell inst_name pin delay
            if {[dict exists $chosen $inst_name]} {
                set need [expr {$need - $gain_share * $delay}]
            } elseif {[eligible $inst_name]} {
                lappend options $cell
            }
        }
        foreach cell [lsort -real -decreasing -index 2 $options] {
            if {$need <= 0} {
                break
            }
            lassign $cell inst_name pin delay
            dict set chosen $inst_name $pin
            set need [expr {$need - $gain_share * $delay}]
        }
        if {$need > 0} {
            incr stuck
        }
    }

    # Hold room of the chosen cells in the sign-off reading
    reading eco
    set low_hold 0
    dict for {inst_name pin} $chosen {
        if {[get_property $pin slack_min] < $hold_room_ps} {
            dict unset chosen $inst_name
            dict set blocked $inst_name 1
            incr low_hold
        }
    }
    dict for {inst_name pin} $chosen {
        swap_cell $inst_name SL
        dict set swapped $inst_name SL
    }

    # Hold after the round: a swapped cell on a path under the floor goes back, or else a cell of that path
    # with setup room becomes RVT
    set restored 0
    set slowed 0
    foreach end [hold_violations] {
        set cells [path_cells $end]
        set mended 0
        foreach cell $cells {
            set inst_name [lindex $cell 0]
            if {[dict exists $swapped $inst_name] && [dict get $swapped $inst_name] eq "SL"} {
                swap_cell $inst_name L
                dict unset swapped $inst_name
                dict set blocked $inst_name 1
                incr restored
                set mended 1
            }
        }
        if {!$mended} {
            foreach cell $cells {
                lassign $cell inst_name pin delay
                if {[eligible $inst_name] && [get_property $pin slack_max] > 50.0} {
                    swap_cell $inst_name R
                    dict set swapped $inst_name R
                    dict set blocked $inst_name 1
                    incr slowed
                    break
                }
            }
        }
    }
    puts [format "SWAP round %d misses %d worst_ps %.1f stuck_paths %d to_slvt %d kept_for_hold %d back_to_lvt %d to_rvt %d slvt_pct %.2f" \
        $round [llength $ends] $worst $stuck [dict size $chosen] $low_hold $restored $slowed [slvt_share]]
    if {[slvt_share] > $slvt_cap_pct} {
        puts "SWAP stopped: SLVT share over $slvt_cap_pct%"
        break
    }
    if {[dict size $chosen] == 0 && $restored == 0 && $slowed == 0} {
        puts "SWAP stopped: no cell left to swap on the missing paths"
        break
    }
}

# Result
set counts [dict create L>SL 0 L>R 0 other 0]
dict for {inst_name state} $start_state {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        pnr_fail "instance $inst_name was removed"
    }
    lassign $state master location orient status nets
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        pnr_fail "instance $inst_name moved"
    }
    if {[lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }] ne $nets} {
        pnr_fail "instance $inst_name was rewired"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        set key "[lindex [flavour_of $master] 1]>[lindex [flavour_of $now] 1]"
        dict incr counts [expr {[dict exists $counts $key] ? $key : "other"}]
    }
}
if {[llength [$block getInsts]] != [dict size $start_state]} {
    pnr_fail "the swap added cells"
}
if {[dict get $counts other]} {
    pnr_fail "[dict get $counts other] cells changed other than LVT to SLVT or RVT"
}
puts [format "SWAP cells_to_slvt %d cells_to_rvt %d slvt_pct %.2f" [dict get $counts L>SL] [dict get $counts L>R] [slvt_share]]

report_readings final
report_classes final
reading margin
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end \
    > [pnr_report_file swap margin_setup_ends.rpt]
report_checks -path_delay max -scenes ss -fields {slew capacitance} -digits 1 > [pnr_report_file swap margin_setup_worst.rpt]
reading eco
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end \
    > [pnr_report_file swap eco_hold_ff_ends.rpt]

# Checks
check_placement
lassign [pnr_route_checks swap] drc_count wiring_faults
puts "SWAP drc_markers $drc_count wiring_faults $wiring_faults"

# Database with the release's timing setting, as release 1.1 was written
hook_eco_release_timing
pnr_write_checkpoint swap $design
write_verilog -remove_cells $filler_masters $out_dir/$design.v
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the swap left $drc_count DRC markers and $wiring_faults wiring faults"
}

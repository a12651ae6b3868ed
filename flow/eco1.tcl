# ECO 1 on the routed release 1.0 database: new cells at the record valid bits so that a table write clears only
# the records of the set it writes. Release 1.0 has no spare cells, so this is a functional ECO with new
# base-layer cells. Start cells keep their places; only the touched nets are routed again.

source flow/common.tcl
if {![info exists ::env(PNR_ECO_HOOKS)] || ![file exists $::env(PNR_ECO_HOOKS)]} {
    pnr_fail "PNR_ECO_HOOKS does not name the layout tool's ECO hook file"
}
source $::env(PNR_ECO_HOOKS)

set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/$design/eco"}]
set out_dir $build_dir/eco1
set edits_file $out_dir/edits.txt
file mkdir $out_dir

# Load the release 1.0 database
pnr_read_timed_checkpoint $start_dir/$design.odb
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]

# Timing as sign-off reads it
# The database carries the flow's aim at sign-off, which reads setup at SS 64 ps below sign-off on this
# layout (run record: timing reading of the ECO stage). The ECO times without it, on its own extraction,
# and puts it back before the checkpoint, so that the views are written as release 1.0's were.
proc eco_timing {stage} {
    hook_extract_for_timing $::extraction_rules
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set ::clock_tree_built 1
        read_modes
    }
    hook_eco_plain_timing
    report_stage $stage
}

proc misses {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach side {max min} kind {setup hold} {
            set slack [sta::worst_slack_scene $scene $side]
            if {$slack < 0} {
                lappend found [format "%s %s %.1f ps" $kind [$scene name] [expr {$slack * 1e12}]]
            }
        }
    }
    foreach kind {slew capacitance fanout} {
        set count [sta::max_${kind}_violation_count]
        if {$count > 0} {
            lappend found "$kind limit at $count pins"
        }
    }
    return $found
}

eco_timing eco1_start

# Names in the database escape the brackets of bus bits
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        pnr_fail "instance $name not found"
    }
    return $inst
}

proc db_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

# Edit list
set handle [open $edits_file r]
set edits [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|\s*$)}]
close $handle

# Start cells and connections
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set start_connections [dict create]
foreach net [$block getNets] {
    dict set start_connections [$net getName] [net_pins $net]
}

# Room beside the records
# Fillers within a few microns and rows of each register that gets a new cell make way; the gaps that the
# new cells leave are filled again after routing.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {round(2.0 * $dbu)}]
set window_y [expr {round(0.54 * $dbu)}]
set windows {}
foreach edit $edits {
    if {[lindex $edit 0] eq "cell"} {
        lassign [[db_inst [lindex $edit 3]] getLocation] x y
        lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
    }
}
set removed_fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed_fillers
            break
        }
    }
}

global_route -start_incremental

# Gate-level change
set new_cells {}
foreach edit $edits {
    switch -- [lindex $edit 0] {
        cell {
            lassign $edit - name master_name beside
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                pnr_fail "master $master_name not found"
            }
            set inst [odb::dbInst_create $block $master $name]
            lassign [[db_inst $beside] getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
        }
        connect {
            lassign $edit - name pin net_name
            [[db_inst $name] findITerm $pin] connect [db_net $net_name]
        }
        move {
            lassign $edit - name pin net_name
            set iterm [[db_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [db_net $net_name]
        }
        default {
            pnr_fail "unread edit: $edit"
        }
    }
}
global_connect

# Placement of the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    pnr_fail "start cells moved: [lrange $moved 0 9]"
}

# Wires of the touched nets
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_connections $name] || [dict get $start_connections $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO1 new_cells [llength $new_cells] removed_fillers $removed_fillers rerouted_nets [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc [pnr_report_file eco1 drc_route.rpt] {*}$route_args

# Fill
filler_placement -prefix ECO1_FILLER_ $filler_masters
global_connect

# Timing of the changed layout, and a repair only where a path misses
eco_timing eco1_routed
report_checks -scenes ss -path_delay max -through [get_cells eco1_cell_*] -format end \
    > [pnr_report_file eco1 new_cells_setup.rpt]
report_checks -scenes ff -path_delay min -through [get_cells eco1_cell_*] -format end \
    > [pnr_report_file eco1 new_cells_hold.rpt]
set found [misses]
if {[llength $found]} {
    puts "ECO1 repairs [join $found {; }]"
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
    }
    set wired [dict create]
    foreach net [$block getNets] {
        dict set wired [$net getName] [net_pins $net]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -hold_margin $hold_margin
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $before $name] 1]
        }
    }
    # A resized or moved cell keeps its connections, but its pins may no longer meet the wires.
    set repaired [dict create]
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] master status location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            incr changed_cells
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                    dict set repaired [[$pin getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net])} {
            dict set repaired $name 1
        }
    }
    foreach name [dict keys $repaired] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set moved_cells [llength [lmap {name entry} $before {
        set inst [$block findInst $name]
        expr {$inst ne "NULL" && [lindex $entry 2] ne [$inst getLocation] ? 1 : [continue]}
    }]]
    # The frozen placement of sign-off rejects a start cell that moved, so the log names the count.
    puts "ECO1 repair resized_or_moved_cells $changed_cells moved_start_cells $moved_cells rerouted_nets [dict size $repaired]"
    global_route -end_incremental
    detailed_route -output_drc [pnr_report_file eco1 drc_repair.rpt] {*}$route_args
    filler_placement -prefix ECO1_FILLER_ $filler_masters
    global_connect
    eco_timing eco1_repaired
} else {
    puts "ECO1 no timing miss: no repair"
}

# Checks
check_placement
lassign [pnr_route_checks eco1] drc_count wiring_faults
puts "ECO1 drc_markers $drc_count wiring_faults $wiring_faults"

# Views, with the release's timing setting back in the database
hook_eco_release_timing
pnr_write_checkpoint eco1 $design
write_verilog -remove_cells $filler_masters $out_dir/$design.v
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the ECO left $drc_count DRC markers and $wiring_faults wiring faults"
}

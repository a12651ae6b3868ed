# ECO of uist_tmc: times the finished layout on its own extraction at every corner and mends setup, hold, slew
# and load misses by sizing and buffers with incremental global and detailed routing. Without a miss it passes
# the finished database through unchanged.

source flow/common.tcl

set in_dir $build_dir/final
set out_dir $build_dir/eco
file mkdir $out_dir

# Load the finished design
pnr_read_timed_checkpoint $in_dir/$design.odb
set_extraction_rules_file $extraction_rules

# Parasitics
# The stage's own extraction, with the rules that sign-off extracts with. It depends only on the database, so a
# rebuild repeats it; sign-off's SPEF of an earlier run is not read.
hook_extract_for_timing $extraction_rules
puts "ECO parasitics from own extraction of $in_dir/$design.odb"
set ::clock_tree_built 1
read_modes

# Misses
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
set found [misses]
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout > [pnr_report_file eco misses.rpt]
if {![llength $found]} {
    puts "ECO no miss: the finished views pass through unchanged"
    # file copy keeps the source's date, and make dates the stage by its outputs.
    foreach suffix {odb def v} {
        file copy -force $in_dir/$design.$suffix $out_dir/$design.$suffix
        file mtime $out_dir/$design.$suffix [clock seconds]
    }
    exit
}
puts "ECO mends [join $found {; }]"

# Cells and connections before the repair
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
remove_fillers
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# Legalisation of new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}

# Wires of changed nets
set touched [dict create]
foreach inst $changed {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changed_cells [llength $changed] rerouted_nets [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc [pnr_report_file eco drc_route.rpt] {*}$route_args

# Fill and checks
filler_placement $filler_masters
global_connect
check_placement
lassign [pnr_route_checks eco] drc_count wiring_faults
puts "ECO drc_markers $drc_count wiring_faults $wiring_faults"

# Views
pnr_write_checkpoint eco $design
write_verilog -remove_cells $filler_masters $out_dir/$design.v

# Timing after the ECO
hook_extract_for_timing $extraction_rules
set left [misses]
puts "ECO left [expr {[llength $left] ? [join $left {; }] : {no miss}}]"
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the ECO left $drc_count DRC markers and $wiring_faults wiring faults"
}

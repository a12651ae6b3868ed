# Power recovery of the parity derivative uist_tmc_parity: one pass on the routed database after the last repair
# (the ECO stage's output). Cells are sized down and repair buffers taken out where setup at SS stays at least 0 in
# the stage reading (the low-power revision's margin reading, the crosstalk term alone); hold is then repaired at
# the ends that miss, new and resized cells are legalised alone and the touched nets are rerouted incrementally, as
# the ECO stage does. A closing round on extracted wires mends the ends that the reroute leaves under 0; no other
# repair follows, so nothing sizes back what the pass gives. Clock-tree cells, clock gates, port buffers and spares
# are held by dont_touch and counted before and after the pass; the stage fails on any change.

source flow/common.tcl
if {![info exists ::env(PNR_RECOVER_HOOKS)] || ![file exists $::env(PNR_RECOVER_HOOKS)]} {
    pnr_fail "PNR_RECOVER_HOOKS does not name the layout tool's recovery hook file"
}
source $::env(PNR_RECOVER_HOOKS)

set in_dir $build_dir/eco
set out_dir $build_dir/recover
file mkdir $out_dir

# Settings
# Cells on paths with less setup slack than this at SS (ps) stay out of the pass. With every cell free, the tool's
# recovery sized 3,257 cells down on release 1.6's routed database, ended at -4.5 ps on its own estimate and was
# taken back whole; with 40 and 50 ps it was taken back too, and with 60 ps it kept 2,179 cells sized down.
set near_ps 60
# The pass gives slack down to 0 in the stage reading; hold keeps the flow's margin.
set recover_margin 0
set recover_hold_margin $hold_margin
# Damage of the stage's self-test (make parity-recover-self-test): empty_list calls the buffer removal with an
# empty list and without the dont_touch hold, as a faulty pass would, which takes out every buffer, the clock
# tree's and the ports' too; the count of the held cells must then fail the stage.
set damage [expr {[info exists ::env(RECOVER_DAMAGE)] ? $::env(RECOVER_DAMAGE) : ""}]
if {$damage ni {"" empty_list}} {
    pnr_fail "unknown damage $damage"
}

# Load the routed design
pnr_read_timed_checkpoint $in_dir/$design.odb
set_extraction_rules_file $extraction_rules
hook_extract_for_timing $extraction_rules
set ::clock_tree_built 1
read_modes
report_stage recover_in
set block [ord::get_db_block]

# Cells that the pass must leave alone, by role
proc held_role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name]} {
        return tree
    } elseif {[string match ICG* $master]} {
        return gate
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        return port
    } elseif {[string match spare_* $name]} {
        return spare
    }
    return ""
}

proc held_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set role [held_role $inst]
        if {$role ne ""} {
            dict set cells [$inst getName] [list $role [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $cells
}

proc role_counts {cells} {
    set counts [dict create tree 0 gate 0 port 0 spare 0]
    dict for {name entry} $cells {
        dict incr counts [lindex $entry 0]
    }
    return $counts
}

# Fails the stage on any held cell that is gone, new, resized or moved since the pass began
proc check_held {label} {
    set after [held_cells]
    puts "RECOVER held_$label [role_counts $after]"
    set changes 0
    dict for {name entry} $::held_before {
        if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
            incr changes
        }
    }
    dict for {name entry} $after {
        if {![dict exists $::held_before $name]} {
            incr changes
        }
    }
    if {$changes > 0} {
        pnr_fail "the pass changed $changes clock-tree, clock-gate, port-buffer or spare cells ($label)"
    }
}

# Cells by kind, for the record: repair and hold buffers by name, flops by master
proc kind_counts {} {
    set counts [dict create rebuffer 0 hold 0 remap 0]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        foreach prefix {rebuffer hold remap} {
            if {[string match ${prefix}* $name]} {
                dict incr counts $prefix
            }
        }
        if {[string match SDFH* $master] && ![string match spare_* $name]} {
            dict incr counts [regsub {_ASAP7_75t_.*} $master {}]
        }
    }
    return [lsort -stride 2 $counts]
}

set held_before [held_cells]
puts "RECOVER held_before [role_counts $held_before]"
dict for {role count} [role_counts $held_before] {
    if {$count == 0} {
        pnr_fail "no $role cell found by name or master"
    }
}
if {$damage eq ""} {
    foreach name [dict keys $held_before] {
        [$block findInst $name] setDoNotTouch 1
    }
}
puts "RECOVER kinds_before [kind_counts]"

# Cells and connections before the pass
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# Cells near the worst paths: the worst setup slack at any output pin under near_ps
set near_cells {}
set unmatched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set worst Inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        # The database keeps the brackets of bus bits escaped, which the timer's pattern takes literally
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            lappend unmatched [$inst getName]
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $near_ps} {
        $inst setDoNotTouch 1
        lappend near_cells $inst
    }
}
puts "RECOVER near_cells [llength $near_cells] below $near_ps ps"
if {[llength $unmatched]} {
    pnr_fail "[llength $unmatched] output pins not found by the timer, first [lindex $unmatched 0]"
}

# Recovery, then hold at the ends that miss
global_route -start_incremental
if {$damage eq "empty_list"} {
    set names {}
    remove_buffers {*}$names
} else {
    repair_timing -recover_power 100 -setup_margin $recover_margin
}
report_stage recover_pass
foreach inst $near_cells {
    $inst setDoNotTouch 0
}
check_held pass
hook_recover_hold $recover_hold_margin

# Legalisation of new and resized cells alone
set changed {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
        if {[dict exists $cells $name]} {
            incr resized
        } else {
            incr added
        }
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "RECOVER resized $resized added $added removed $removed"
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
puts "RECOVER changed_cells [llength $changed] rerouted_nets [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc [pnr_report_file recover drc_route.rpt] {*}$route_args

# Closing round
# The pass judges its moves on the wires it had, and the rerouted nets read a few ps worse. Ends under 0 at SS in
# the stage reading, and hold under its margin, are mended on extracted wires with rerouting; an end that meets
# keeps what the pass gave.
hook_extract_for_timing $extraction_rules
report_stage recover_routed
proc stage_misses {hold_margin} {
    set found {}
    foreach scene [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        if {$setup < 0 || $hold < $hold_margin} {
            lappend found [format "%s setup %.1f hold %.1f ps" [$scene name] $setup $hold]
        }
    }
    return $found
}
set misses [stage_misses $recover_hold_margin]
if {[llength $misses]} {
    puts "RECOVER closing_round [join $misses {; }]"
    hook_recover_close $recover_hold_margin $extraction_rules $route_args
    check_held close
}

# Fill and checks
filler_placement $filler_masters
global_connect
check_placement
lassign [pnr_route_checks recover] drc_count wiring_faults
puts "RECOVER drc_markers $drc_count wiring_faults $wiring_faults"

# Views
pnr_write_checkpoint recover $design
write_verilog -remove_cells $filler_masters $out_dir/$design.v

# Timing after the pass
hook_extract_for_timing $extraction_rules
report_stage recover
puts "RECOVER kinds_after [kind_counts]"
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the recovery left $drc_count DRC markers and $wiring_faults wiring faults"
}
set left {}
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        lappend left [$scene name]
    }
}
if {[llength $left]} {
    pnr_fail "setup or hold under 0 after the recovery in [join $left {, }]"
}

# Scan-exit ECO of the parity derivative uist_tmc_parity on the routed database after the power recovery: the two
# reset-pipeline registers leave the scan chains and become plain flops, so that they follow core_rst_n while the
# chains shift. A shift then ends with the internal reset already asserted, and no SRAM can be clocked from chain
# data before the reset takes effect.

source flow/common.tcl
if {![info exists ::env(PNR_RECOVER_HOOKS)] || ![file exists $::env(PNR_RECOVER_HOOKS)]} {
    pnr_fail "PNR_RECOVER_HOOKS does not name the layout tool's recovery hook file"
}
source $::env(PNR_RECOVER_HOOKS)

set in_dir $build_dir/recover
set out_dir $build_dir/scan_exit
file mkdir $out_dir

# Settings
# The reset pipeline by register name (tmc_ctrl's rst_a and rst)
set off_chain_pattern {^u_ctrl\.(rst_a|rst)\$_DFF_P_$}
set off_chain_count 2
# Largest drive of the plain flop
set plain_max_drive 3

# Load the routed design
pnr_read_timed_checkpoint $in_dir/$design.odb
set_extraction_rules_file $extraction_rules
hook_extract_for_timing $extraction_rules
set ::clock_tree_built 1
read_modes
report_stage scan_exit_in
set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp $off_chain_pattern [$inst getName]]} {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            pnr_fail "[$inst getName] is [[$inst getMaster] getName], not a scan flop"
        }
        lappend flops $inst
    }
}
if {[llength $flops] != $off_chain_count} {
    pnr_fail "[llength $flops] reset-pipeline scan flops found, $off_chain_count expected"
}

# Chain links
# A net is scan-only when every load is an SI pin, a scan_out port or a buffer or inverter that feeds such a net
proc scan_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return 0
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && ([$output getNet] eq "NULL" || ![scan_only [$output getNet]])} {
                return 0
            }
        }
    }
    return 1
}

# The pins and ports on a flop's output net that carry its chain on: an SI pin, a scan_out port, or the input of a
# scan-only buffer
proc chain_branches {net} {
    set branches {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend branches [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend branches [list pin $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output_net NULL
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set output_net [$output getNet]
                }
            }
            if {$output_net ne "NULL" && [scan_only $output_net]} {
                lappend branches [list pin $iterm]
            }
        }
    }
    return $branches
}

proc branch_name {branch} {
    lassign $branch kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Cells and connections before the change
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
remove_fillers
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}
global_route -start_incremental

# Off the chain: the flop's successor takes the flop's own scan input, then the flop becomes DFFHQN in place
set report [open [pnr_report_file scan_exit scan_exit.rpt] w]
set changed {}
foreach inst $flops {
    set name [$inst getName]
    set scan_input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$scan_input eq "NULL" || $output eq "NULL"} {
        pnr_fail "$name has no net on SI or QN"
    }
    set branches [chain_branches $output]
    if {[llength $branches] != 1} {
        pnr_fail "$name carries its chain on [llength $branches] branches ([join [lmap branch $branches {branch_name $branch}] {, }])"
    }
    lassign [lindex $branches 0] kind object
    $object disconnect
    $object connect $scan_input
    puts $report "$name: [branch_name [lindex $branches 0]] moved from [$output getName] to [$scan_input getName]"

    set master_name [[$inst getMaster] getName]
    if {![regexp {^SDFHx([0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name match drive flavour]} {
        pnr_fail "$name: no plain twin for $master_name"
    }
    set plain_name DFFHQNx[expr {min($drive, $plain_max_drive)}]_ASAP7_75t_$flavour
    set plain [$db findMaster $plain_name]
    if {$plain eq "NULL"} {
        pnr_fail "$name: no master $plain_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $plain $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $status
    foreach pin {CLK D QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    puts $report "$name: $master_name to $plain_name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    lappend changed $flop
}
close $report
global_connect

# The plain flops are narrower and keep their origin, so the rows stay legal
check_placement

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
puts "SCAN_EXIT flops [llength $changed] rerouted_nets [dict size $touched]: [join [dict keys $touched] {, }]"
global_route -end_incremental
detailed_route -output_drc [pnr_report_file scan_exit drc_route.rpt] {*}$route_args

# Timing on the new wires. An end under 0 at SS or under the hold margin gets the recovery's closing round.
hook_extract_for_timing $extraction_rules
report_stage scan_exit_routed
set misses {}
foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    if {$setup < 0 || $hold < $hold_margin} {
        lappend misses [format "%s setup %.1f hold %.1f ps" [$scene name] $setup $hold]
    }
}
if {[llength $misses]} {
    puts "SCAN_EXIT closing_round [join $misses {; }]"
    hook_recover_close $hold_margin $extraction_rules $route_args
}

# Fill and checks
filler_placement $filler_masters
global_connect
check_placement
lassign [pnr_route_checks scan_exit] drc_count wiring_faults
puts "SCAN_EXIT drc_markers $drc_count wiring_faults $wiring_faults"

pnr_write_checkpoint scan_exit $design
write_verilog -remove_cells $filler_masters $out_dir/$design.v

hook_extract_for_timing $extraction_rules
report_stage scan_exit
foreach inst $changed {
    set name [$inst getName]
    report_checks -scenes ss -path_delay max -through [get_pins "$name/QN"] -format end
    report_checks -scenes ff -path_delay min -to [get_pins "$name/D"] -format end
}
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$drc_count > 0 || $wiring_faults > 0} {
    pnr_fail "the scan-exit change left $drc_count DRC markers and $wiring_faults wiring faults"
}
set left {}
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        lappend left [$scene name]
    }
}
if {[llength $left]} {
    pnr_fail "setup or hold under 0 after the scan-exit change in [join $left {, }]"
}

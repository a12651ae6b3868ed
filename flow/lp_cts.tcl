# Clock tree of the low-power revision uist_tmc_lp: as the block's (flow/cts.tcl), the core_clk tree through the
# sample-path and register clock gates with each SRAM clock gate hung on the register tree as a leaf, then setup
# and hold repair in func and shift at SS and FF, with port budgets that count from the built tree. The tree may
# size its cells to their load from BUFx4f up, where the block's tree is BUFx12f and BUFx16f throughout.

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/scan_reorder.tcl

# Measures that LP_SKIP names (reorder, leaves) are left out, for the run record's shares
set skipped [expr {[info exists ::env(LP_SKIP)] ? $::env(LP_SKIP) : ""}]

# Targets
# signoff holds clock-pin slew at TT to 60 ps; the tree is planned at SS, where edges are about 1.3 times slower.
set tree_slew 70
# Registers on port paths stay within 5% of the period (44 ps) of the mean arrival; the builder keeps part of
# this limit back for what legalizing and routing add.
set tree_skew 30

# Load the placed design
pnr_read_timed_checkpoint $build_dir/place/$design.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# signoff wants a buffer at every port that switches. Hold repair gives most inputs one by chance, not all of
# them; repairs keep these buffers from here on.
hook_keep_port_buffers
buffer_ports -inputs -outputs

# Clock gates by role
proc drives_macro {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}
set sram_gates {}
set sample_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[drives_macro $inst]} {
        lappend sram_gates [$inst getName]
    } else {
        lappend sample_gates [$inst getName]
    }
}
puts "CTS clock_gates sample_path [llength $sample_gates] sram [llength $sram_gates]"
if {[llength $sram_gates] != [llength [pnr_sram_instances]]} {
    pnr_fail "found [llength $sram_gates] SRAM clock gates for [llength [pnr_sram_instances]] SRAMs"
}

# Clock tree
# As leaves of the register tree the SRAM gates clock each macro level with the registers around it. Left to
# itself the builder hangs macros on a tree of their own, clocked well ahead of the registers, which costs hold
# buffers on every SRAM input. The gates stay ICGx2, the cell that tmc_cgate names; the builder buffers the long
# net from each gate to its macro's clk pin at the far end of the macro.
set tree_sizes [expr {"leaves" in $skipped ? {12f 16f} : {4f 6f 8 10 12f 16f}}]
set tree_buffers [lmap size $tree_sizes { string cat BUFx $size _ASAP7_75t_L }]
hook_clock_tree $sram_gates BUFx16f_ASAP7_75t_L $tree_buffers $tree_slew $tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spare flops (flow/spares.tcl) hang on the leaf that the builder gave them; from here on no repair touches them.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set driver ""
    if {$leaf ne "NULL"} {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
    }
    if {![string match clkbuf* $driver]} {
        pnr_fail "spare flop [$inst getName] hangs on no leaf of the tree"
    }
    $inst setDoNotTouch 1
    incr spare_flops
}
puts "CTS spare_flops_on_leaves $spare_flops"

# Port budgets from the tree
# With the tree built, the SDC sets port delays against the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Scan chains in leaf order
if {"reorder" ni $skipped} {
    lassign [scan_reorder 24 400 [pnr_report_file cts scan_chains.txt]] chain_lengths leaf_changes dead_buffers
    puts "CTS scan_chains [llength $chain_lengths] max [tcl::mathfunc::max {*}$chain_lengths] leaf_changes $leaf_changes removed_buffers $dead_buffers"
    estimate_parasitics -placement
    repair_design
}

# Timing repair
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
# Stall enables: the gate enables come from tmc_ctrl's pipe_en and adv and cross the whole die.
proc report_gate_enables {title gates} {
    set pins [get_pins [lmap gate $gates { string cat $gate /ENA }]]
    foreach scene {ss ff} {
        puts "$title enables at $scene:"
        report_checks -scenes $scene -to $pins -path_delay min_max -format end -group_path_count 4 -endpoint_path_count 1
    }
}

report_stage cts
# Clock-tree cells by master, and flops by master
set tree_cells [dict create]
set flop_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict incr flop_cells $master
    } elseif {[string match clkbuf* [$inst getName]]} {
        dict incr tree_cells $master
    }
}
puts "CTS tree_cells $tree_cells"
puts "CTS flops $flop_cells"
foreach scene {ss ff tt} {
    report_clock_skew -scenes $scene -digits 1
}
report_gate_enables "Sample-path gate" $sample_gates
report_gate_enables "SRAM gate" $sram_gates
report_checks -scenes ss -path_delay max -group_path_count 5 -format end
report_checks -scenes ff -path_delay min -group_path_count 5 -format end
report_design_area

pnr_write_checkpoint cts $design

# Scan swap of uist_tmc: every DFFHQN flop becomes the SDFH scan flop of
# the same drive and Vt, with SE on scan_en. The kit's swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name.

source flow/common.tcl
pnr_read_checkpoint $build_dir/floorplan/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    pnr_fail "port scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set unswapped {}
# Spare cells (flow/spares.tcl) are left out by name: their flop is a scan flop already and stays off the chains.
set spares_left_out 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares_left_out
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name match drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name]} {
            lappend unswapped "[$inst getName] $master_name"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        pnr_fail "no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            pnr_fail "flop $name has no net on $pin"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    # SI shares the flop's own D net until the chains are stitched after
    # global placement: a constant would pull every flop to one tie cell.
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
if {[llength $unswapped] > 0} {
    pnr_fail "registers without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}
global_connect

# Clock gates: the sample-path gates take scan_en on SE; the SRAM gates
# tie it low (Scan and Memories in the specification).
set gates_on_scan_enable 0
set gates_tied_low 0
set gates_other {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
        incr gates_on_scan_enable
    } elseif {$net ne "NULL" && [$net getSigType] eq "GROUND"} {
        incr gates_tied_low
    } else {
        set driver "none"
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {[string match TIELO* $driver]} {
            incr gates_tied_low
        } else {
            lappend gates_other "[$inst getName] ($driver)"
        }
    }
}

set report [open [pnr_report_file floorplan scan_swap.rpt] w]
puts $report "flops swapped to SDFH: $swapped"
puts $report "spare cells left out: $spares_left_out"
puts $report "clock gates with SE on scan_en: $gates_on_scan_enable"
puts $report "clock gates with SE tied low: $gates_tied_low"
puts $report "clock gates with SE on other nets: [llength $gates_other]"
foreach gate $gates_other {
    puts $report "  $gate"
}

# Density of the free rows after the swap: standard cells (taps and spares too) over the rows' area
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts $report [format "free-row density: %.2f%% (%.1f um2 of cells in %.1f um2 of rows)" \
    [expr {100 * $cell_area / $row_area}] $cell_area $row_area]
close $report
puts "SCAN_SWAP flops $swapped gates_scan_en $gates_on_scan_enable gates_tied_low $gates_tied_low gates_other [llength $gates_other] spares_left_out $spares_left_out"
puts [format "SCAN_SWAP free_row_density_pct %.2f cells_um2 %.1f rows_um2 %.1f" [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

pnr_write_checkpoint floorplan 3_scan_swap

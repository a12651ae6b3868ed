# Traces each scan chain of a placed uist_tmc back from scan_out[i] to
# scan_in[i] through the SI pins and compares it with the stitch list;
# exits 1 on any difference. Repair's buffers and inverter pairs on the
# chain are walked through; an odd number of inverters is a difference.
# Run: CHECK_ODB=... CHAIN_LIST=... laypnr -exit scripts/check_scan_chains.tcl

source flow/common.tcl
pnr_read_checkpoint $::env(CHECK_ODB)
set block [ord::get_db_block]

# Stitch list
set expected [dict create]
set handle [open $::env(CHAIN_LIST) r]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain ([0-9]+) ([0-9]+) } $line match chain length]} {
        dict set expected $chain {}
    } elseif {[regexp {^  (\S+)$} $line match name]} {
        dict lappend expected $chain $name
    } elseif {![string match "#*" $line]} {
        close $handle
        pnr_fail "unparsed line in $::env(CHAIN_LIST): $line"
    }
}
close $handle
if {[dict size $expected] != 24} {
    pnr_fail "[dict size $expected] chains in $::env(CHAIN_LIST), 24 expected"
}

# Driver of a net, through buffers and inverters; returns the instance
# and the number of inverters passed.
proc chain_driver {net} {
    set inverters 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list NULL $inverters $net]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $inst $inverters $net]
        }
    }
}

set errors 0
dict for {chain names} $expected {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set traced {}
    while 1 {
        lassign [chain_driver $net] inst inverters net
        if {$inverters % 2} {
            puts "SCAN FAIL: chain $chain passes an odd number of inverters before [expr {$inst eq "NULL" ? "its input" : [$inst getName]}]"
            incr errors
        }
        if {$inst eq "NULL"} {
            break
        }
        if {![string match SDFH* [[$inst getMaster] getName]] || [llength $traced] > [llength $names]} {
            puts "SCAN FAIL: chain $chain reaches [$inst getName] ([[$inst getMaster] getName])"
            incr errors
            break
        }
        set traced [linsert $traced 0 [$inst getName]]
        set net [[$inst findITerm SI] getNet]
    }
    if {$net ne $in_net} {
        puts "SCAN FAIL: chain $chain does not start at scan_in\[$chain\]"
        incr errors
    }
    if {$traced ne $names} {
        puts "SCAN FAIL: chain $chain holds [llength $traced] flops in traced order, the stitch list [llength $names]"
        incr errors
    }
}
if {$errors > 0} {
    exit 1
}
puts "SCAN PASS: 24 chains traced from scan_in to scan_out as stitched"

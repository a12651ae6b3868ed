# Writes a copy of a placed uist_tmc with the SI pins of two flops of chain
# 0 exchanged: the bad input on which the chain check must fail.
# Run: CHECK_ODB=... BROKEN_ODB=... CHAIN_LIST=... laypnr -exit scripts/break_scan_chain.tcl

source flow/common.tcl
pnr_read_checkpoint $::env(CHECK_ODB)
set block [ord::get_db_block]

set names {}
set handle [open $::env(CHAIN_LIST) r]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain 1 } $line]} {
        break
    }
    if {[regexp {^  (\S+)$} $line match name]} {
        lappend names $name
    }
}
close $handle
if {[llength $names] < 4} {
    pnr_fail "chain 0 has [llength $names] flops in $::env(CHAIN_LIST)"
}

set first [[$block findInst [lindex $names 1]] findITerm SI]
set second [[$block findInst [lindex $names 2]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(BROKEN_ODB)

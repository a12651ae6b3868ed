# Damaged copy of a routed database for the grade's Liberty check: one logic instance takes a master
# whose Liberty the stage does not read. Writes $OUT_DIR/uist_tmc.odb.

source flow/common.tcl

set start_dir $::env(START_DIR)
set out_dir $::env(OUT_DIR)
set victim [expr {[info exists ::env(VICTIM)] ? $::env(VICTIM) : {u_power.s3_p\[30\]$_DFF_P_}}]
read_db $start_dir/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]

set inst [$block findInst $victim]
if {$inst eq "NULL"} {
    pnr_fail "instance $victim not found"
}
set master [$inst getMaster]

# Its twin of the kit's SRAM-row flavour: same footprint and pins, but no Liberty file that the stage reads
read_lef $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
set twin_name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_SRAM]
set twin [$db findMaster $twin_name]
if {$twin eq "NULL"} {
    pnr_fail "no master $twin_name"
}
if {![$inst swapMaster $twin]} {
    pnr_fail "swapMaster refused $twin_name"
}
puts "DAMAGED [$inst getName] now [[$inst getMaster] getName]"
file mkdir $out_dir
write_db $out_dir/$design.odb

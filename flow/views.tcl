# Hand-off views of uist_tmc at one corner (CORNER = ss, ff or tt): Liberty timing model and SPEF, and at TT
# also the LEF abstract, netlist and SDC. Each corner runs in a session of its own: with several corners loaded,
# a model takes the slow corner's clock-to-output, which hides hold misses at the SoC.

source flow/common.tcl

set corner $::env(CORNER)
set rules $platform_dir/rcx_patterns.rules
set out_dir $build_dir/views
file mkdir $out_dir

# Libraries of the corner
set tag [string toupper $corner]
foreach flavour [lsort -unique [concat [pnr_netlist_flavours] R]] {
    foreach group {AO_VT_X_nldm_211120.lib.gz INVBUF_VT_X_nldm_220122.lib.gz OA_VT_X_nldm_211120.lib.gz
                   SEQ_VT_X_nldm_220123.lib SIMPLE_VT_X_nldm_211120.lib.gz} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT ${flavour}VT X $tag] $group]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
read_db $build_dir/eco/$design.odb

# Parasitics
# The timer reads back the written SPEF, so the model and the SPEF agree.
extract_parasitics -ext_model_file $rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# Constraints without port drivers
# A driving cell on core_clk goes into every arc of the model, and the SoC then reads hold at the block's
# ports better than flat timing does. The SoC's own drivers replace the hand-off sheet's.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Views
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts [format "VIEWS %s setup_ps %.1f hold_ps %.1f" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 5 -format end
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    set fillers {}
    foreach flavour {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_verilog -remove_cells $fillers $out_dir/$design.v
    write_sdc -map_hpins $out_dir/$design.sdc
}

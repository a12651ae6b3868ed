# Routed uist_tmc in openroad at one corner: the last stage's DEF (the ECO stage's, or LAST_DIR's) with signoff's
# parasitics of that corner and the func SDC with the tree built. Sourced by the reports on the finished layout.

source flow/common.tcl

proc load_routed_design {corner} {
    set last_dir [expr {[info exists ::env(LAST_DIR)] ? $::env(LAST_DIR) : "$::build_dir/eco"}]
    set def_file $last_dir/$::design.def
    set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$::design"}]
    set spef_file $signoff_dir/parasitics/[string toupper $corner].spef

    # All three Vt families: repair may leave any of them in the final layout.
    set lef_files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        lappend lef_files $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    lappend lef_files $::platform_dir/lef/$::sram_master.lef
    set liberty_files {}
    foreach flavour {L R SL} {
        foreach group {AO_VT_X_nldm_211120.lib.gz INVBUF_VT_X_nldm_220122.lib.gz OA_VT_X_nldm_211120.lib.gz
                       SEQ_VT_X_nldm_220123.lib SIMPLE_VT_X_nldm_211120.lib.gz} {
            lappend liberty_files $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT ${flavour}VT X [string toupper $corner]] $group]
        }
    }
    lappend liberty_files $::platform_dir/lib/NLDM/$::sram_master.lib
    foreach file [concat [list $def_file $::sdc_file $spef_file] $lef_files $liberty_files] {
        if {![file isfile $file]} {
            pnr_fail "input $file not found"
        }
    }

    foreach file $lef_files {
        read_lef $file
    }
    foreach file $liberty_files {
        read_liberty $file
    }
    read_def $def_file
    read_spef $spef_file

    # With the tree built the SDC sets the port budgets against the registers' mean clock arrival.
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    return [list $def_file $spef_file [llength $liberty_files]]
}

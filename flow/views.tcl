# Hand-off views of uist_tmc from the last stage's database, one session a view (VIEW).

source flow/common.tcl

set view $::env(VIEW)
# The last stage is the ECO stage's, unless a level names another (LAST_DIR)
set last_dir [expr {[info exists ::env(LAST_DIR)] ? $::env(LAST_DIR) : "$build_dir/eco"}]
set database $last_dir/$design.odb
set out_dir $build_dir/views
file mkdir $out_dir

proc read_corner {corner} {
    foreach file [corner_library_files $corner] {
        read_liberty $file
    }
}

if {![file exists $database]} {
    pnr_fail "database $database not found"
}

switch -- $view {
    ss - ff - tt {
        # Timing model and parasitics of one corner
        # With several corners loaded, every model takes the slow corner's clock-to-output, which hides
        # hold misses at the SoC. Each corner therefore has a session of its own.
        read_corner $view
        read_db $database

        # The timer sees an extraction only through a SPEF, so the model is timed on the file handed off.
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $out_dir/${design}_$view.spef
        read_spef $out_dir/${design}_$view.spef

        # Mode func without port drivers
        # The SoC drives our ports with its own cells, so the model must not carry the hand-off sheet's
        # driver, on core_clk least of all. constraints/common.tcl leaves it out while
        # ::uist_tmc_port_drivers is 0.
        set ::uist_tmc_port_drivers 0
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]

        write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
        puts [format "VIEWS %s setup_ps %.1f hold_ps %.1f" $view \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }

    func - shift {
        # SDC of one mode, as signed off
        # The port budgets count from the mean clock arrival at the registers, which the SDC's helper takes
        # over every scene of the session. Each mode therefore has a session of its own, at SS on the SS
        # parasitics.
        read_corner ss
        read_db $database
        read_spef $out_dir/${design}_ss.spef
        set ::clock_tree_built 1
        read_sdc [expr {$view eq "func" ? $sdc_file : $sdc_shift}]
        write_sdc -map_hpins $out_dir/${design}_$view.sdc
        puts "VIEWS $view [llength [all_inputs]] inputs [llength [all_outputs]] outputs"
    }

    abstract {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

        # Scan netlist
        # Fillers and taps are left out: they have no signal pin and no Liberty view, and the netlist
        # carries no supply connections that a tap could tie.
        write_verilog -remove_cells [concat $filler_masters $tap_master] $out_dir/$design.v
        puts "VIEWS abstract [llength [[ord::get_db_block] getBTerms]] pins"
    }

    default {
        pnr_fail "VIEW is $view: give ss, ff, tt, func, shift or abstract"
    }
}

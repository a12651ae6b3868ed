# Hooks of the layout tool: the flow's steps that need commands or options of laypnr's own,
# which OpenROAD lacks. flow/common.tcl sources this file from $PNR_HOOKS.

# Timing as sign-off reads it (crosstalk, stacked inputs, clock-gate enables)
proc hook_signoff_timing {} {
    set_signoff_aim
}

proc hook_global_placement {density seed} {
    global_placement -timing_driven -density $density -random_seed $seed
}

# Electrical repair that also buffers ports held by case analysis (scan_en)
proc hook_repair_design_ports {} {
    repair_design -case_ports
}

proc hook_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Clock tree with the SRAM clock gates as leaves of the register tree
proc hook_clock_tree {leaf_gates root_buffer buffers max_slew max_skew} {
    set_cts_config -leaf_gates $leaf_gates
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_slew $max_slew -max_skew $max_skew
}

proc hook_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

proc hook_repair_routed_timing {hold_margin rules route_args} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -route_args $route_args
}

proc hook_check_drc {report} {
    drt::check_drc -output_file $report
}

# Opens, shorts and dangling wires of the routed nets; returns their count
proc hook_wiring_faults {} {
    return [check_wiring]
}

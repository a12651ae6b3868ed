# Hooks of the layout tool for the parity derivative's power recovery on the routed database, beside pnr_hooks.tcl.

# Hold repair after the recovery: only the ends under the margin get cells. Without -hold_missed_only the repair
# also pads ends that already meet it (611 buffers on release 1.6's routed database, where no end missed).
proc hook_recover_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Closing round on extracted wires, with rerouting and extraction in each round and bad rounds undone, as the
# route stage's last repair; its hold repair also keeps to the ends that miss.
proc hook_recover_close {hold_margin rules route_args} {
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules] \
        -route_args $route_args
}

# Hooks of the layout tool for ECO 2's metal-only change, beside pnr_hooks.tcl.

# New and rerouted nets keep to the layers whose masks the ECO may change
proc hook_eco2_net_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top [get_nets $nets]
}

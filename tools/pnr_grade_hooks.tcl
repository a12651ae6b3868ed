# Hooks of the layout tool for the 1.2288 GHz grade, beside pnr_hooks.tcl and pnr_eco_hooks.tcl.

# Margin reading
# The tool's crosstalk term alone: no share on late data, no stacked-input term, port delays as given and the
# inputs of a gate timed one by one. Sign-off grounds the couplings, so this reading keeps room for them.
proc hook_margin_timing {} {
    set_signoff_aim -share 1.0 -early 1.0 -stacks 0 -ports 0
    set_joint_inputs 0
}

# Hooks of the layout tool for the low-power revision, beside pnr_hooks.tcl.

# Timing and power aim of every stage
# Repairs aim at the margin reading of the grade (crosstalk term alone), and sizing, buffering and placement
# price power at the tool's rate: placement then lines registers up under their clock.
proc hook_revision_timing {} {
    set_signoff_aim -share 1.0 -early 1.0 -stacks 0 -ports 0
    set_joint_inputs 0
    set_opt_config -area_per_power 1
}

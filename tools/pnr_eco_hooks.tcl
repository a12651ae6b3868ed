# Hooks of the layout tool for an ECO on the routed database, beside pnr_hooks.tcl.

# Timing as sign-off's timer reads it
# The database keeps set_signoff_aim, whose share on late data, crosstalk and stacked inputs read setup far
# below sign-off. Sign-off also times the inputs of a gate one by one.
proc hook_eco_plain_timing {} {
    set_signoff_aim -off
    set_joint_inputs 0
}

# Back to the release's setting before a checkpoint is written, because the database carries it to the
# views stage.
proc hook_eco_release_timing {} {
    set_signoff_aim
    set_joint_inputs 1
}

# Uist-TMC constraints shared by the modes func and shift (ASAP7 units: ps and fF).

namespace eval uist_tmc {}

# Signoff helper
# at_mean_arrival comes from the sdc.tcl of the installed signoff command, found through PATH so that no
# machine path is written here. A flow that reads the SDC in a confined interpreter (synthesis) sets
# ::signoff_helper itself and grants that folder.
proc uist_tmc::signoff_helper {} {
    if {[info exists ::signoff_helper]} {
        return $::signoff_helper
    }
    foreach folder [split $::env(PATH) :] {
        set command [file join $folder signoff]
        if {![file isfile $command]} {
            continue
        }
        while {[file type $command] eq "link"} {
            set command [file join [file dirname $command] [file readlink $command]]
        }
        return [file join [file dirname [file dirname $command]] sdc.tcl]
    }
    error "no signoff command on PATH: its sdc.tcl gives at_mean_arrival"
}

# Neighbour's driver and load
# Every input, core_clk too, sees the driver of the hand-off sheet; every output its load. A flow that
# sets ::uist_tmc_port_drivers to 0 before reading the SDC leaves the inputs undriven.
proc uist_tmc::port_environment {} {
    if {![info exists ::uist_tmc_port_drivers] || $::uist_tmc_port_drivers} {
        set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    }
    set_load 5 [all_outputs]
}

# On-chip variation
# 5% on every cell and net, clock and data. fakeram7_256x32 has a typical view only, so its eight
# instances take 10% on their own delays.
proc uist_tmc::derates {} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
}

# Port budgets
# Budgets count from the mean clock arrival at the registers; min delays are 0.
proc uist_tmc::input_budget {outside latest ports} {
    set_input_delay {*}$outside -max $latest $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc uist_tmc::output_budget {outside latest ports} {
    set_output_delay {*}$outside -max $latest $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Uist-TMC synthesis with gatesyn, run by make synth
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set signoff_helper [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
# A derivative names its SRAM master and its SDC prefix in the environment
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeram7_256x32"}]
set sdc_prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "uist_tmc"}]
set reports $out_dir/reports
file mkdir $reports

set_thread_count $threads

# Libraries
# Slow corner (SS, 0.63 V, 100 C), LVT as the base flavour. SLVT is not offered here: gatesyn mixes every
# flavour it reads with no cap and spends SLVT on area as well as on time, while the specification caps SLVT
# at 25% of cells, so SLVT is left to the layout's repair by slack. The RVT buffer library is read only for the port driver BUFx2_ASAP7_75t_R and is
# barred below. The SRAM Liberty (ns and pF) comes last, since the first file sets the units.
read_liberty [list \
    $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $nldm/$sram_master.lib]

# Wires of the kit for the layout estimate
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/$sram_master.lef]
flow_source $platform/setRC.tcl

# Cell choice
# DFFHQx4 has no scan twin: flops must map to DFFHQN, which the scan stage swaps for SDFH. Scan flops come
# from that stage, and negative-edge flops, latches and set/reset flops have no place in this design.
# The weak *xp* and *x1p* sizes are barred as in the platform, against congestion.
set_dont_use [list *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# Registers
# signoff's rtl check pairs registers by name, so none is dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Area by unit: modules are kept for the reports, and logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Design
read_rtl -top uist_tmc $rtl_files

# Constraints
# The SDC runs confined and this interpreter follows no links, so make resolves signoff's sdc.tcl and the
# SDC is granted its folder; ::signoff_helper tells the SDC where it is.
read_sdc -read_dir [file dirname $signoff_helper] [file join [file dirname [info script]] .. constraints ${sdc_prefix}_func.sdc]

# Build
synthesize -effort high -stages $out_dir/stages

# Netlist and the constraints it was built with
write_netlist -flat -paths $out_dir/uist_tmc.v
foreach file [list ${sdc_prefix}_func.sdc ${sdc_prefix}_shift.sdc common.tcl] {
    file copy -force [file join [file dirname [info script]] .. constraints $file] $out_dir/$file
}

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/area_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types > $reports/design_rules.txt
report_self_check > $reports/self_check.txt

# Cell count and flavour share
set flavours [dict create L 0 SL 0 R 0 macro 0 other 0]
set cells [get_cells *]
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr flavours $flavour
    } elseif {$master eq $sram_master} {
        dict incr flavours macro
    } else {
        dict incr flavours other
    }
}
set count [open $reports/cell_count.txt w]
puts $count "cells [llength $cells]"
dict for {flavour number} $flavours {
    puts $count "$flavour $number"
}
close $count

# Worst paths by group
# Each group names its ends by unit (queries are quiet here); a group whose ends match nothing says so in its report.
proc group_report {file title args} {
    set report [open $file w]
    puts $report "# $title"
    close $report
    if {[catch {report_checks -path_count 5 {*}$args >> $file} message]} {
        set report [open $file a]
        puts $report "NO PATH: $message"
        close $report
    }
}
set macros [get_cells -filter "ref_name == $sram_master" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
group_report $reports/paths_all.txt "worst paths of the design"
set enables [get_pins -of_objects $gates -filter "direction == input"]
group_report $reports/paths_enables.txt "clock-gate enables" -to $enables
group_report $reports/paths_stall.txt "stall enable: out_ready through adv and pipe_en to the gates" -from [get_ports out_ready] -to $enables
group_report $reports/paths_filters.txt "state filter loops (tmc_state)" -from [get_cells -quiet u_state/*] -to [get_cells -quiet u_state/*]
group_report $reports/paths_power.txt "multipliers: power (tmc_power)" -to [get_cells -quiet u_power/*]
group_report $reports/paths_index.txt "multipliers: index scale (tmc_index)" -to [get_cells -quiet u_index/*]
group_report $reports/paths_lane.txt "multipliers: Horner lane (tmc_lane)" -to [get_cells -quiet u_lane/*]
group_report $reports/paths_interp.txt "multipliers: lerps (tmc_interp)" -to [get_cells -quiet u_interp/*]
group_report $reports/paths_gain.txt "multipliers: gain (tmc_gain)" -to [get_cells -quiet u_gain/*]
group_report $reports/paths_index_to_sram.txt "index to SRAM" -to $macros
group_report $reports/paths_sram_to_lerp.txt "SRAM to lerp" -from $macros
group_report $reports/paths_inputs.txt "input ports" -from [all_inputs -no_clocks]
group_report $reports/paths_outputs.txt "output ports" -to [all_outputs]

# Uist-TMC parity derivative in mode shift: scan shift at 100 MHz, scan_en held 1, 256x34 SRAMs (ASAP7 units: ps and fF).
source [file join [file dirname [info script]] common.tcl]
source [uist_tmc::signoff_helper]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# shift: scan_en is held 1, so the sample-path clock gates are open through their test pins and the SRAM gates are shut.
set_case_analysis 1 [get_ports scan_en]

# Environment
uist_tmc::port_environment
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
set outside [at_mean_arrival core_clk]

# Every port at 40% of the shift period
uist_tmc::input_budget $outside 4000 [all_inputs -no_clocks]
uist_tmc::output_budget $outside 4000 [all_outputs]

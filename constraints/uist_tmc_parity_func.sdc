# Uist-TMC parity derivative in mode func: core_clk at 1.125 GHz, scan_en held 0, 256x34 SRAMs (ASAP7 units: ps and fF).
source [file join [file dirname [info script]] common.tcl]
source [uist_tmc::signoff_helper]

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# func: scan_en is held 0, so the sample-path clock gates take their enables and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_en]

# Environment
# fakeram7_256x34 has a typical view only, as the 256x32, so its instances take 10% on their own delays.
uist_tmc::port_environment
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
set outside [at_mean_arrival core_clk]

# Sample input from the CFR
uist_tmc::input_budget $outside 400 [get_ports {in_data[*] in_tag in_valid}]
uist_tmc::output_budget $outside 400 [get_ports in_ready]

# Sample output to the upconverter
uist_tmc::output_budget $outside 356 [get_ports {out_data[*] out_valid}]
uist_tmc::input_budget $outside 356 [get_ports out_ready]

# Timing unit
uist_tmc::input_budget $outside 490 [get_ports tx_on]

# Interrupt logic
uist_tmc::output_budget $outside 444.5 [get_ports table_error]

# Reset and scan, half the period
uist_tmc::input_budget $outside 444.5 [get_ports {core_rst_n scan_en scan_in[*]}]
uist_tmc::output_budget $outside 444.5 [get_ports {scan_out[*]}]

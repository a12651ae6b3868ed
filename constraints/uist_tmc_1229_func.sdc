# Uist-TMC 1.2288 GHz grade in mode func: core_clk at 813.8 ps, scan_en held 0 (ASAP7 units: ps and fF).
source [file join [file dirname [info script]] common.tcl]
source [uist_tmc::signoff_helper]

# core_clk
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# func: scan_en is held 0, so the sample-path clock gates take their enables and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_en]

# Environment
uist_tmc::port_environment
uist_tmc::derates
set outside [at_mean_arrival core_clk]

# Sample input from the CFR
# The neighbours' budgets keep their share of the period (400 and 356 of 889 ps).
uist_tmc::input_budget $outside 366.2 [get_ports {in_data[*] in_tag in_valid}]
uist_tmc::output_budget $outside 366.2 [get_ports in_ready]

# Sample output to the upconverter
uist_tmc::output_budget $outside 325.9 [get_ports {out_data[*] out_valid}]
uist_tmc::input_budget $outside 325.9 [get_ports out_ready]

# Timing unit
# tx_on is wire from a far unit, so its 490 ps does not scale with the clock.
uist_tmc::input_budget $outside 490 [get_ports tx_on]

# Reset and scan, half the period
uist_tmc::input_budget $outside 406.9 [get_ports {core_rst_n scan_en scan_in[*]}]
uist_tmc::output_budget $outside 406.9 [get_ports {scan_out[*]}]

# Uist-TMC, parity derivative at the 1.2288 GHz grade: the specification's limits for uist_tmc_parity_1229, the
# parity derivative's function in the same slot and pins, at the faster grade's clock. From the block's hand-off
# sheet (Uist-TMC partition hand-off sheet: Targets, Function), with the grade's clock and port shares, the
# compact slot's goal on the die, and a power ceiling at the 1.2288 GHz grade's measured power, which is what
# the SoC provisions for one block at that clock.
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells (estimate); the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3                 # Targets, static IR drop: at most 3% per rail

[routing]
top_layer = "M7"                # signals on M1-M7
top_supply_layer = "M7"         # M8 and M9 carry the SoC's grid

# core_clk, the only clock: 1.2288 GHz in func, scan shift at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in func: the sheet's 400 and 356 ps of 889 ps as shares of 813.8 ps, rounded up.
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.3259]        # downstream ready (356/889 of the period)

[[timing.port]]
name = ["tx_on"]
modes = ["func"]
input_ns = [0.0, 0.490]         # the timing unit is far away; wire, unscaled

[[timing.port]]
name = ["in_data*", "in_tag", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.3662]        # samples and tag; the CFR is adjacent (400/889 of the period)

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.3259]       # samples and valid (356/889 of the period)

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.3662]       # input ready (400/889 of the period)

# The table error flag goes to the SoC's interrupt logic: half the period, as the other ports without a figure.
[[timing.port]]
name = ["table_error"]
modes = ["func"]
output_ns = [0.0, 0.4069]

# Ports with no figure in the sheet (reset, scan ports in func): half the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4069]
output_ns = [0.0, 0.4069]

# Scan shift at 100 MHz: every port at 40% of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode: the neighbour's driver and load.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: one sample per cycle (FIGURE throughput_permille from the workload run).
[[goal]]
figure = "bench_throughput_permille"
min = 1000

# Latency: fixed, at most 20 cycles (FIGURE latency_cycles from every run).
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# SRAM power: 4 active-set SRAMs at 2.5 mW and 4 shadow-set SRAMs at 0.3 mW, at the grade's clock.
[[goal]]
figure = "macro_power_mw"
max = 11.2

# Outline: the SoC's smaller slot, at most 13,000 um2, as the parity derivative at 1.125 GHz. The shape
# (1.6:1, west and east short) and the pin edges are the hand-off sheet's, held by the project's own checks.
[[goal]]
figure = "die_area_um2"
max = 13000

# Power: at most 23.40 mW a block at the typical corner on the workload, the 1.2288 GHz grade's measured
# 23.404 mW (release 1.2) rounded down, for which the SoC's supply and thermal plan at that clock is sized.
# The run, its window, mode and corner are fixed here so that every level is measured alike.
[[goal]]
figure = "power_mw"
max = 23.40

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Uist-TMC, parity derivative: the specification's limits for uist_tmc_parity, release 1.5's function with
# parity on every table word, on eight 256x34 SRAMs, in the compact derivative's slot. From the block's hand-off
# sheet (Uist-TMC partition hand-off sheet: Targets, Function), with the low-power revision's power goal and the
# compact derivative's goal on the die.
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells (estimate); the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3                 # Targets, static IR drop: at most 3% per rail

[routing]
top_layer = "M7"                # signals on M1-M7
top_supply_layer = "M7"         # M8 and M9 carry the SoC's grid

# core_clk, the only clock: 1.125 GHz in func, scan shift at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in func (Targets: input and output delay).
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.356]         # downstream ready

[[timing.port]]
name = ["tx_on"]
modes = ["func"]
input_ns = [0.0, 0.490]         # the timing unit is far away

[[timing.port]]
name = ["in_data*", "in_tag", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]         # samples and tag; the CFR is adjacent

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.356]        # samples and valid

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]        # input ready

# The table error flag goes to the SoC's interrupt logic: half the period, as the other ports without a figure.
[[timing.port]]
name = ["table_error"]
modes = ["func"]
output_ns = [0.0, 0.4445]

# Ports with no figure in the sheet (reset, scan ports in func): half the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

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

# SRAM power: 4 active-set SRAMs at 2.5 mW and 4 shadow-set SRAMs at 0.3 mW.
[[goal]]
figure = "macro_power_mw"
max = 11.2

# Outline: the SoC's smaller slot, at most 13,000 um2, as the compact derivative. The shape
# (1.6:1, west and east short) and the pin edges are the hand-off sheet's, held by the project's own checks.
[[goal]]
figure = "die_area_um2"
max = 13000

# Power: at most 19.35 mW a block at the typical corner on the workload, as the low-power revision.
# The run, its window, mode and corner are fixed here so that every revision is measured alike.
[[goal]]
figure = "power_mw"
max = 19.35

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

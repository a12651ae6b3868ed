# The 1.2288 GHz grade of release 1.1: the same layout with cell thresholds swapped, at 813.8 ps
include = ["signoff/uist_tmc_1229.limits.toml", "signoff/uist_tmc.power.toml"]
design = "build/uist_tmc_1229/design.json"

# The layout folder is the swap stage's; -D layout=... judges another database on the grade's limits
[vars]
layout = "build/uist_tmc_1229/swap"

[files]
synth = "build/uist_tmc_eco1/synth/uist_tmc.v"
def = "$layout/uist_tmc.def"
gds = "$layout/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_1229_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uist_tmc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/uist_tmc_eco1/source/tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Start: the routed database of release 1.1
[frozen]
start = "build/uist_tmc_eco1/eco1/uist_tmc.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a derivative that changes cell masters only: thresholds swapped in place, no cell added, moved or rewired"

# Power window: the workload's steady stretch after the table load
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Views of the grade: the copies under views/1229/ (make grade-views-commit) equal those rebuilt from this layout
[[rebuilt]]
committed = "views/1229/uist_tmc.lef"
built = "build/uist_tmc_1229/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/1229/uist_tmc_ss.lib"
built = "build/uist_tmc_1229/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/1229/uist_tmc_ff.lib"
built = "build/uist_tmc_1229/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/1229/uist_tmc_tt.lib"
built = "build/uist_tmc_1229/views/uist_tmc_tt.lib"

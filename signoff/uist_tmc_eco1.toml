# ECO 1 on release 1.0: a table write clears only the records of the set that it writes
include = ["signoff/uist_tmc.limits.toml", "signoff/uist_tmc.power.toml"]
design = "build/uist_tmc_eco1/source/design.json"

[files]
synth = "build/uist_tmc_eco1/synth/uist_tmc.v"
def = "build/uist_tmc_eco1/eco1/uist_tmc.def"
gds = "build/uist_tmc_eco1/eco1/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_func.sdc"]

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

# Start: the routed database of release 1.0
[frozen]
start = "build/uist_tmc/eco/uist_tmc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO with new cells beside the record valid bits; nothing of release 1.0 moves"

# Power window: the workload's steady stretch after the table load
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 1.1 views: the copies under views/1.1/ (make eco1-views-commit) equal those rebuilt from this layout
[[rebuilt]]
committed = "views/1.1/uist_tmc.lef"
built = "build/uist_tmc_eco1/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/1.1/uist_tmc_ss.lib"
built = "build/uist_tmc_eco1/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/1.1/uist_tmc_ff.lib"
built = "build/uist_tmc_eco1/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/1.1/uist_tmc_tt.lib"
built = "build/uist_tmc_eco1/views/uist_tmc_tt.lib"

include = ["signoff/uist_tmc.limits.toml", "signoff/uist_tmc.power.toml"]
design = "design.json"

[files]
synth = "build/uist_tmc/synth/uist_tmc.v"
def = "build/uist_tmc/eco/uist_tmc.def"
gds = "build/uist_tmc/eco/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uist_tmc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Hand-off views: the copies under views/ (make views-commit) equal those rebuilt from this layout
[[rebuilt]]
committed = "views/uist_tmc.lef"
built = "build/uist_tmc/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/uist_tmc_ss.lib"
built = "build/uist_tmc/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/uist_tmc_ff.lib"
built = "build/uist_tmc/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/uist_tmc_tt.lib"
built = "build/uist_tmc/views/uist_tmc_tt.lib"

# Power window: the workload's steady stretch after the table load
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

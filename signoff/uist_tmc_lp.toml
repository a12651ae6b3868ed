# The low-power revision of release 1.1: the same function, clock, pins and outline at no more than 19.35 mW on the
# workload. The locked limits fix the power run (mode, corner, workload and window); this file sets none of it.
include = ["signoff/uist_tmc_lp.limits.toml", "signoff/uist_tmc.power.toml"]
design = "build/uist_tmc_lp/design.json"

# The layout folder is the ECO stage's; -D layout=... judges another database on the revision's limits
[vars]
layout = "build/uist_tmc_lp/eco"

[files]
synth = "build/uist_tmc_lp/synth/uist_tmc.v"
def = "$layout/uist_tmc.def"
gds = "$layout/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uist_tmc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/uist_tmc_lp/source/tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Release 1.1's routed database: the revision drops into the same slot
[frozen]
start = "build/uist_tmc_eco1/eco1/uist_tmc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the revised netlist in release 1.1's slot: its ports, pins, pin order and outline stay"

# Views of the revision: the copies under views/lp/ (make lp-views-commit) equal those rebuilt from this layout
[[rebuilt]]
committed = "views/lp/uist_tmc.lef"
built = "build/uist_tmc_lp/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/lp/uist_tmc_ss.lib"
built = "build/uist_tmc_lp/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/lp/uist_tmc_ff.lib"
built = "build/uist_tmc_lp/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/lp/uist_tmc_tt.lib"
built = "build/uist_tmc_lp/views/uist_tmc_tt.lib"

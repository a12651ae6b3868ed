# The compact derivative of release 1.3: the same synthesized netlist, function, clock, ports and pin order in the
# SoC's smaller slot, with spare cells. The locked limits fix the die, the power goal and the power run; this file
# sets only the feed points under [power].
include = ["signoff/uist_tmc_compact.limits.toml", "signoff/uist_tmc_compact.power.toml"]
design = "build/uist_tmc_lp/design.json"

# The layout folder is the ECO stage's; -D layout=... judges another database on the derivative's limits
[vars]
layout = "build/uist_tmc_compact/eco"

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

# Release 1.3's routed database: the derivative keeps its ports and the edge and order of its pins
[frozen]
start = "build/uist_tmc_lp/eco/uist_tmc.def"
keep = ["ports", "pin_order"]
reason = "a new floorplan and layout of release 1.3's netlist in a smaller slot: its ports and pin order stay"

# Views of the derivative: the copies under views/compact/ (make compact-views-commit) equal those rebuilt from this
# layout
[[rebuilt]]
committed = "views/compact/uist_tmc.lef"
built = "build/uist_tmc_compact/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/compact/uist_tmc_ss.lib"
built = "build/uist_tmc_compact/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/compact/uist_tmc_ff.lib"
built = "build/uist_tmc_compact/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/compact/uist_tmc_tt.lib"
built = "build/uist_tmc_compact/views/uist_tmc_tt.lib"

# The parity derivative: release 1.5's function with an even-parity bit on each half of every table word, on
# eight 256x34 SRAMs, in the compact derivative's slot with its feed points.
include = ["signoff/uist_tmc_parity.limits.toml", "signoff/uist_tmc_compact.power.toml"]
design = "build/uist_tmc_parity/design.json"

# The layout folder is the last stage's, which takes the reset pipeline off the scan chains after the power
# recovery; -D layout=... judges another database on the derivative's limits
[vars]
layout = "build/uist_tmc_parity/scan_exit"

[files]
synth = "build/uist_tmc_parity/synth/uist_tmc.v"
def = "$layout/uist_tmc.def"
gds = "$layout/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_parity_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uist_tmc_parity_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/uist_tmc_parity/source/tb/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# No [frozen] table: the frozen check reads its start DEF with this level's SRAM, and release 1.4's DEF names
# fakeram7_256x32. Release 1.4's pins, their order and the outline are held instead by the plan check
# (make parity-plan-check), which compares every pin with release 1.4's routed DEF and allows only table_error as new.

# Views of the derivative: the copies under views/parity/ (make parity-views-commit) equal those rebuilt from this
# layout
[[rebuilt]]
committed = "views/parity/uist_tmc.lef"
built = "build/uist_tmc_parity/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/parity/uist_tmc_ss.lib"
built = "build/uist_tmc_parity/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/parity/uist_tmc_ff.lib"
built = "build/uist_tmc_parity/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/parity/uist_tmc_tt.lib"
built = "build/uist_tmc_parity/views/uist_tmc_tt.lib"

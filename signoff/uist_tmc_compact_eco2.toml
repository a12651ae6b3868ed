# ECO 2 on the compact derivative: SWAP_SLOT, a swap that waits for the next transmit slot, made in metal only with
# the derivative's spare cells. The derivative's locked limits and feed points hold unchanged.
include = ["signoff/uist_tmc_compact.limits.toml", "signoff/uist_tmc_compact.power.toml"]
design = "build/uist_tmc_compact_eco2/design.json"

[files]
synth = "build/uist_tmc_compact_eco2/synth/uist_tmc.v"
def = "build/uist_tmc_compact_eco2/eco2/uist_tmc.def"
gds = "build/uist_tmc_compact_eco2/eco2/uist_tmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/uist_tmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uist_tmc_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/uist_tmc_compact_eco2/source/tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The derivative's routed database: its cells, places and fill are on the mask set, and M6, M7, V5 and V6 stay
[frozen]
start = "build/uist_tmc_compact/eco/uist_tmc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
reason = "a metal-only ECO on spare cells: only the masks from M1 to M5 change"

# Views of ECO 2: the copies under views/compact_eco2/ (make eco2-views-commit) equal those rebuilt from this layout
[[rebuilt]]
committed = "views/compact_eco2/uist_tmc.lef"
built = "build/uist_tmc_compact_eco2/views/uist_tmc.lef"

[[rebuilt]]
committed = "views/compact_eco2/uist_tmc_ss.lib"
built = "build/uist_tmc_compact_eco2/views/uist_tmc_ss.lib"

[[rebuilt]]
committed = "views/compact_eco2/uist_tmc_ff.lib"
built = "build/uist_tmc_compact_eco2/views/uist_tmc_ff.lib"

[[rebuilt]]
committed = "views/compact_eco2/uist_tmc_tt.lib"
built = "build/uist_tmc_compact_eco2/views/uist_tmc_tt.lib"

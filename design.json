{
  "top": "uist_tmc",
  "files": [
    "rtl/tmc_cgate.sv",
    "rtl/tmc_ctrl.sv",
    "rtl/tmc_ingress.sv",
    "rtl/tmc_power.sv",
    "rtl/tmc_state.sv",
    "rtl/tmc_index.sv",
    "rtl/tmc_lut.sv",
    "rtl/tmc_interp.sv",
    "rtl/tmc_lane.sv",
    "rtl/tmc_gain.sv",
    "rtl/tmc_egress.sv",
    "rtl/uist_tmc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "uist_tmc_tb",
    "files": ["tb/uist_tmc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=swap",
      "+test=tdd",
      "+test=config",
      "+test=edges",
      "+test=reset",
      "+test=inflight",
      "+test=periodic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmc_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/common.tcl", "sdc": ["constraints/uist_tmc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

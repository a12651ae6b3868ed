// Bench sources for the project's own runs, from the project root
rtl/tmc_cgate.sv
rtl/tmc_ctrl.sv
rtl/tmc_ingress.sv
rtl/tmc_power.sv
rtl/tmc_state.sv
rtl/tmc_index.sv
rtl/tmc_lut.sv
rtl/tmc_interp.sv
rtl/tmc_lane.sv
rtl/tmc_gain.sv
rtl/tmc_egress.sv
rtl/uist_tmc.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/fakeram7_256x32.sv
tb/uist_tmc_tb.sv

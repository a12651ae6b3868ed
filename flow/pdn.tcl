# Power grid of uist_tmc: M1/M2 rails, M5 and M6 straps, M7 straps as the
# block's supply pins; M8 and M9 stay free for the SoC's grid.

source flow/common.tcl
pnr_read_checkpoint $build_dir/floorplan/1_floorplan.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
# Widest M7 strap of the width table; two pairs every 21.6 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing; pdngen's default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}

# SRAM grid: M5 straps across each macro's M4 supply bars, joined to the
# core grid's M6. The halo keeps the core straps off the macro.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

pnr_write_checkpoint floorplan 2_pdn

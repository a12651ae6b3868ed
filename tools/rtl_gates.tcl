# RTL as generic gates at gatesyn's first bit stage, the candidate of make rtl-equiv
set out_file [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Libraries
# The RTL instantiates the LVT clock gate and the SRAM macro, which stay cells; the macro's Liberty comes last.
read_liberty [list \
    $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $nldm/fakeram7_256x32.lib]

# Registers
set_register_policy keep
set_keep_registers

# Design
read_rtl -top uist_tmc $rtl_files

# The stop at blast leaves out logic optimisation and mapping. The word stages before it still fold register bits
# that are constant or copies of a sign, such as the top bits of some partial products in u_interp and u_lane.
synthesize -dump blast=$out_file -stop_after blast

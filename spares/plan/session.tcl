# Release 2.0's layout with its ss parasitics, timed at ss
if {![info exists ::env(PDK_ROOT)]} { set ::env(PDK_ROOT) /opt/pdk }
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/grade90/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/grade90/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog build/grade90/flow/final.v
link_design kayagum_sar
read_spef build/signoff/kayagum_sar_90/parasitics/ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc build/grade90/constraints/func.sdc

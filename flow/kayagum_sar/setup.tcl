# Kayagum-SAR: paths and views shared by every stage
set design kayagum_sar
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl
foreach library [lsort [glob $flow_dir/../lib/*.tcl]] {
  source $library
}

set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set macro_lefs [list \
  $kit/sky130_sram_macros/lef/$seg_data_master.lef \
  $kit/sky130_sram_macros/lef/$context_master.lef]

# Slow corner. The SRAMs come with a typical view only, and their copies in
# the build folder drop its 0.04 ns pin slew limit, which no cell meets.
set liberty_files [list \
  $kit/sky130_fd_sc_hd/lib/$slow_lib.lib \
  $build/lib/${seg_data_master}_TT_1p8V_25C.lib \
  $build/lib/${context_master}_TT_1p8V_25C.lib]

# Kayagum-SAR: paths and views shared by every stage

# A grade's block folder has run this setup already, with its own settings
if {[info exists ::grade_settings]} {
  return
}
set design kayagum_sar
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl
foreach library [lsort [glob $flow_dir/../lib/*.tcl]] {
  source $library
}

set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The LEFs of the cells and SRAMs are copies in the build folder, with
# antenna values that the checks need: none as gate on the diode's pin,
# and 0.06 um2 of gate on each SRAM input, whose LEFs state none.
set cell_lef $build/lef/sky130_fd_sc_hd.lef
set macro_lefs [list $build/lef/$seg_data_master.lef $build/lef/$context_master.lef]

# Slow corner. The SRAMs come with a typical view only, and their copies in
# the build folder drop its 0.04 ns pin slew limit, which no cell meets.
set sram_liberty_files [list \
  $build/lib/${seg_data_master}_TT_1p8V_25C.lib \
  $build/lib/${context_master}_TT_1p8V_25C.lib]
set liberty_files [concat $kit/sky130_fd_sc_hd/lib/$slow_lib.lib $sram_liberty_files]
set corner_libs [dict create ss $slow_lib tt $typical_lib ff $fast_lib]
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rcx_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Kayagum-SAR fill and final views
source [file join [file dirname [info script]] setup.tcl]
load_stage eco all
set ::clock_tree_built 1
read_constraints

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The router's checker, antennas and wiring
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/antenna_final.rpt
check_wiring

save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Reports on extracted parasitics
# Setup on the kit's max rules, hold on its min rules. The timer sees an
# extraction only once it is read back as SPEF.
define_process_corner -ext_model_index 0 X
foreach {side rules} [list max $rcx_rules_max min $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $build/final_$side.spef
}
read_spef -max $build/final_max.spef
read_spef -min $build/final_min.spef
puts "Extracted with sky130A's max rules for setup and min rules for hold, SRAMs from their typical view (an estimate)"
report_corner_slack
report_tns
report_tns -min
report_hold_buffers
report_design_area
report_l_utilization
foreach corner [dict keys $corner_libs] {
  puts "Clock latency at $corner"
  report_clock_latency -scenes $corner
}

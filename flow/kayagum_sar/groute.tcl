# Kayagum-SAR global route and antenna repair
source [file join [file dirname [info script]] setup.tcl]
load_stage repair all
set ::clock_tree_built 1
read_constraints
free_scan_enable

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair again on the routes' parasitics, then route what it changed
estimate_parasitics -global_routing
puts "On global routes"
report_corner_slack
global_route -start_incremental
repair_design_test_free -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
name_hold_buffers $before
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin

# Once more after the antenna repair, which puts repeaters and diodes on
# nets that the last repair had passed
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_test_free -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -global_routing
puts "After repair on global routes"
report_corner_slack
report_hold_buffers
check_antennas -report_file $build/reports/antenna_global.rpt

save_stage groute

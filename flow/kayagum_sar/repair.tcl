# Kayagum-SAR repair after the clock trees: setup at ss, hold at every corner
source [file join [file dirname [info script]] setup.tcl]
load_stage clock all
set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement

puts "Before repair"
report_corner_slack

repair_design_test_free -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns

set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
name_hold_buffers $before

detailed_placement
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
puts "After repair"
report_corner_slack
report_hold_buffers
report_design_area
report_l_utilization

save_stage repair

# Kayagum-SAR placement repair, checks and reports
source [file join [file dirname [info script]] setup.tcl]
load_stage chains
read_constraints

# Constraints as sign-off reads them, then scan_en free for repair
check_constrained
free_scan_enable

# Repair and legalization. Sign-off wants a buffer at every port.
buffer_ports
hold_port_buffers
estimate_parasitics -placement
repair_design_test_free
detailed_placement
check_placement -verbose
global_connect

# Checks that stop the flow
check_macros
check_pins_placed
check_supplies

# Reports
report_scan_enable_tree $scan_enable_port
estimate_parasitics -placement
puts "Worst setup slack per clock at $slow_lib, SRAMs from their typical view (an estimate)"
report_clock_slack
report_tns
report_design_area
report_l_utilization

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt

save_stage placed
write_def $build/placed.def
write_verilog $build/placed.v

# Kayagum-SAR scan flops
source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
set block [ord::get_db_block]

set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped [swap_scan_flops $enable]
puts "Scan flops: $swapped swapped"

global_connect
check_supplies
save_stage scan

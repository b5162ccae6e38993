# Kayagum-SAR scan chains and incremental placement
source [file join [file dirname [info script]] setup.tcl]
load_stage global
read_constraints
free_scan_enable

# Chains, with their lengths per domain in the log
set chains [stitch_chains $scan_chains $scan_band_um]
write_chains $chains $build/scan_chains.tsv
puts [format "%-6s %-10s %8s" chain domain flops]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  puts [format "%-6d %-10s %8d" $index $domain [llength $flops]]
  incr index
}
global_connect

# Incremental placement
global_placement -incremental -timing_driven -density $place_density

save_stage chains

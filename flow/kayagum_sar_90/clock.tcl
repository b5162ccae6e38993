# Kayagum-SAR 90 MHz grade: clock trees
source [file join [file dirname [info script]] setup.tcl]
load_stage placed all
read_constraints
free_scan_enable

place_clock_muxes $scan_domains $clock_mux_master
place_clock_gates *__sdlclkp_*
distribute_scan_clock $scan_clock_port $scan_domains $clock_root_buffer $scan_clock_spacing_um

# Shift lines on the port
# The shared buffer at the scan_clk pin cost rx_clk and port_clk about
# 0.15 ns in shift mode, which put rx_clk over 3.2 ns once ring_clk's tree
# was shallower. The port drives the line heads and the hclk mux itself,
# which costs ring_clk about 0.08 ns in shift.
foreach iterm [[[[ord::get_db_block] findBTerm $scan_clock_port] getNet] getITerms] {
  set fanout [$iterm getInst]
  if {[string match scan_clk_fanout* [$fanout getName]]} {
    puts "Removed [$fanout getName] behind $scan_clock_port"
    $fanout setDoNotTouch 0
    bypass_buffer $fanout
  }
}
detailed_placement

# Trees
# The gates stay free while the tree is built, so that the builder can
# move and size them with the rest of the tree. Each tree cell drives at
# most a share of its capacitance limit, which keeps every tree net under
# the split limit. A twin on a slow net ran its branch up to 0.4 ns ahead
# of the rest, and the early leaves then needed delay buffers.
release_clock_gates *__sdlclkp_*
clock_tree_synthesis -root_buf $clock_tree_buffer -buf_list $clock_buffers \
  -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -sink_buffer_max_cap_derate $clock_max_cap_derate \
  -max_slew $clock_max_slew_ns -max_skew $clock_max_skew_ns -apply_ndr $clock_ndr
remove_port_buffers $scan_domains
finish_clock_trees

save_stage clock

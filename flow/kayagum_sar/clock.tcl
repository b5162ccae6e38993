# Kayagum-SAR clock trees
source [file join [file dirname [info script]] setup.tcl]
load_stage placed all
read_constraints
free_scan_enable

place_clock_muxes $scan_domains $clock_mux_master
place_clock_gates *__sdlclkp_*
distribute_scan_clock $scan_clock_port $scan_domains $clock_root_buffer $scan_clock_spacing_um
detailed_placement

# The SRAM clock pins stay on ring_clk. The tree builder takes them as
# sinks and clocks them within the flops' spread, so they need no leaf nets
# of their own (run record clock-macro-pins). The roots are inverters too,
# because a clkbuf_16 behind every mux and clock gate cost about 0.3 ns.
clock_tree_synthesis -root_buf $clock_tree_buffer -buf_list $clock_buffers \
  -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -max_slew $clock_max_slew_ns -max_skew $clock_max_skew_ns -apply_ndr $clock_ndr
remove_port_buffers $scan_domains
release_clock_gates *__sdlclkp_*
finish_clock_trees

save_stage clock

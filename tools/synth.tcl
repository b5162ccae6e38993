# gatesyn script for kayagum_sar at the slow corner, run by tools.mk

set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first and sets the units. The SRAMs have a typical
# view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Without the technology LEF, wires would come from the wire load model,
# which overstates them on a block this size
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Cells kept for the flow
# Probes and power-domain cells are never wanted. Delay cells are left to
# hold repair, clock buffers and inverters to the tree builder, and scan
# flops to the scan swap after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# Registers
# Sign-off follows every register of the RTL by name, so none may be
# joined, dropped as constant, or stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kayagum_sar -parameter NUM_DEST=$::env(NUM_DEST) {*}$::env(RTL_FILES)
link_design kayagum_sar

# The clock roots and gates stand as instantiated. An always-enabled gate
# would otherwise be taken out.
set kept [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_* || ref_name =~ sky130_fd_sc_hd__mux2_*" *u_cell]
puts "Kept clock cells: [llength $kept]"
set_dont_touch $kept

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages -removed $out/removed.txt

puts "== results"
report_results
puts "== cells"
report_cell_usage -flat
puts "== layout estimate"
report_estimate -path_count 2
puts "== worst setup paths"
foreach clock {ring_clk hclk rx_clk port_clk} {
  puts "-- to $clock"
  report_checks -to [get_clocks $clock] -group_path_count 1
}

write_netlist $out/kayagum_sar.v

# Kayagum-SAR scan shift

# scan_clk
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# Four trees
# scan_clk drives all four trees through their clock_mux. A generated clock
# at each mux output tells the trees apart, so that the functional paths
# between them can be bounded below.
create_generated_clock -name scan_ring_clk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_clock_reset.u_ring_clk_mux.u_cell/X}]
# Generated clock on the hclk tree's mux output, for the same reason
create_generated_clock -name scan_hclk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_clock_reset.u_hclk_mux.u_cell/X}]
# Generated clock on the rx_clk tree's mux output, for the same reason
create_generated_clock -name scan_rx_clk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_clock_reset.u_rx_clk_mux.u_cell/X}]
# Generated clock on the port_clk tree's mux output, for the same reason
create_generated_clock -name scan_port_clk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_clock_reset.u_port_clk_mux.u_cell/X}]

set scan_clocks [get_clocks {scan_clk scan_ring_clk scan_hclk scan_rx_clk scan_port_clk}]
set_clock_uncertainty -setup 1.5 $scan_clocks
set_clock_uncertainty -hold 0.05 $scan_clocks

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# scan_mode high puts scan_clk on all four trees and bypasses the reset
# synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and opens every clock
# gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl

# Scan ports
# The tester drives scan_in from 5 to 20 ns after the scan_clk edge and
# strobes scan_out 20 ns before the next one. The 5 ns covers the insertion
# delay of the trees, so the chain heads need no hold buffers. Each port
# counts from the tree of its own chain.
source [file join [file dirname [info script]] chains.tcl]
set chains [chain_clocks [get_ports {scan_in[*] scan_out[*]}] {scan_ring_clk scan_hclk scan_rx_clk scan_port_clk} scan_ring_clk]
foreach tree [lsort -unique [dict values $chains]] {
  set outside [at_mean_arrival $tree]
  set chain_ports [dict keys [dict filter $chains value $tree]]
  set chain_inputs [get_ports -quiet [lsearch -all -inline $chain_ports scan_in*]]
  set chain_outputs [get_ports -quiet [lsearch -all -inline $chain_ports scan_out*]]
  if {[llength $chain_inputs]} {
    set_input_delay {*}$outside -max 20.0 $chain_inputs
    set_input_delay {*}$outside -min 5.0 $chain_inputs
  }
  if {[llength $chain_outputs]} {
    set_output_delay {*}$outside -max 20.0 $chain_outputs
    set_output_delay {*}$outside -min 0.0 $chain_outputs
  }
}

# Functional ports
# The tester holds and strobes these on the tree that serves them, with the
# functional budgets, so shift adds no repair of its own at the pins.
set outside [at_mean_arrival scan_rx_clk]
set receive_inputs [get_ports {rx_data[*] rx_start}]
set_input_delay {*}$outside -max 4.7 $receive_inputs
set_input_delay {*}$outside -min 0.6 $receive_inputs

set outside [at_mean_arrival scan_ring_clk]
set transmit_outputs [get_ports {tx_data[*] tx_start}]
set_output_delay {*}$outside -max 5.3 $transmit_outputs
set_output_delay {*}$outside -min -0.5 $transmit_outputs

set outside [at_mean_arrival scan_port_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tdest[*] s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay {*}$outside -max 7.2 $stream_inputs
set_input_delay {*}$outside -min 1.0 $stream_inputs
set_output_delay {*}$outside -max 7.2 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set outside [at_mean_arrival scan_hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 13.3 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 13.3 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# Resets
# With scan_mode high the reset inputs bypass their synchronizers and reach
# the clear pins of whole domains. The tester moves them only between shift
# bursts, asynchronously to scan_clk. Half the scan period (25 ns) bounds
# the reset tree and leaves the other half to the tester.
set reset_inputs [get_ports {ring_rst_n hrst_n rx_rst_n port_rst_n}]
set_max_delay 25.0 -ignore_clock_latency -from $reset_inputs
# The tester holds the resets still while it shifts, so there is no hold to keep
set_false_path -hold -from $reset_inputs

# Paths between the trees
# Every chain stays in one tree and shift moves no data between trees. The
# sky130 scan flops check their data pin whatever scan_en is, though, so the
# functional paths between the trees would otherwise be timed as same-clock
# paths, with hold misses that functional repair never sees (the design
# review, finding R7). Nothing that shift captures travels on them, so we
# bound each at one scan_clk period (50 ns) and leave hold unchecked.

# Elastic buffer, rx tree to ring tree
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_rx_clk] -to [get_clocks scan_ring_clk]
# No shift data crosses from the rx tree to the ring tree
set_false_path -hold -from [get_clocks scan_rx_clk] -to [get_clocks scan_ring_clk]

# Ingress and egress FIFOs, port tree to ring tree
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_port_clk] -to [get_clocks scan_ring_clk]
# No shift data crosses from the port tree to the ring tree
set_false_path -hold -from [get_clocks scan_port_clk] -to [get_clocks scan_ring_clk]

# Ingress and egress FIFOs, ring tree to port tree
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_port_clk]
# No shift data crosses from the ring tree to the port tree
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_port_clk]

# Configuration, hclk tree to ring tree
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_hclk] -to [get_clocks scan_ring_clk]
# No shift data crosses from the hclk tree to the ring tree
set_false_path -hold -from [get_clocks scan_hclk] -to [get_clocks scan_ring_clk]

# Status and counters, ring tree to hclk tree
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_hclk]
# No shift data crosses from the ring tree to the hclk tree
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_hclk]

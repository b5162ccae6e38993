# Kayagum-SAR functional mode

# ring_clk and hclk
create_clock -name ring_clk -period 13.333 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# hclk is ring_clk divided by 2 in the same generator, so the two are timed
# together, with rising edges aligned at the pins
create_clock -name hclk -period 26.666 -waveform {0 13.333} [get_ports hclk]
set_clock_uncertainty -setup 0.8 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# rx_clk
create_clock -name rx_clk -period 13.333 [get_ports rx_clk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# port_clk
create_clock -name port_clk -period 16.0 [get_ports port_clk]
set_clock_uncertainty -setup 0.48 [get_clocks port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks port_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# scan_mode low selects the functional clock at every clock_mux and the
# synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its data input and the clock gates
# on their functional enable
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan data pins, which scan_en low leaves unused, and
# the tester holds it still in functional mode
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl

# Ring receive, against the forwarded rx_clk at the pin
set receive_inputs [get_ports {rx_data[*] rx_start}]
set_input_delay -clock rx_clk -max 4.7 $receive_inputs
set_input_delay -clock rx_clk -min 0.6 $receive_inputs

# Ring transmit, where -0.5 is the serializer's hold after the edge
set outside [at_mean_arrival ring_clk]
set transmit_outputs [get_ports {tx_data[*] tx_start}]
set_output_delay {*}$outside -max 5.3 $transmit_outputs
set_output_delay {*}$outside -min -0.5 $transmit_outputs

# AXI4-Stream in and out
set outside [at_mean_arrival port_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tdest[*] s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay {*}$outside -max 7.2 $stream_inputs
set_input_delay {*}$outside -min 1.0 $stream_inputs
set_output_delay {*}$outside -max 7.2 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AHB-Lite
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 13.3 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 13.3 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# Scan outputs
# scan_out carries chain data only while scan_mode is high, and nothing
# samples it in functional mode. Each port counts from the clock of its own
# chain, so that no crossing ends on it, and gets all but 1 ns of the period.
source [file join [file dirname [info script]] chains.tcl]
set chains [chain_clocks [get_ports {scan_out[*]}] {ring_clk hclk rx_clk port_clk} ring_clk]
foreach clock [lsort -unique [dict values $chains]] {
  set outside [at_mean_arrival $clock]
  set chain_outputs [get_ports [dict keys [dict filter $chains value $clock]]]
  set_output_delay {*}$outside -max 1.0 $chain_outputs
  set_output_delay {*}$outside -min 0.0 $chain_outputs
}

# Resets
# The four resets are asynchronous. In this mode they reach only the first
# stage of their reset_sync instances, through the AND gates of the
# crossing resets. One ring_clk period (13.333 ns) keeps the spread of one
# reset across its synchronizers under a cycle.
set reset_inputs [get_ports {ring_rst_n hrst_n rx_rst_n port_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
# The synchronizers protect the capture, so there is no hold to keep
set_false_path -hold -from $reset_inputs

# Crossings
# rx_clk and port_clk are asynchronous to ring_clk. Every path between them
# ends on a sync_cell (the Gray pointers) or is a FIFO word that a
# synchronized pointer qualifies. We bound each at 13.333 ns, the shorter
# period of either pair, so the bits of a pointer land within one receiving
# cycle and a word is settled before the pointer that announces it has
# passed two synchronizer stages. The synchronizer or the pointer protects
# the capture, so hold is not checked on these paths.

# Elastic buffer words and write pointer
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
# Hold on the elastic buffer crossing is protected by its Gray pointer
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# Ingress FIFO words and write pointer, egress FIFO read pointer and busy flag
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks ring_clk]
# Hold on the port_clk to ring_clk crossing is protected by the Gray pointers
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks ring_clk]

# Egress FIFO words and write pointer, ingress FIFO read pointer
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk]
# Hold on the ring_clk to port_clk crossing is protected by the Gray pointers
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk]

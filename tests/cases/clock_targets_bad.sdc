# Four clocks on a few flops: ring_clk reaches two of them through 23 small
# buffers and one directly, so its skew, its insertion delay and its gap to
# hclk all miss the limits
create_clock -name ring_clk -period 13.333 [get_ports ring_clk]
create_clock -name hclk -period 26.666 [get_ports hclk]
create_clock -name rx_clk -period 13.333 [get_ports rx_clk]
create_clock -name port_clk -period 16.0 [get_ports port_clk]

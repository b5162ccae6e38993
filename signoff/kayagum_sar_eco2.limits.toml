# Kayagum-SAR ECO2: release 1.2, a functional ECO on the release 1.1 layout, held to the specification's limits of the block.
kind = "block"
kit = "sky130hd"
# Twice the planned 35,000 standard cells, as a ceiling for synthesis settings.
cells = 70000

[limits]
ir_drop_pct = 3

# Functional clocks, timed in mode func only. Setup uncertainty is 3% of each period, hold 50 ps.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift: scan_clk and the generated clocks at the four clock mux outputs.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

# Ring receive, against the forwarded rx_clk at the pin.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.6, 4.7]
against = "pin"

[[timing.port]]
name = "rx_start"
modes = ["func"]
input_ns = [0.6, 4.7]
against = "pin"

# Ring transmit on ring_clk; the serializer needs 0.5 ns of hold.
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [-0.5, 5.3]

# AXI4-Stream in and out on port_clk.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

# AHB-Lite on hclk.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW assumed for each SRAM macro.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Sustained 64 bits per port clock each way, from the workload run.
[[goal]]
figure = "bench_ingress_bits_per_clock"
min = 64

[[goal]]
figure = "bench_egress_bits_per_clock"
min = 64

# Transit from elastic-buffer read to the transmit pins, in ring_clk cycles.
[[goal]]
figure = "bench_transit_cycles"
max = 5

# Outline fixed at RTL freeze from 45% starting utilization of the L:
# 3,500 x 3,020 um bounding box with a 1,750 x 1,510 um notch.
[[goal]]
figure = "die_area_um2"
max = 10570000

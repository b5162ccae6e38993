# Kayagum-SAR 90 MHz grade, release 2.2: a metal-only change on release 2.1's routed layout, made with its spare cells, every placed cell and the base layers of release 2.1 kept, held to the grade's limits.
kind = "block"
kit = "sky130hd"
# Twice the planned 35,000 standard cells, as a ceiling for synthesis settings.
cells = 70000

[limits]
ir_drop_pct = 3

# Functional clocks, timed in mode func only. Setup uncertainty is 3% of each period, hold 50 ps.
# ring_clk and rx_clk at 90 MHz, hclk at ring_clk / 2, port_clk unchanged (the MAC's clock).
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift at 20 MHz, as in the base grade: scan_clk and the generated clocks at the four clock mux outputs.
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

# The port delays are those of the neighbours, which are the same
# deserializer, serializer and fabric as at 75 MHz. They do not shrink with
# this block's clock, so the grade keeps the base figures in nanoseconds,
# and they take a larger share of the shorter period.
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

# AXI4-Stream in and out on port_clk, unchanged.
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

# AHB-Lite on hclk, the fabric's figures as at 37.5 MHz.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# The 5 mW assumed for each SRAM macro at 75 MHz, scaled with the clock to 90 MHz.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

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

# The outline of release 1.1, which the grade keeps.
[[goal]]
figure = "die_area_um2"
max = 10570000

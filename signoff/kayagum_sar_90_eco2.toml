# Kayagum-SAR release 2.2: the 90 MHz grade's ID value in metal, with release 2.1's spares
include = "signoff/kayagum_sar_90_eco2.limits.toml"
design = "build/eco2/design.json"
related_clocks = [["ring_clk", "hclk"]]

# The layout's folder; another run's with -D layout=FOLDER
[vars]
layout = "build/eco2/flow"

[files]
synth = "build/eco2/synth/kayagum_sar.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco2/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/constraints/shift.sdc"]

# SRAMs, with the kit's behavioural models. The LEFs are the flow's run-time
# copies, which give each input pin the gate area that the kit's omit, so
# that the antenna check counts the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets. The setup and hold tables of these pins do not depend on slew, so the pins are held to the 0.5 ns of the constraints."

# Ports
# The specification gives no driver or load. The neighbouring blocks drive
# each input through a buffer of at most drive 4, and each output sees about
# one flop input and 50 um of wire to the receiving block.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan_out has no receiver in functional mode, so it gets nearly the whole
# period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# In shift the tester drives and strobes the functional ports on the tree
# that serves them, with the base grade's functional budgets, as at the
# other levels, since scan_clk is the same 20 MHz. Scan ports count from
# the tree of their own chain.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.6, 4.7]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [-0.5, 5.3]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

# hrst_n rises synchronously to hclk, as AHB requires, and the AHB slave's
# bus side leaves reset with it
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 13.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after the floorplan and stitches the chains after the first global placement."

# AHB inputs that the register map has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Every access acts on the whole word at haddr[11:2] whatever its size, a transfer is taken on htrans[1] alone (NONSEQ and SEQ alike), and no writable register is wider than 16 bits."

# Crossings
[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "rx_rst_n", "port_rst_n"]
modes = ["func"]
reason = "Each of these reset inputs is asynchronous and reaches only reset_sync chains, one for every domain that it resets. hrst_n is timed against hclk in this mode, since it rises synchronously to hclk."

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "hrst_n", "rx_rst_n", "port_rst_n"]
modes = ["shift"]
reason = "With scan_mode high the reset synchronizers are bypassed, so the tester drives the clear pins directly and moves the resets only between shift bursts."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring_rx_buffer.write_gray",
  "u_seg_ingress.u_fifo.wr_gray",
  "u_seg_ingress.u_fifo.rd_gray",
  "u_ras_egress.u_beat_fifo.wr_gray",
  "u_ras_egress.u_beat_fifo.rd_gray",
  "u_ras_egress.start_gray",
  "u_ras_egress.end_toggle",
  "u_ras_egress.port_fifo_live",
]
reason = "Gray-coded FIFO pointers and the Gray count of packets started on m_axis, one sync_cell a bit, the toggle of packets ended on m_axis, and the level that says the FIFO's read side is out of reset. The rewind reads the counts only five cycles after the level shows the reset, so their reconvergence is settled."

[[crossing]]
scheme = "qualified"
from = [
  "u_ring_rx_buffer.g_entry*",
  "u_seg_ingress.u_fifo.g_entry*",
  "u_ras_egress.u_beat_fifo.g_entry*",
]
reason = "FIFO and elastic-buffer entries, read only once the synchronized write pointer shows them written."

[power]
workload = "test=workload"

# The change against release 2.1's final layout
[frozen]
start = "build/spares/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
reason = "Release 2.2 is a metal-only change on release 2.1's routed layout. Four spare cells of group spare_g022 leave their tie net and take the ID register's new bits 0 and 1, and every cell, the fill, the taps, the clock trees and the abstract stay as release 2.1 drew them. The change needs new contacts on the spares' open outputs and routes on met1 to met4, so only via4 and met5, which carry the power grid alone, are held here."

# The change's own targets, from the plan (section Metal-only change,
# release 2.2): no cell is added, removed, resized or moved. Eight nets are
# routed, the four new ones, the two that lose a pin, the decode net and
# the group's LO tie net, and the router may move as many again beside them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

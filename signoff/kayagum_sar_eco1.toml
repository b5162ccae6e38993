# Kayagum-SAR release 1.1, the functional ECO on release 1.0's layout
include = "signoff/kayagum_sar_eco1.limits.toml"
design = "build/eco/design.json"
related_clocks = [["ring_clk", "hclk"]]

# The layout's folder; another run's with -D layout=FOLDER
[vars]
layout = "build/eco/flow"

[files]
synth = "build/eco/synth/kayagum_sar.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/shift.sdc"]

# SRAMs, with the kit's behavioural models. The LEFs are the flow's run-time
# copies, which give each input pin the gate area that the kit's omit, so
# that the antenna check counts the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
# that serves them, with the functional budgets. Scan ports count from the
# tree of their own chain.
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

# The ECO against release 1.0's final layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is a functional ECO on release 1.0's routed layout, whose abstract and clock latencies the chip is built around."
# Written by eco/eco_summary.py --frozen-except from the ECO's final layout
except = [
  # Gates that drive nothing after the patch
  "_20449_",
  "_21199_",
  "_22916_",
  "_23014_",
  "_23017_",
  "_24331_",
  "_24370_",
  "_24371_",
  "_24372_",
  "_24566_",
  "_24567_",
  "_24568_",
  "_24569_",
  "_24710_",
  "_24809_",
  "_24861_",
  "_24862_",
  "_25956_",
  "_25967_",
  "_25971_",
  "_25972_",
  "_25973_",
  "_25974_",
  "_25975_",
  "_25976_",
  "_25980_",
  "_25982_",
  "_25985_",
  "_25986_",
  "_25987_",
  "_25988_",
  "_25989_",
  "_25990_",
  "_25991_",
  "_26008_",
  "_26009_",
  "_26010_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26014_",
  "_26015_",
  "_26020_",
  "_26023_",
  "_28659_",
  "_36639_",
  "_36641_",
  "_36642_",
  "_36643_",
  "_36644_",
  "_36645_",
  "_36646_",
  "_37284_",
  "_37285_",
  "_37287_",
  "_37288_",
  "_37292_",
  "_37293_",
  "_37297_",
  "_37298_",
  "_37300_",
  "_37301_",
  "_37302_",
  "_37320_",
  "_37321_",
  "_37322_",
  "_37323_",
  "_37332_",
  "_37333_",
  "_37337_",
  "_37338_",
  "_37339_",
  "_37340_",
  "_37341_",
  "_37342_",
  "_37343_",
  "_37344_",
  "_37345_",
  "_37346_",
  "_37347_",
  "_37348_",
  "_37349_",
  "_37350_",
  "_37352_",
  "_37353_",
  "_37354_",
  "_37355_",
  "_37356_",
  "_37359_",
  "_37360_",
  "_37363_",
  "_37364_",
  "_37366_",
  "_37367_",
  "_37368_",
  "_37369_",
  "_37370_",
  "_37373_",
  "_37374_",
  "_37375_",
  "_37377_",
  "_37378_",
  "_37380_",
  "_37382_",
  "_37383_",
  "_37384_",
  "_37385_",
  "_37386_",
  "_37387_",
  "_37388_",
  "_37389_",
  "_37390_",
  "_37391_",
  "_37392_",
  "_37397_",
  "_37398_",
  "_38954_",
  "_38967_",
  "_39154_",
  "_39155_",
  "_39157_",
  "_39158_",
  "_39399_",
  "_39400_",
  "_40058_",
  "_40060_",
  "_40061_",
  "hold_buffer_475",
  "load_slew39053",
  "load_slew39950",
  "load_slew40187",
  "load_slew40677",
  "load_slew41785",
  "rebuffer15289",
  "rebuffer15905",
  "rebuffer16994",
  "rebuffer16995",
  "rebuffer2246",
  "rebuffer2256",
  "rebuffer2293",
  "rebuffer2294",
  "rebuffer24252",
  "rebuffer24253",
  "rebuffer24320",
  "rebuffer27642",
  "rebuffer28118",
  "rebuffer28456",
  "rebuffer30536",
  "rebuffer32711",
  "rebuffer34149",
  "rebuffer34946",
  "rebuffer34947",
  "rebuffer34971",
  "rebuffer35167",
  "rebuffer35219",
  "rebuffer36504",
  "rebuffer42416",
  "rebuffer43212",
  "rebuffer43814",
  "rebuffer43815",
  "rebuffer45511",
  "rebuffer6149",
  "rebuffer6210",
  "rebuffer6280",
  "rebuffer6320",
  "rebuffer6321",
  "rebuffer7453",
  "rebuffer7524",
  "rebuffer7525",
  "rebuffer8803",
  "remap44316",
  "remap44317",
  "remap44318",
  "remap44321",
  "remap44330",
  "remap44342",
  "remap44343",
  "remap44453",
  "remap44914",
  "remap44988",
  "remap45007",
  # Flops that the patched RTL no longer has
  "u_clock_reset.u_h_ring_rst.stage1$_DFF_P_",
  "u_clock_reset.u_h_ring_rst.stage2$_DFF_P_",
  "u_ras_egress.busy_hold\\[0\\]$_DFFE_PP0P_",
  "u_ras_egress.busy_hold\\[1\\]$_DFFE_PP0P_",
  "u_ras_egress.busy_hold\\[2\\]$_DFFE_PP0P_",
  "u_ras_egress.fifo_live_seen$_DFF_PP0_",
  "u_ras_egress.u_busy_sync.stage1$_DFF_PP0_",
  "u_ras_egress.u_busy_sync.stage2$_DFF_PP0_",
  # Flops of the patched RTL, each on its neighbour's clock leaf
  "u_ahb_regs.okay_open$_DFFE_PP0P_",
  "u_clock_reset.u_port_count_rst.stage1$_DFF_P_",
  "u_clock_reset.u_port_count_rst.stage2$_DFF_P_",
  "u_ras_egress.cut_parity$_DFFE_PP0P_",
  "u_ras_egress.end_toggle$_DFFE_PP0P_",
  "u_ras_egress.offer_current$_DFFE_PP0P_",
  "u_ras_egress.settle_count\\[0\\]$_DFFE_PP0P_",
  "u_ras_egress.settle_count\\[1\\]$_DFFE_PP0P_",
  "u_ras_egress.settle_count\\[2\\]$_DFFE_PP0P_",
  "u_ras_egress.u_end_sync.stage1$_DFF_PP0_",
  "u_ras_egress.u_end_sync.stage2$_DFF_PP0_",
  "u_ras_egress.u_quiet_sync.stage1$_DFF_PP0_",
  "u_ras_egress.u_quiet_sync.stage2$_DFF_PP0_",
  # Flops whose register type changed, under the old and the new name
  "u_ahb_regs.error_first$_DFFE_PP0P_",
  "u_ahb_regs.error_first$_DFF_PP0_",
  "u_ahb_regs.error_second$_DFFE_PP0P_",
  "u_ahb_regs.error_second$_DFF_PP0_",
  "u_ahb_regs.write_ctrl$_DFFE_PP0P_",
  "u_ahb_regs.write_ctrl$_DFF_PP0_",
  "u_ahb_regs.write_node_id$_DFFE_PP0P_",
  "u_ahb_regs.write_node_id$_DFF_PP0_",
  "u_ahb_regs.write_quota$_DFFE_PP0P_",
  "u_ahb_regs.write_quota$_DFF_PP0_",
  "u_ahb_regs.write_sweep_interval$_DFFE_PP0P_",
  "u_ahb_regs.write_sweep_interval$_DFF_PP0_",
  "u_ahb_regs.write_token_timeout$_DFFE_PP0P_",
  "u_ahb_regs.write_token_timeout$_DFF_PP0_",
  "u_ras_egress.started_count\\[0\\]$_DFFE_PP0P_",
  "u_ras_egress.started_count\\[0\\]$_DFF_PP0_",
  "u_ras_egress.started_count\\[1\\]$_DFFE_PP0P_",
  "u_ras_egress.started_count\\[1\\]$_DFF_PP0_",
  "u_ras_egress.started_count\\[2\\]$_DFFE_PP0P_",
  "u_ras_egress.started_count\\[2\\]$_DFF_PP0_",
  "u_ras_egress.started_count\\[3\\]$_DFFE_PP0P_",
  "u_ras_egress.started_count\\[3\\]$_DFF_PP0_",
  "u_ras_egress.started_count\\[4\\]$_DFFE_PP0P_",
  "u_ras_egress.started_count\\[4\\]$_DFF_PP0_",
  # Resized cells that the legalizer moved
  "_21364_",
  "_28751_",
  "rebuffer27912",
]

# The ECO's own targets, from the patch's cone analysis before layout (run
# record eco1-layout): 167 copied cone cells, 13 new flops and 12 flops
# whose register type changed, which the check counts as added and removed,
# and up to 80 repair cells, mostly for hrst_n's new fanout of about 40
# reset pins. The patch leaves 181 cells driving nothing, and 8 flops are
# gone from the patched RTL. Only a resized cell may move, so cells_moved
# is bounded by cells_resized, and every moved cell is listed above.
[[goal]]
figure = "cells_added"
max = 272

[[goal]]
figure = "cells_removed"
max = 205

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 900

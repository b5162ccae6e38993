signoff-freeze: the first full sign-off of the frozen design
============================================================

``make signoff RECORD=1`` on the flow of commit 3248d32 (with the pending
list emptied) rebuilt synthesis, the layout and the hand-off views, ran
the sign-off command with 8 cores in about 30 minutes (DRC ended at 1,781
s), and then our own scripts. The sign-off command passed every check that applies:

::

   PASS  bench        17 of 17      PASS  slack        45 of 45
   PASS  gatesim      20 of 20      PASS  corners      12 of 12
   PASS  coverage     3 of 3        PASS  clocks       28 of 28
   PASS  mutants      2 of 2        PASS  electrical   19 of 19
   PASS  equiv        6 of 6        PASS  antenna      1 of 1
   PASS  rtl          7 of 7        PASS  routing      6 of 6
   PASS  crossings    6 of 6        PASS  drc          3 of 3
   PASS  structure    7 of 7        PASS  lvs          11 of 11
   PASS  placement    4 of 4        PASS  ir           2 of 2
   PASS  grid         7 of 7        PASS  power        6 of 6
   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote
runs/signoff.csv. Worst paths by mode and corner, from report.json:

=====  ======  ============  ===========================================================
Mode   Corner  Slack (ns)    Path
=====  ======  ============  ===========================================================
func   ss      setup +1.212  u_seg_ingress.u_fifo.rd_bin[0] to u_seg_writer.fin_crc[14]
func   ss      hold +0.481   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
func   tt      hold +0.222   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
func   ff      hold +0.127   u_ring_rx_buffer.g_entry[8].word[5] to g_entry[13].word[24]/SCD
shift  ss      setup +16.83  ring_rst_n to u_dest_counters.g_sent[16].u_gate/GATE
shift  ss      hold +0.481   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
shift  tt      hold +0.222   as at ss
shift  ff      hold +0.127   as in func
=====  ======  ============  ===========================================================

The hold paths into the SRAM data pins rest on the SRAMs' typical view and
are estimates. Other figures: IR drop 0.87% (VGND) and 0.77% (VPWR), 123.2
mW on the workload at tt (89.1 mW of it the macros at the assumed 5 mW),
mutants 26 of 30 and 18 of 20 in control logic, coverage 98.9% of lines
and 97.3% of branches, 0 DRC markers, LVS clean with the SRAMs as black
boxes.

Our own scripts on the same layout:

::

   PASS hold buffers: 1508 cells named hold_buffer_*, 9374 um2, 1.36% of 690437 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 78 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   shift  ss     ring_clk    8968   3.278   3.405   3.532   0.253   0.142
   FAIL clock targets: insertion 3.532 ns (limit 3.5), skew 0.253 ns (limit 0.6), ring_clk to hclk gap 0.086 ns (limit 0.3), 2 modes x 3 corners

The floorplan check passed (utilization, quarter, pins, orientation,
channels, chains, layers). ring_clk's insertion in shift mode at ss is 32
ps over the limit, at flops behind the clock gates of seg_queues. In func
mode it is 3.396 ns. The path shows where shift mode adds its 0.136 ns:

::

   func:   ring_clk (in)  0.04   u_ring_clk_mux/X  0.56
   shift:  scan_clk (in)  0.13   u_ring_clk_mux/X  0.60

scan_clk drives four loads at its pin (the ring_clk and hclk muxes and the
first buffers of the lines to the rx_clk and port_clk muxes), so its edge
is slow. The SRAM clock leaves are no longer upsized (runs/freeze-outline.rst),
which moved the tree's latest sinks by about 0.17 ns since the first
trial of the outline, where shift mode read 3.363 ns. The miss stands in
signoff/pending under clock_targets.

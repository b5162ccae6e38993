signoff-freeze: full sign-off runs of the frozen design
========================================================

Three ``make signoff RECORD=1`` runs rebuilt synthesis, the layout and the
hand-off views, ran the sign-off command with 8 cores and then our own
scripts. Each run's sign-off took about 25 to 30 minutes, most of it DRC.

============  ========================  ================================  ==========================
Flow          Sign-off                  Own scripts                       Record
============  ========================  ================================  ==========================
3248d32       SIGNOFF PASS, 29 checks   clock targets failed (3.532 ns)   this file, first run
6672c66       FAIL: electrical          all passed                        run record clock-root
1b3f238       SIGNOFF PASS, 29 checks   all passed                        this file, last run
============  ========================  ================================  ==========================

Last run
--------

On the flow of commit 1b3f238 the sign-off command passed every check that
applies, and ``make signoff`` exited 0:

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
func   ss      setup +1.167  u_seg_ingress.u_fifo.rd_bin[1] to u_seg_writer.fin_crc[12]
func   ss      hold +0.466   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
func   tt      hold +0.216   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
func   ff      hold +0.131   u_seg_queues.g_queue[16].head_cell[0] to g_queue[0].head_cell[1]/SCD
shift  ss      setup +16.82  ring_rst_n to u_dest_counters.g_sent[16].u_gate/GATE
shift  ss      hold +0.466   u_seg_writer.seg_wr_data[125] to u_seg_data3 din0[29]
shift  tt      hold +0.216   as at ss
shift  ff      hold +0.131   as in func
=====  ======  ============  ===========================================================

The hold paths into the SRAM data pins rest on the SRAMs' typical view and
are estimates. Other figures: IR drop 0.87% (VGND) and 0.77% (VPWR), 123.3
mW on the workload at tt (89.1 mW of it the macros at the assumed 5 mW),
mutants 26 of 30 and 18 of 20 in control logic, coverage 98.9% of lines
and 97.3% of branches, 0 DRC markers, LVS clean with the SRAMs as black
boxes.

Our own scripts on the same layout:

::

   PASS utilization: 44.8% of the L-shaped core (7.53 mm2), target 45%
   PASS clock targets: insertion 3.469 ns (limit 3.5), skew 0.240 ns (limit 0.6), ring_clk to hclk gap 0.094 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1431 cells named hold_buffer_*, 9126 um2, 1.32% of 692050 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 78 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL

The floorplan check passed every item (outline, utilization, quarter,
pins, orientation, channels, chains, layers).

Clean checkout
--------------

``make signoff`` (without RECORD) in a fresh clone of commit 326f418,
with an empty build folder and an empty HOME, rebuilt everything and gave
the same result, and every own script passed with the same figures:

::

   PASS  drc          3 of 3 items passed, 1624 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS clock targets: insertion 3.469 ns (limit 3.5), skew 0.240 ns (limit 0.6), ring_clk to hclk gap 0.094 ns (limit 0.3), 2 modes x 3 corners

The record check found the run's figures within 2% of runs/signoff.csv.
The lock check had nothing to compare in that clone, which stood where
the specification's locked limits are not found; in the working checkout
it passed.

First run
---------

On the flow of commit 3248d32 the sign-off command also passed all 29
checks (setup +1.212 ns, hold +0.127 ns), but our clock script failed:
ring_clk's insertion in shift mode at ss was 3.532 ns. The run record
clock-root gives the cause and the two fixes that followed.

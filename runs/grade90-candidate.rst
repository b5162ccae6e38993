grade90-candidate: three levels from a clean checkout, the 90 MHz grade signed off
==================================================================================

``make signoff RECORD=1 SIGNOFF_CORES=12`` ran in a fresh clone of commit
2b0f70d, with an empty build folder and HOME. It built release 1.0,
release 1.1's ECO and the 90 MHz grade from synthesis to GDS and views,
and signed off release 1.0 and release 1.1 with every own script
passing. During the grade's sign-off the machine's disk filled up with
the build folders of earlier runs, and the timer's shift-mode session,
the IR check and the run itself stopped with "No space left on device".
No check had failed on its figures. We removed old build folders of
other checkouts, none of this clone's, and ran the grade's level again
in the same clone and build with ``make signoff LEVEL=kayagum_sar_90
RECORD=1 SIGNOFF_CORES=14``. Its layout, views and netlists were up to
date, so that run repeated only the sign-off command and our own
scripts. The verdict lines:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record

Every own script passed on all three layouts: floorplan, clock targets,
hold buffers, scan shift through 16 chains, reset from an unknown state
on the netlist and the RTL, hold report and LEF read-back, and for the
grade the comparison of its abstract with release 1.1's:

::

   PASS clock targets: insertion 3.097 ns (limit 3.5), skew 0.268 ns (limit 0.6), ring_clk to hclk gap 0.043 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1599 cells named hold_buffer_*, 9623 um2, 1.38% of 695996 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 77 to 812
   ABSTRACT COMPARE PASS

runs/signoff.csv holds the figures of this run for all three levels.
The grade's worst setup path is the payload CRC from the ingress FIFO's
read pointer (+0.443 ns at func ss), and its worst hold at ff is
+0.125 ns in both modes, from u_insert_stage.free_cell[3]. The grade's
synthesis gives 32,858 cells, where it gave 32,411 before its port
budgets changed.

The final DEFs and netlists have these SHA-256 sums. Release 1.0's and
1.1's are those of their releases, and the grade's equal the working
build's of the same commit.

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
1.0 final DEF          d70218cf9348d3e3c8a04a728e6f324fd9c75171b01775ac8faafb9b3d1d35a0
1.0 final netlist      75aba3a7e5c8fe9e61c6b35c12f69c21231d4c6935246666aa06367a3da8400c
1.1 final DEF          021e701193813e35dd84487fec9e5ad67f0bf772ae1f40c02c6133759b1f000f
1.1 final netlist      e085411243cc570bbda210cbc7f2738d316e6fb56f9fb11c271c5040752327a9
Grade final DEF        94da4e32fc9719a9744091123fd2ebec7590ed8e9568105806d630bc96ef6b7b
Grade final netlist    81731c387a2fd5e8211d8b0eda4681b7b6a7b6d253e519dcad209a427890002b
=====================  ====================================================================

signoff/pending holds nothing. ``signoff run --release`` was not run,
and no release is named yet.

Grade against release 1.1
-------------------------

Release 1.1's figures are those of run record release-1.1 (the same
layout, rebuilt here byte for byte). (S) is the sign-off command, (O) our
own scripts, (B) the bench.

=========================================  ======================  ======================
Figure                                     Release 1.1, 75 MHz     90 MHz grade
=========================================  ======================  ======================
Setup at ss, func / shift (S)              +1.283 / +15.042 ns     +0.443 / +7.288 ns
Hold at ss / tt / ff, func (S)             +0.345 / +0.213 /       +0.468 / +0.228 /
                                           +0.119 ns               +0.125 ns
Hold at ss / tt / ff, shift (S)            +0.466 / +0.213 /       +0.509 / +0.236 /
                                           +0.119 ns               +0.125 ns
Hold buffers (O)                           1,262, 1.19%            1,599, 1.38%
Hold buffers fighting setup at ss (O)      0                       0
Largest insertion (O)                      3.220 ns                3.097 ns
Largest skew (O)                           0.322 ns                0.268 ns
ring_clk to hclk gap (O)                   0.061 ns                0.043 ns
Cells, synthesis (S)                       32,076                  32,858
Standard-cell area (S)                     679,641 um2             695,996 um2
Utilization of the L, legalized (O)        45.4%                   44.9%
Power at tt, bench workload (S)            122.3 mW                144.9 mW
Static IR drop, worst rail (S)             0.86%                   1.03%
DRC markers, LVS (S)                       0, clean                0, clean
Mutants caught (S)                         27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines / branches (S)             99.6% / 98.0%           99.4% / 97.7%
Transit, rate each way (B)                 3 cycles, 64 / 64       3 cycles, 64 / 64
=========================================  ======================  ======================

Figures through the SRAMs, power and IR drop rest on the SRAMs' typical
view and are estimates.

What changed since grade90-signoff
----------------------------------

- The grade's port budgets are the base grade's, 4.7, 5.3 and 13.3 ns
  (design review row G1), and the layout is repaired against them.
- The grade's bench patch keeps the slip run's relock stimulus at any
  ring period (run record grade90-bench, design review rows B1 and B2).
- The clock stage is the grade's own, with no delay cells on early
  leaves, and timing repair aims at 0.25 ns of setup margin (run record
  grade90-clock). This is the second attempt on our 3.2 ns insertion
  aim, and it meets it.

A fresh-clone ``.ci/run`` of commit 556d393 passed 24 of 24 steps,
the grade's lock, design and bench check among them (123 s). It ran
pinned to 4 cores beside this sign-off and took 27 minutes, against 10
to 13 minutes on a free machine in earlier runs. It was not repeated on
a free machine.

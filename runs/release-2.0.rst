release-2.0: the 90 MHz grade released from one clean-checkout sign-off
=======================================================================

Release 2.0 is the 90 MHz grade, level kayagum_sar_90, of commit
2d650b3. It is the design of run record grade90-candidate, with the
clock stages' post-tree steps moved into one proc of the flow library,
the AHB pipelined-transfer test added and the README's grade table
corrected. Two runs make it.

1. ``make signoff RECORD=1 SIGNOFF_CORES=12`` in a fresh clone of
   2d650b3 under /work, beside the locked limits, with an empty build
   folder under /var/cache and an empty HOME. It built release 1.0,
   release 1.1's ECO and the grade from synthesis to GDS and views, ran
   the sign-off command on all three levels and our own scripts on all
   three layouts. It took 101 minutes 38 seconds and ended with exit
   status 0. The runs/signoff.csv that it wrote is byte for byte the one
   committed at 2d650b3, so the release commit already holds the
   release run's figures.
2. ``signoff run signoff/kayagum_sar_90.toml --release -j 12`` in the
   same clone, still at 2d650b3 with no file changed, on the build
   folder of the first run.

Before the run the cache folder held no build of this project, and 120
GB were free on the build folder's file system. The build folder ended
at 16 GB.

Sign-off
--------

The verdict lines of the first run, in one invocation:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record

The clone stood beside the locked limits, so the lock check ran and
passed at every level. Some of the grade's check lines, from the 30 that
passed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  bench        17 of 17 items passed, 272 s
   PASS  frozen       4 of 4 items passed, 277 s
   PASS  gatesim      20 of 20 items passed, 353 s
   PASS  slack        45 of 45 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  clocks       28 of 28 items passed, 692 s
   PASS  lvs          11 of 11 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  goals        4 of 4 items passed, 0 s

The release run, with the same selection:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  frozen       4 of 4 items passed, 230 s
   PASS  gatesim      20 of 20 items passed, 300 s
   PASS  slack        45 of 45 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  clocks       28 of 28 items passed, 670 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  lvs          11 of 11 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1825 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar_90: 31 passed; not applicable: rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 30 minutes 35 seconds on 12 cores, and it gave the
same figures as the first run.

Our own scripts passed on all three layouts. On the grade's:

::

   check_floorplan: PASS
   PASS utilization: 44.9% of the L-shaped core (7.53 mm2), target 45%
   PASS chains: 16 chains: ring_clk 811+812+812+812+812+811+812+812+812+812+812, hclk 77, rx_clk 735+735+735, port_clk 781
   PASS clock targets: insertion 3.097 ns (limit 3.5), skew 0.268 ns (limit 0.6), ring_clk to hclk gap 0.043 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1599 cells named hold_buffer_*, 9623 um2, 1.38% of 695996 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 77 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   AHB PIPELINE PASS: netlist, 57 transfers, 31 reads, 142 hclk cycles
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L
   ABSTRACT COMPARE PASS

The hold report and the hold-buffer report were written under
build/grade90/views/ with the other views, and are the tables of Hold
timing (section 90 MHz grade).

Releases 1.0 and 1.1 gave the figures of their run records again.

Byte for byte
-------------

The final DEFs and netlists have these SHA-256 sums, equal at every
level to those of run record grade90-candidate, so moving the post-tree
steps into ``finish_clock_trees`` changed no layout, and releases 1.0
and 1.1 stay as released.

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

The grade against release 1.1
-----------------------------

Release 1.1's figures are those of run record release-1.1. (S) is the
sign-off command, (O) our own scripts, (B) the bench, all from the first
run.

=========================================  ======================  ======================
Figure                                     Release 1.1, 75 MHz     Release 2.0, 90 MHz
=========================================  ======================  ======================
Setup at ss, func / shift (S)              +1.283 / +15.042 ns     +0.443 / +18.266 ns
Hold at ss / tt / ff, func (S)             +0.345 / +0.213 /       +0.468 / +0.236 /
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

The setup and hold rows give the sign-off command's setup and hold items,
which time paths into registers. Its other timing items pass as well.
The tightest of them are the output setup of hrst_n to ahb_hreadyout in
shift mode at ss (+7.288 ns) and the removal check of the rx reset
synchronizer into the elastic buffer at func tt (+0.228 ns). The table
of run record grade90-candidate gave these two in the grade's column in
place of the setup and hold items, so its +7.288 and +0.228 ns stand here
as +18.266 and +0.236 ns, on the same layout.

Figures through the SRAMs, power and IR drop rest on the SRAMs' typical
view and are estimates.

The AHB pipelined-transfer test
-------------------------------

The grade's level of ``make signoff`` ran the test on the final netlist
with the kit's cell models and the SRAMs' behavioural models, and it
passed with every one of the 142 checked hclk cycles matching the
register model (line above). On the RTL it passes in CI (``make
ahb-pipeline``), and ``make test-ahb-pipeline-bad`` shows it failing on a
copy whose read mux does not forward the write in its data phase, at hclk
cycle 31 (683.327 ns), where a read of QUOTA right after a write to it
returned 04 for 5a. It drives writes followed at once by a read of the
same register or of another, back-to-back writes, and the first transfer
after each of three releases of hrst_n.

What it leaves out is listed in the README's open points for release
2.0.

CI
--

A fresh clone of 2d650b3, alone on the machine, ran ``.ci/run`` with an
empty HOME: 26 steps passed and none failed, in 13 minutes 44 seconds,
against the aim of 20 minutes. The longest steps were the ECO's bench
(222 s), the base bench (203 s), the grade's bench (115 s) and the
early check of the base level (102 s). The AHB test and its bad case ran
after the grade's bench.

A fresh clone of 0ef325d, which adds only this record and documents to
2d650b3, passed the same 26 steps in 12 minutes 47 seconds with an empty
HOME.

Not run
-------

A chip-level placement with the abstract was not run. The four-state
simulator was not run on the grade's patched bench, and the AHB test
runs with unit-delay models and on the grade only.

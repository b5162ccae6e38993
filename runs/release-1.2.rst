release-1.2: the clean-checkout sign-off of all six levels and the release run
==============================================================================

Release 1.2 is level kayagum_sar_eco2 of commit 8ceed81: the functional
ECO on release 1.1's routed layout that mends four faults at the ports
(plan, section Release 1.2, and run record fix-layout). Runs 1 to 6 below
are of 8ceed81 and 57cdb0c; in run 1 the sign-off command of one level
was killed for lack of memory. Run 7, of commit f3e5bc7, is the
clean-checkout ``make signoff`` that passed at all six levels by itself,
and run 10 the release run on its build (section The runs of commit
f3e5bc7).

1. ``make signoff RECORD=1 SIGNOFF_CORES=13`` in a fresh clone of
   8ceed81 under /work, beside the locked limits, with an empty build
   folder under /var/cache and an empty HOME. It built releases 1.0, 1.1,
   1.2, 2.0, 2.1 and 2.2 from synthesis to GDS and views, ran the
   sign-off command on all six levels and our own scripts on all six
   layouts. It took 206 minutes 43 seconds. Five levels gave SIGNOFF PASS
   and every own script passed on all six layouts, but the sign-off
   command of level kayagum_sar_90_eco1 (release 2.1) was killed 396 s
   in, after its ``macros`` check, and printed no verdict, so make ended
   with exit status 2.
2. ``make signoff LEVEL=kayagum_sar_90_eco1 RECORD=1 SIGNOFF_CORES=13``
   in the same clone, on the same build, once the first run had ended.
   Every layout was up to date, so it ran release 2.1's sign-off and own
   scripts alone. It took 32 minutes 23 seconds and ended with exit
   status 0, and its runs/signoff.csv rows equal the committed ones.
3. ``signoff run signoff/kayagum_sar_eco2.toml --release -j 10 --out
   build/signoff-release/kayagum_sar_eco2`` in the same clone, on the
   build of the first run, with the runs/signoff.csv that it wrote. It
   ran beside the first run's release 2.2 level, and its reports went to
   a folder of their own, so that the first run's reports stay.

The kill came from the kernel's out-of-memory handler, which stopped the
sign-off command's own process at 10.3 GB. Three sign-off runs were going
at once on the machine's 47 GB: the first run's level, a release run
started beside it, and a clean-checkout run of one level alone (below).
The release run was killed the same way 17 minutes later and was started
again as run 3. The single-level run was then stopped, and from there at
most two sign-off runs went at once, which left at least 9 GB free. The
first run's runs/signoff.csv came out the same as the committed one, and
run 2 wrote release 2.1's rows again.

Two more runs went beside the first one, at the lowest scheduling
priority, each in a fresh clone with an empty build folder and HOME, to
try one level alone:

4. ``make signoff LEVEL=kayagum_sar_eco2 SIGNOFF_CORES=4`` of 8ceed81
   built releases 1.0, 1.1 and 1.2 and ran the sign-off command and our
   own scripts on release 1.2 only. It took 48 minutes 49 seconds and
   ended with exit status 0, with SIGNOFF PASS (31 passed; not
   applicable: rebuilt, levels, faults). ``record`` passed there too,
   since the level's rows of runs/signoff.csv were committed. Its final
   DEF and netlist have the sums below.
5. ``make signoff LEVEL=kayagum_sar_90_eco2 SIGNOFF_CORES=4`` of 8ceed81
   stopped after 8 seconds, once release 2.2's synthesis was done:

   ::

      make: *** No rule to make target 'build/grade90/flow/final.def', needed by 'build/signatures/spare_groups.md5'.  Stop.

   Release 2.0's layout is written by the grade's inner make, which gives
   the outer make no rule for its files, and release 2.2's build list
   named release 2.1's layout but not release 2.0's. In the six-level run
   release 2.0's list comes first, so only a level alone met the gap.
   Commit 57cdb0c makes each 90 MHz level's build list name every layout
   that it reads, in order. Release 2.2's starts with releases 1.0 and
   1.1, which its AHB test reads, then 2.0 and 2.1. The same run of
   57cdb0c, again from an empty build folder, took 64 minutes 49 seconds
   and ended with exit status 0, with SIGNOFF PASS at release 2.2 (31
   passed; not applicable: rebuilt, levels, faults) and every own script
   of the level passing. That includes the AHB test on releases 1.1 to
   2.2 and the latency comparison with release 2.1, whose clock-target
   tables it first built itself (commit 542435f). Its final DEF and
   netlist of releases 2.0, 2.1 and 2.2 have the sums below.

A run of ``LEVEL=kayagum_sar_90_eco1`` alone of 57cdb0c was started
after run 5 and stopped in its sign-off to free memory, so it has no
result.

Sign-off
--------

The verdict lines of the first run and of run 2:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record
   ==== level kayagum_sar_90_eco1 FAILED
   SIGNOFF PASS kayagum_sar_90_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

   SIGNOFF PASS kayagum_sar_90_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.1's level in the first run had passed 14 checks when it was
killed, the last of them::

   PASS  placement    4 of 4 items passed, 349 s
   PASS  antenna      1 of 1 items passed, 355 s
   PASS  macros       11 of 11 items passed, 396 s

Its own scripts ran after the kill and passed. The clone stood beside
the locked limits, so the lock check ran and passed at every level.

Release 1.2's check lines in the first run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  bench        18 of 18 items passed, 181 s
   PASS  frozen       7 of 7 items passed, 355 s
   PASS  gatesim      22 of 22 items passed, 378 s
   PASS  electrical   19 of 19 items passed, 443 s
   PASS  slack        45 of 45 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  clocks       28 of 28 items passed, 698 s
   PASS  lvs          11 of 11 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kayagum_sar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The release run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        18 of 18 items passed, 315 s
   PASS  frozen       7 of 7 items passed, 380 s
   PASS  electrical   19 of 19 items passed, 424 s
   PASS  slack        45 of 45 items passed, 428 s
   PASS  gatesim      22 of 22 items passed, 476 s
   PASS  clocks       28 of 28 items passed, 648 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  lvs          11 of 11 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 25 minutes 59 seconds with ``-j 10``.

Our own scripts passed on all six layouts. On release 1.2's:

::

   PASS utilization: 45.4% of the L-shaped core (7.53 mm2), target 45%
   PASS chains: 16 chains: ring_clk 811+808+805+811+831+815+814+812+811+812+812, hclk 77, rx_clk 735+735+735, port_clk 789
   check_floorplan: PASS
   PASS clock targets: insertion 3.194 ns (limit 3.5), skew 0.319 ns (limit 0.6), ring_clk to hclk gap 0.063 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1261 cells named hold_buffer_*, 8095 um2, 1.19% of 682418 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 77 to 831
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L

Every level's rows of runs/signoff.csv came out as committed, and our
scripts gave releases 1.0, 1.1, 2.0, 2.1 and 2.2 the figures of their run
records again, on the same final DEFs. Apart from the killed sign-off, the first run logged no
failed check.

Byte for byte
-------------

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
1.0 final DEF          d70218cf9348d3e3c8a04a728e6f324fd9c75171b01775ac8faafb9b3d1d35a0
1.0 final netlist      75aba3a7e5c8fe9e61c6b35c12f69c21231d4c6935246666aa06367a3da8400c
1.1 final DEF          021e701193813e35dd84487fec9e5ad67f0bf772ae1f40c02c6133759b1f000f
1.1 final netlist      e085411243cc570bbda210cbc7f2738d316e6fb56f9fb11c271c5040752327a9
1.2 final DEF          33e2fc8d28e5b5ad697bfc0dd35776e8252053be352b50b8c928157e4850b756
1.2 final netlist      65f69ccb0acec8b69f19c40cad67d37dc46bcb71d2896c3eead0748cf9078f13
2.0 final DEF          94da4e32fc9719a9744091123fd2ebec7590ed8e9568105806d630bc96ef6b7b
2.0 final netlist      81731c387a2fd5e8211d8b0eda4681b7b6a7b6d253e519dcad209a427890002b
2.1 final DEF          a25a84df94d659128b697960693752fceee9e0949293a4a771f2ee1832821586
2.1 final netlist      0d309f905384c429e054cd89e6e614ca66b82bc2cdce89399c1ccbced446cb7c
2.2 final DEF          428151383409bb1d593d0cbf338e8206a88b843b2d9f055d1d2f7643c28b98ae
2.2 final netlist      518f286f7370f67b8e80349e30f5662388d8e2ab656e7b79e34b1b0edd3ff74b
=====================  ====================================================================

Releases 1.0, 1.1 and 2.0 to 2.2 keep the sums of their release runs
(run records release-1.1 and release-2.2), and release 1.2's are those of
the working build's layout 4 (run record fix-layout) and of run 4 above.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of the README at release 1.1 (run record
release-1.1), read again from its level's report in the first run, which
rebuilt its layout byte for byte. (S) is the sign-off command and (O) our
own scripts, both from the first run.

=========================================  ======================  ======================
Figure                                     Release 1.1             Release 1.2
=========================================  ======================  ======================
Cells, synthesis (S)                       32,076                  32,275
Setup at ss / tt / ff, func (S)            +1.283 / +3.949 /       +0.362 / +3.954 /
                                           +4.675 ns               +4.678 ns
Setup at ss / tt / ff, shift (S)           +9.109 / +10.318 /      +9.052 / +10.290 /
                                           +10.821 ns              +10.804 ns
Hold at ss / tt / ff, func (S)             +0.345 / +0.202 /       +0.345 / +0.213 /
                                           +0.118 ns               +0.119 ns
Hold at ss / tt / ff, shift (S)            +0.466 / +0.213 /       +0.476 / +0.213 /
                                           +0.119 ns               +0.119 ns
Hold buffers (O)                           1,262, 8,099 um2,       1,261, 8,095 um2,
                                           1.19%                   1.19%
Latest clock sink (O)                      3.220 ns, port_clk,     3.194 ns, port_clk,
                                           shift, ss               shift, ss
Latest sink in func (O)                    3.099 ns                3.110 ns
Largest skew (O)                           0.322 ns                0.319 ns
ring_clk to hclk gap (O)                   0.061 ns                0.063 ns
Clock slew at tt, largest (S)              149.4 ps                114.6 ps
Standard-cell area (S)                     679,641 um2             682,418 um2
Utilization of the L, before fill (O)      45.4%                   45.4%
Power at tt, bench workload (S)            122.3 mW                122.6 mW
Static IR drop, VGND / VPWR (S)            0.86% / 0.77%           0.86% / 0.77%
DRC markers, LVS (S)                       0, clean                0, clean
Frozen: added / removed / resized /        264 / 201 / 5 / 3 /     1,297 / 963 / 12 / 4 /
moved cells / rerouted nets (S)            737 against 1.0         2,924 against 1.1
Mutants caught (S)                         27 of 30, 19 of 20      26 of 30, 19 of 20
Coverage, lines / branches (S)             99.6% / 98.0%           99.6% / 98.0%
=========================================  ======================  ======================

Release 1.1's func hold at tt and ff are removal items, of resets into
registers. Its hold items into registers are +0.213 and +0.119 ns, as at
release 1.2. The shift setup figures of both are the output setup of
hrst_n to ahb_hreadyout.

The worst setup path at ss runs from u_seg_queues.seq_slot[1] to
u_seg_writer.seg_wr_data[66], a bit of the header CRC. That cone was
copied beside the existing layout when seg_writer began to write source
0 (run record fix-layout).

Four-state simulation of the bench
----------------------------------

The bench of release 1.2, with its patched RTL, passed all 11 runs in
the four-state simulator (``make sim-4state`` with seed 1, each run
taking 0 to 2 s), the new ``token`` run and the new parts of ``reset_h``
and ``reset_port`` included. It ran on a copy of the rtl/ and tb/ folders
that the first run had patched under build/fix/.

The runs of commit f3e5bc7
--------------------------

Commit f3e5bc7 differs from 8ceed81 in the build lists of the 90 MHz
levels in the Makefile (commit 57cdb0c) and in documents and run records;
the sources, constraints, layout scripts, patches and sign-off
configurations are the same. Each run below began in a fresh clone under
/work, beside the locked limits, with an empty build folder under
/var/cache and an empty HOME. No run other than these four shared the
machine.

7. ``make signoff RECORD=1 SIGNOFF_CORES=13``. It built the six levels
   from synthesis to GDS and views, ran the sign-off command on all six
   and our own scripts, with their bad cases, on all six layouts, and
   ended with exit status 0 after 240 minutes 58 seconds. No line of
   its log says FAILED, and its runs/signoff.csv came out as committed.
   Runs 8 to 10 shared the machine with it for part of that time, at a
   lower scheduling priority, which is why it took longer than run 1.
8. ``make signoff LEVEL=kayagum_sar_90 RECORD=1 SIGNOFF_CORES=4``, at the
   lowest priority beside run 7: SIGNOFF PASS (30 passed) and every own
   script of the level passing, exit status 0 after 56 minutes 12
   seconds.
9. ``make signoff LEVEL=kayagum_sar_90_eco1 RECORD=1 SIGNOFF_CORES=4``,
   started once run 8 had ended, also beside run 7: SIGNOFF PASS (30
   passed) and every own script of the level passing, exit status 0
   after 57 minutes 31 seconds.
10. ``signoff run signoff/kayagum_sar_eco2.toml --release -j 6 --out
    build/signoff-release/kayagum_sar_eco2`` in run 7's clone, on its
    build, once run 7 had passed release 1.2's level: SIGNOFF PASS (31
    passed; not applicable: rebuilt, levels, faults), record 18 of 18.
    Its report.json gives the verdict PASS with release true and no check
    left out. It took 30 minutes 2 seconds.

Run 7's verdict lines:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   make rc 0 after 14458 s

Our own scripts gave every layout the figures of run 1; on release 1.2's:

::

   PASS utilization: 45.4% of the L-shaped core (7.53 mm2), target 45%
   PASS chains: 16 chains: ring_clk 811+808+805+811+831+815+814+812+811+812+812, hclk 77, rx_clk 735+735+735, port_clk 789
   check_floorplan: PASS
   PASS clock targets: insertion 3.194 ns (limit 3.5), skew 0.319 ns (limit 0.6), ring_clk to hclk gap 0.063 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1261 cells named hold_buffer_*, 8095 um2, 1.19% of 682418 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 77 to 831
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L

Release 1.2's level in run 10 gave the figures of run 3, in its figures
line: setup slack 0.36184 ns, hold slack 0.11899 ns, 32,275 cells and
122.65 mW. All twelve final DEF and netlist files of
run 7 have the sums of the table above, and runs 8 and 9 rebuilt
releases 2.0 and 2.1 with those sums too.

What was run and what was not
-----------------------------

Run: the runs above, every own script with its bad cases on all six
layouts in runs 1 and 7, levels kayagum_sar_eco2, kayagum_sar_90,
kayagum_sar_90_eco1 and kayagum_sar_90_eco2 each alone from a clean
checkout (runs 4, 8, 9 and the second run 5), and the four-state
simulator on release 1.2's bench of run 1.

Not run here: levels kayagum_sar and kayagum_sar_eco1 alone, and the
four-state simulator on run 7's build, whose bench and patches come from
the same committed files as run 1's.

CI
--

A fresh clone of 57cdb0c ran .ci/run with an empty HOME beside run 2.
All 36 steps passed in 1,214 s (20 minutes 14 seconds), just over the
20-minute aim with the sign-off run sharing the machine. A fresh clone
of 3e9eecf, which adds runs 7 to 10 to the records, ran .ci/run the same
way alone on the machine: all 36 steps passed in 1,060 s (17 minutes 40
seconds). The commits after 57cdb0c change documents and run records
only.

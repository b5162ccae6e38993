release-2.2: the 90 MHz grade's own ID value in metal, released from one clean-checkout sign-off
===============================================================================================

Release 2.2 is level kayagum_sar_90_eco2 of commit d076170: release 2.1's
routed layout with four of its spare cells rewired, so that the 90 MHz
grade's ID register reads 0x4B530002 (plan, section Metal-only change,
release 2.2, and run record eco2-layout). Two runs make it.

1. ``make signoff RECORD=1 SIGNOFF_CORES=12`` in a fresh clone of
   d076170 under /work, beside the locked limits, with an empty build
   folder under /var/cache and an empty HOME. It built releases 1.0,
   1.1, 2.0, 2.1 and 2.2 from synthesis to GDS and views, ran the
   sign-off command on all five levels and our own scripts on all five
   layouts. It took 204 minutes 9 seconds and ended with exit status 0. It wrote
   runs/signoff.csv with the new level's rows and left the other levels'
   rows as they were.
2. ``signoff run signoff/kayagum_sar_90_eco2.toml --release -j 12 --out
   build/signoff-release/kayagum_sar_90_eco2`` in the same clone, on the
   build folder of the first run, with the runs/signoff.csv that the
   first run wrote. It started as soon as the first run printed release
   2.2's verdict, while that run's own checks of release 2.2 went on for
   another 16 minutes, and it wrote its reports to a folder of its own,
   so that the first run's reports stay.

Before the runs, the build folders of release 2.1's release run and of
the last CI timing were removed, and the working build stayed, which
left 90 GB free on the build folder's file system.

Two clean builds before it
--------------------------

The first clean-checkout run, of 84d368e, stopped after 33 minutes, in
the builds before any sign-off, when it reached release 2.2's route:

::

   choose-spares: 4 spares, 12 pin edits, 4 new nets
   make: *** No rule to make target 'build/eco2/constraints/func.sdc', needed by 'build/signatures/eco2_route.md5'.  Stop.

The patched copy writes those constraints, but nothing ahead of the
route's signature made the copy, and the working build had it from
earlier steps. Commit 80004df gives the copy's constraints a rule that
makes the copy. Reading the level's builds again before the next run, we
found the same kind of gap once more: the sign-off configuration reads
release 2.2's synthesis for its equivalence check, and the layout takes
that netlist as made, so a clean build had none. Commit d076170 adds the
synthesis to the level's builds. The run of 80004df was stopped two
minutes in for that, and the release run started from a fresh clone of
d076170.

The first run's build folder, with 80004df's fix, then made release
2.2's layout, sign-off (without ``--record``) and own checks beside the
release run, as an early look at the new level on a clean build. Its
final DEF and netlist had the working build's SHA-256, the sign-off
command passed 30 checks and failed only ``record``, and every own check
passed but one: the latency comparison found no tables of release 2.1,
because release 2.1's own clock-targets check writes them and had not
run in that build. The release run runs the levels in order, so it has
them. Commit 542435f, after the release commit, makes the comparisons of
releases 2.1 and 2.2 build the earlier tables when they are missing, and
it passed on that build.

Sign-off
--------

The verdict lines of the first run, in one invocation:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The clone stood beside the locked limits, so the lock check ran and
passed at every level. Release 2.2's check lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  bench        17 of 17 items passed, 150 s
   PASS  frozen       8 of 8 items passed, 264 s
   PASS  gatesim      20 of 20 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 484 s
   PASS  slack        45 of 45 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  clocks       28 of 28 items passed, 794 s
   PASS  lvs          11 of 11 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1980 s
   PASS  goals        9 of 9 items passed, 0 s

The release run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  bench        17 of 17 items passed, 175 s
   PASS  frozen       8 of 8 items passed, 301 s
   PASS  gatesim      20 of 20 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 468 s
   PASS  slack        45 of 45 items passed, 473 s
   PASS  mutants      2 of 2 items passed, 559 s
   PASS  clocks       28 of 28 items passed, 764 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  lvs          11 of 11 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar_90_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 36 minutes 41 seconds on 12 cores.

Our own scripts passed on all five layouts. On release 2.2's:

::

   PASS utilization: 45.8% of the L-shaped core (7.53 mm2), target 45%
   check_floorplan: the layout with its fill counted failed as expected
   PASS clock targets: insertion 3.097 ns (limit 3.5), skew 0.266 ns (limit 0.6), ring_clk to hclk gap 0.043 ns (limit 0.3), 2 modes x 3 corners
   func_ss    12013            0           0              +0.0007          +0.00000
   PASS hold buffers: 1599 cells named hold_buffer_*, 9623 um2, 1.34% of 715624 um2 of standard cells (limit 8.0%); 1.38% of the 695996 um2 without the 19628 um2 of spare_g* cells
   SCAN SHIFT PASS: 16 chains, lengths 77 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   AHB PIPELINE PASS: netlist, 398 transfers, 246 reads, 555 hclk cycles
   AHB PIPELINE PASS: release 2.2 RTL, 398 transfers, 246 reads, 555 hclk cycles
   AHB PIPELINE PASS: release 2.2 at ss, 398 transfers, 246 reads, 555 hclk cycles
   AHB PIPELINE PASS: release 2.2 at ff, 398 transfers, 246 reads, 555 hclk cycles
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L
   ABSTRACT COMPARE PASS
   SPARE CHECK PASS
   spare-check: the used list failed before the change and on the tied copy, and passed after the change
   MASK LIST PASS
   mask-list: the moved li1 shape failed and the unchanged layout passed, as expected
   slew: 18 pins on 7 nets, 0 over 0.5 ns at ss
   eco2-slew-check: the first mapping failed on the a31oi_1 output as expected
   equiv: PASS (build/eco2/flow/final.v)
   eco2-prove: the netlist with a tied NOR input failed as expected
   choose-spares: spare_g103_inv1 passed over as expected

The func_ss line is the latency comparison with release 2.1 at ss,
whose largest change at any of the 12,013 sinks is 0.7 ps. The AHB test
also passed on releases 1.1, 2.0 and 2.1, with unit delays and at ss and
ff, and its bad case (budgets counted from the hclk pin) failed on its
timing checks on each. Releases 1.0, 1.1, 2.0 and 2.1 gave the figures of
their run records again. The first run logged no failed check.

Byte for byte
-------------

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
1.0 final DEF          d70218cf9348d3e3c8a04a728e6f324fd9c75171b01775ac8faafb9b3d1d35a0
1.0 final netlist      75aba3a7e5c8fe9e61c6b35c12f69c21231d4c6935246666aa06367a3da8400c
1.1 final DEF          021e701193813e35dd84487fec9e5ad67f0bf772ae1f40c02c6133759b1f000f
1.1 final netlist      e085411243cc570bbda210cbc7f2738d316e6fb56f9fb11c271c5040752327a9
2.0 final DEF          94da4e32fc9719a9744091123fd2ebec7590ed8e9568105806d630bc96ef6b7b
2.0 final netlist      81731c387a2fd5e8211d8b0eda4681b7b6a7b6d253e519dcad209a427890002b
2.1 final DEF          a25a84df94d659128b697960693752fceee9e0949293a4a771f2ee1832821586
2.1 final netlist      0d309f905384c429e054cd89e6e614ca66b82bc2cdce89399c1ccbced446cb7c
2.2 final DEF          428151383409bb1d593d0cbf338e8206a88b843b2d9f055d1d2f7643c28b98ae
2.2 final netlist      518f286f7370f67b8e80349e30f5662388d8e2ab656e7b79e34b1b0edd3ff74b
=====================  ====================================================================

Releases 1.0 to 2.1 keep the sums of run record release-2.1. The 2.2
layout is the one of run record eco2-layout, and the Spare-cell groups
table names its DEF's sum.

Release 2.2 against release 2.1
-------------------------------

Release 2.1's figures are those of run record release-2.1. (S) is the
sign-off command and (O) our own scripts, both from the first run. Each
block-wide slack is the sign-off command's worst of all its items of
that side, port, recovery and removal items included.

=========================================  ======================  ======================
Figure                                     Release 2.1             Release 2.2
=========================================  ======================  ======================
Setup at ss / tt / ff, func (S)            +0.442 / +3.170 /       +0.442 / +3.170 /
                                           +3.814 ns               +3.814 ns
Setup at ss / tt / ff, shift (S)           +7.284 / +9.400 /       +7.284 / +9.400 /
                                           +10.247 ns              +10.247 ns
Hold at ss / tt / ff, func (S)             +0.467 / +0.228 /       +0.467 / +0.228 /
                                           +0.125 ns               +0.125 ns
Hold at ss / tt / ff, shift (S)            +0.510 / +0.237 /       +0.510 / +0.237 /
                                           +0.125 ns               +0.125 ns
read_data[0] D, setup ss / hold ff (S)     +1.606 / +0.529 ns      +0.930 / +0.748 ns
read_data[1] D, setup ss / hold ff (S)     +1.746 / +0.540 ns      +1.373 / +0.554 ns
Hold buffers (O)                           1,599, 1.34%            1,599, 1.34%
Largest insertion (O)                      3.097 ns                3.097 ns
Largest skew (O)                           0.266 ns                0.266 ns
ring_clk to hclk gap (O)                   0.043 ns                0.043 ns
Largest latency change at a sink (O)       2.2 ps from 2.0         0.7 ps from 2.1
Standard-cell area (S)                     715,624 um2             715,624 um2
Utilization of the L, before fill (O)      45.8%                   45.8%
Power at tt, bench workload (S)            144.9 mW                144.9 mW
Static IR drop, worst rail (S)             1.03%                   1.03%
DRC markers, LVS (S)                       0, clean                0, clean
Frozen: added / removed / resized /        2,268 / 0 / 0 / 0 /     0 / 0 / 0 / 0 / 8
moved cells / rerouted nets (S)            398 against 2.0         against 2.1
GDS layers changed (O)                     n/a                     8 of 52, mcon to met4
Worst slew on the change's nets, ss (O)    n/a                     0.377 ns
Free spares, INV and NOR2 (O)              378 and 378             376 and 376
Mutants caught (S)                         27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines / branches (S)             99.4% / 97.7%           99.4% / 97.7%
=========================================  ======================  ======================

The D-pin figures are the sign-off command's items for
``u_ahb_regs.read_data[0]`` and ``[1]``, both releases' from their
levels' reports in the first run. Every block-wide worst figure is
release 2.1's to the picosecond, so no other path of the block moved
enough to show. The Integration notes (section Release 2.2) give the two
pins at every corner and mode.

The masks
---------

The mask list of the level's views (``make eco2-views``) compares
release 2.1's GDS with release 2.2's, layer by layer:

::

   Layer                GDS     Level  Changed  XOR (um2)  Before (um2)  After (um2)
   mcon.drawing         67/44   mcon       yes   0.404600    158,383.07    158,383.18
   met1.drawing         68/20   met1       yes  13.571150  1,628,050.64  1,628,059.16
   via.drawing          68/44   via        yes   0.472500     25,782.84     25,783.04
   met2.drawing         69/20   met2       yes  73.893400    792,068.74    792,128.54
   via2.drawing         69/44   via2       yes   0.400000      8,600.08      8,600.32
   met3.drawing         70/20   met3       yes  15.066400    402,890.68    402,903.32
   via3.drawing         70/44   via3       yes   0.160000      7,128.68      7,128.68
   met4.drawing         71/20   met4       yes  53.685600    600,858.31    600,816.69
   52 layers compared, 8 changed, 0 changed below mcon, the lowest level allowed to change.
   MASK LIST PASS

Review
------

The plan's section Metal-only change, release 2.2 and the bench patch
were reviewed before this run, and every finding is a row of the design
review (section Release 2.2 review).

======  ===========  ======================================================
Row     Severity     Subject
======  ===========  ======================================================
R1      none found   the bench patch changes only the expected ID value
T1      serious      the first mapping of bit 1 overloaded an a31oi_1
                     output (slew 0.724 ns at ss)
T2      minor        the hold fallback would cost setup one for one
T3      minor        no check that li1 and below stay unchanged
T4      minor        the spare check did not know the used spares
T5      minor        the decode path shortened read_data[0]'s hold path
T6      minor        the frozen run and a comment of the first mapping
T7      minor        pattern generation must count the used spares
T8      minor        the change's patches belonged in eco/
T9      minor        the AHB test with delays did not run on release 2.2
======  ===========  ======================================================

What was run and what was not
-----------------------------

Run: the two sign-off runs above, every own script on all five layouts
with the bad cases of release 2.2's checks (floorplan with the fill
counted, spare check with a used input on its tie net, mask list with a
moved li1 shape, slew check on the first mapping, proof of a netlist
with a tied NOR input, choice of a spare with no met1 landing, AHB
budgets counted from the clock pin), the AHB test on the patched RTL and
on the final netlists of releases 1.1 to 2.2 with unit delays and with
delays at ss and ff, and the early look at the new level on the first
run's build described above.

Not run: ``make signoff LEVEL=kayagum_sar_90_eco2`` alone from a clean
checkout, so the fix of commit 542435f was seen to work only on the
first run's build. CI was not timed again on the release commit, whose
changes since the timed commit are make rules and documents. No test
patterns were generated, so the used spares' place in pattern generation
(design review, row T7) is untested. The AHB test still leaves out a
release of hrst_n inside the synchronizer's setup window, which breaks
the rule that hrst_n rises synchronously to hclk.

CI
--

A fresh clone of ae7021f, with release 2.2's layout and checks, ran
.ci/run alone on the machine. All 31 steps passed in 975 s (16 minutes
15 seconds), under the 20-minute aim, with the new level's synthesis
(10 s), proof (12 s) and early check (``make eco2-early``, 43 s) and the
AHB mutants (4 s) (run record eco2-layout). The later commits change
documents and make rules only.

release-2.1: spare cells in the 90 MHz grade, released from one clean-checkout sign-off
=======================================================================================

Release 2.1 is level kayagum_sar_90_eco1 of commit df76535: release
2.0's routed layout with 189 groups of spare cells (plan, section Spare
cells, and run record spares-layout). Two runs make it.

1. ``make signoff RECORD=1 SIGNOFF_CORES=12`` in a fresh clone of
   df76535 under /work, beside the locked limits, with an empty build
   folder under /var/cache and an empty HOME. It built releases 1.0, 1.1
   and 2.0 and the spares from synthesis to GDS and views, ran the
   sign-off command on all four levels and our own scripts on all four
   layouts. It took 142 minutes 28 seconds and ended with exit status 0. It wrote
   runs/signoff.csv with the new level's rows, which the release commit
   lacked, and left the other levels' rows as they were.
2. ``signoff run signoff/kayagum_sar_90_eco1.toml --release -j 12`` in
   the same clone, on the build folder of the first run, with the
   runs/signoff.csv that the first run wrote.

Before the run, the build folder and the clone of release 2.0's release
run were removed, and the working build stayed, which left 99 GB free on
the build folder's file system. The build folder ended at 18 GB.

Sign-off
--------

The verdict lines of the first run, in one invocation:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_90_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The clone stood beside the locked limits, so the lock check ran and
passed at every level. Some of release 2.1's check lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  gatesim      20 of 20 items passed, 350 s
   PASS  frozen       8 of 8 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  slack        45 of 45 items passed, 552 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  clocks       28 of 28 items passed, 791 s
   PASS  lvs          11 of 11 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1959 s
   PASS  goals        9 of 9 items passed, 0 s

The release run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  bench        17 of 17 items passed, 153 s
   PASS  gatesim      20 of 20 items passed, 363 s
   PASS  frozen       8 of 8 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  slack        45 of 45 items passed, 509 s
   PASS  clocks       28 of 28 items passed, 734 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  lvs          11 of 11 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar_90_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 32 minutes 12 seconds on 12 cores.

Our own scripts passed on all four layouts. On release 2.1's:

::

   PASS utilization: 45.8% of the L-shaped core (7.53 mm2), target 45%
   PASS chains: 16 chains: ring_clk 811+812+812+812+812+811+812+812+812+812+812, hclk 77, rx_clk 735+735+735, port_clk 781; 189 spare flops off the chains, clock and scan enable tied
   check_floorplan: PASS
   check_floorplan: the spare flop with an open clock pin failed as expected
   PASS clock targets: insertion 3.097 ns (limit 3.5), skew 0.266 ns (limit 0.6), ring_clk to hclk gap 0.043 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1599 cells named hold_buffer_*, 9623 um2, 1.34% of 715624 um2 of standard cells (limit 8.0%); 1.38% of the 695996 um2 without the 19628 um2 of spare_g* cells
   scan-shift: 189 spare flops of build/spares/flow/final.v stay off the chains
   SCAN SHIFT PASS: 16 chains, lengths 77 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   AHB PIPELINE PASS: netlist, 57 transfers, 31 reads, 142 hclk cycles
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L
   SPARE CHECK PASS
   spare-check: both bad layouts failed as expected
   ABSTRACT COMPARE PASS

The hold report, the hold-buffer report and the spare-cell report were
written under build/spares/views/ with the other views. Releases 1.0,
1.1 and 2.0 gave the figures of their run records again.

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
=====================  ====================================================================

Releases 1.0, 1.1 and 2.0 keep the sums of run record release-2.0. The
2.1 layout is the one of run record spares-layout, and the group table
(Spare-cell groups) names its DEF's sum.

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are those of run record release-2.0. (S) is the
sign-off command and (O) our own scripts, both from the first run. Each
slack is the sign-off command's worst of all its items of that side,
port, recovery and removal items included.

=========================================  ======================  ======================
Figure                                     Release 2.0             Release 2.1
=========================================  ======================  ======================
Setup at ss / tt / ff, func (S)            +0.443 / +3.170 /       +0.442 / +3.170 /
                                           +3.813 ns               +3.814 ns
Setup at ss / tt / ff, shift (S)           +7.288 / +9.402 /       +7.284 / +9.400 /
                                           +10.248 ns              +10.247 ns
Hold at ss / tt / ff, func (S)             +0.468 / +0.228 /       +0.467 / +0.228 /
                                           +0.125 ns               +0.125 ns
Hold at ss / tt / ff, shift (S)            +0.509 / +0.236 /       +0.510 / +0.237 /
                                           +0.125 ns               +0.125 ns
Hold buffers (O)                           1,599, 1.38%            1,599, 1.34% with the
                                                                   spares, 1.38% without
Largest insertion (O)                      3.097 ns                3.097 ns
Largest skew (O)                           0.268 ns                0.266 ns
ring_clk to hclk gap (O)                   0.043 ns                0.043 ns
Largest latency change at a sink (O)       n/a                     2.2 ps
Standard-cell area (S)                     695,996 um2             715,624 um2
Utilization of the L, before fill (O)      45.6%                   45.8%
Power at tt, bench workload (S)            144.9 mW                144.9 mW
Static IR drop, worst rail (S)             1.03%                   1.03%
DRC markers, LVS (S)                       0, clean                0, clean
Frozen: added / removed / resized /        n/a                     2,268 / 0 / 0 / 0 /
moved cells / rerouted nets (S)                                    398
Mutants caught (S)                         27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines / branches (S)             99.4% / 97.7%           99.4% / 97.7%
=========================================  ======================  ======================

The shift setup figure is the output setup of hrst_n to ahb_hreadyout,
and the func hold figure at tt the removal check into the elastic buffer,
at both releases. The register-path items are +18.266 and +18.265 ns for
shift setup at ss, and +0.236 and +0.237 ns for func hold at tt. Every
sign-off item moved by 4.1 ps at most, the recovery into tx_data[5] at
func ss (Integration notes, section Release 2.1, lists each). Our hold
report moved the tx outputs' hold from +0.213 to +0.165 ns at ff, because
the ports' reference register changed (run record spares-layout).

The spares
----------

=========================================  ==============================================
Figure                                     Release 2.1
=========================================  ==============================================
Groups, cells                              189 groups of 12, 2,268 cells
Kinds in a group                           conb_1, 2 inv_2, 2 nand2_2, 2 nor2_2, mux2_2,
                                           a21oi_2, xor2_1, buf_4, sdfrtp_1
Spare area                                 19,628 um2, 2.82% of release 2.0's standard
                                           cells (2.74% of release 2.1's)
Largest distance to a spare of each kind   174.0 um (flop0), limit 175 um
Inputs tied, outputs connected             4,536 on their group's tie nets, 0 of 2,457
Tie net load                               12 pins, 47.0 fF (HI) and 42.0 fF (LO)
Spare cells under met1 wires               162, of 94 nets
Leakage at tt (Liberty)                    9.4 nW
=========================================  ==============================================

The spare check's lines on the final layout:

::

   PASS groups: 189 groups (spare_g001 to spare_g189) of 12 roles, 2268 cells, 0 other spare_* cells, widest group 68.0 um
   PASS ties: 4536 spare inputs checked against 378 tie nets of their own group
   PASS outputs: 2457 spare outputs, 0 on a net other than the tie's own
   PASS reach: worst 174.0 um (limit 175 um, Manhattan, centre to centre) from rebuffer28702 (sky130_fd_sc_hd__inv_2) at (1739.03, 2302.48) to the nearest flop0, 0 of 57975 cells farther
   PASS area: spares 19,627.6 um2, 2.74% of 715,624 um2 with them, 2.82% of 695,996 um2 without them (bounds 1 to 3%, taps and fill left out)
   hold buffers: 1599 hold_buffer_* cells, 9,623 um2, 1.34% with the spares, 1.38% without

Review
------

The plan's section Spare cells was reviewed before this run, and every
finding is a row of the design review (section Release 2.1 spare-cell
review). None changed the layout.

======  ========  =========================================================
Row     Severity  Subject
======  ========  =========================================================
S1      serious   clock leaf of a used spare flop behind the wrong clock
                  gate
S2      minor     the 175 um cost holds for one NAND2 or INV only
S3      minor     20 existing nets were routed again
S4      minor     antenna margin per metal piece, not per net
S5      minor     registers that set to 1
S6      minor     reset net of a used spare flop
S7      minor     untestable faults of unused spares
S8      minor     a spare output with no free met1 landing
======  ========  =========================================================

What was run and what was not
-----------------------------

Run: the two sign-off runs above, every own script on all four layouts,
the bad cases of the spare check and of the floorplan check's spare
flops, and CI from a fresh clone alone on the machine (below). After the
release commit, the hold-buffer and scan-shift scripts got bad cases for
their spare options (commit 0a82c79), which pass on the working build
and change no check. ``make spare-plan-figures`` reran the plan's
derivations on the working build, with the same figures.

Not run: a metal-only fix that uses the spares, so no spare has been
connected, timed or simulated in use. The spacing trial put one NAND2 in
front of each tight ring_clk D pin, and chains of spares or the slower
kinds were not timed over the block. The spare check does not look for
spare pins without a free met1 landing. No test patterns were generated.

CI
--

A fresh clone of e6e1f07, the commit with this record's first version,
ran .ci/run alone on the machine. All 27 steps passed in 13 minutes 14
seconds, under the 20-minute aim. The level's early check (``make
spare-early``, the sign-off command's early run of the new configuration
on the grade's synthesized netlist) took 40 s of it:

::

   ==== grade-early passed in 40 s
   ==== spare-early passed in 40 s
   ==== test-compare-abstracts passed in 1 s
   27 passed, 0 failed

release-1.1: the clean-checkout sign-off of both levels and the release run
===========================================================================

Release 1.1 is the functional ECO of commit 0cc28eb on release 1.0's
routed layout (run record eco1-layout). Two runs make it.

1. ``make signoff RECORD=1`` in a fresh clone of 0cc28eb, with no build
   folder and an empty HOME. It synthesized release 1.0, ran its flow to
   the GDS and the views, ran the sign-off command on level kayagum_sar
   and our own scripts, and then copied and patched the frozen sources,
   synthesized the copy, put the ECO into release 1.0's final database,
   wrote its views, ran the sign-off command on level kayagum_sar_eco1
   and our own scripts on the ECO's layout. It took 78 minutes on 8
   cores and ended with exit status 0. Its runs/signoff.csv, with the new
   rows of kayagum_sar_eco1 and release 1.0's rows unchanged, was
   committed as fba15d7.
2. ``signoff run signoff/kayagum_sar_eco1.toml --release -j 8`` in a
   clone of fba15d7 beside the locked limits, on the build folder of the
   first run. fba15d7 differs from 0cc28eb only in runs/ and in the
   README, so no input of the flow, the ECO or the checks changed.

Release 1.0 still rebuilds unchanged. The first run's final DEF and
netlist of release 1.0 have the SHA-256 of the release 1.0 run:

::

   d70218cf9348d3e3c8a04a728e6f324fd9c75171b01775ac8faafb9b3d1d35a0  build/flow/final.def
   75aba3a7e5c8fe9e61c6b35c12f69c21231d4c6935246666aa06367a3da8400c  build/flow/final.v

Two shared scripts changed for the ECO: the flow's ECO stage keeps a 3%
margin in design repair, which the clean release layout never enters, and
the hold report classes hrst_n with the AHB inputs. Release 1.0's hold
report came out the same line for line but for its date and commit.
The ECO's final DEF was the same byte for byte as that of the working
build (021e7011...), so the ECO repeats exactly.

Sign-off
--------

Level kayagum_sar, first run:

::

   SIGNOFF PASS kayagum_sar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Level kayagum_sar_eco1, first run:

::

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  bench        17 of 17 items passed, 140 s
   PASS  frozen       7 of 7 items passed, 335 s
   PASS  slack        45 of 45 items passed, 607 s
   PASS  gatesim      20 of 20 items passed, 642 s
   PASS  clocks       28 of 28 items passed, 940 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1101 s
   PASS  lvs          11 of 11 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 2154 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kayagum_sar_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release run:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 353 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 36 minutes on 8 cores.

A fresh-clone run of .ci/run on 9eb57c2, whose only later changes are
documents, passed 19 of 19 steps in about 10 minutes, the patched copy's
bench with mutants and coverage, synthesis, proof and early check
included.

The lock check had no locked copy beside the clone of the first run and
was not applicable there. The release run compared it and passed.

Our own scripts on the ECO's layout in the first run (release 1.0's gave
the figures of run record release-1.0 again):

::

   check_floorplan: PASS
   PASS utilization: 45.4% of the L-shaped core (7.53 mm2), target 45%
   PASS chains: 16 chains: ring_clk 811+812+811+812+811+813+813+812+811+812+812, hclk 77, rx_clk 735+735+735, port_clk 781
   PASS clock targets: insertion 3.220 ns (limit 3.5), skew 0.322 ns (limit 0.6), ring_clk to hclk gap 0.061 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1262 cells named hold_buffer_*, 8099 um2, 1.19% of 679641 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 77 to 813
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L

The hold report was written in the same run, before the sign-off
command, with 1,262 hold buffers in 1.19% of the cell area.

The frozen check
----------------

====================  =====  =====  ==========================================
Figure                Value  Goal   What it counts
====================  =====  =====  ==========================================
cells_added           264    272    167 cone cells, 13 new flops, 12 flops
                                    under a new type name, 72 repair cells
cells_removed         201    205    181 gates that drive nothing, 8 flops that
                                    the patched RTL lacks, 12 old type names
cells_resized         5      10     cells that design repair resized
cells_moved           3      10     resized cells that legalization moved
nets_rerouted         737    900    nets whose pins changed or moved
====================  =====  =====  ==========================================

Ports, pins, pin order, outline, placement and clock tree pass with the
exceptions that signoff/kayagum_sar_eco1.toml lists (removed gates and
flops, added and renamed flops, the three moved cells).

Against release 1.0
-------------------

================================  ========================  ========================
Figure                            release-1.0               release-1.1
================================  ========================  ========================
Setup slack, func, ss             +1.283 ns                 +1.283 ns
Hold slack, func, ss / tt / ff    +0.345 / 0.221 / 0.124    +0.345 / 0.213 / 0.119
Hold slack, shift, ss / tt / ff   +0.466 / 0.221 / 0.124    +0.466 / 0.213 / 0.119
Hold buffers                      1,263, 1.19%              1,262, 1.19%
Largest insertion delay, ss       3.160 ns                  3.220 ns (port_clk)
Largest skew in a domain          0.321 ns                  0.322 ns
ring_clk to hclk gap              0.060 ns                  0.061 ns
Standard-cell area                679,103 um2               679,641 um2
Power at tt                       122.3 mW                  122.3 mW
IR drop, VGND / VPWR              0.86% / 0.77%             0.86% / 0.77%
Mutants, all / control            27 of 30, 19 of 20        27 of 30, 19 of 20
Coverage, lines / branches        98.9% / 97.3%             99.6% / 98.0%
DRC markers, LVS                  0, clean                  0, clean
================================  ========================  ========================

Hold slacks are in ns.

Every slack, the power and the IR drop rest on the SRAMs' typical view
and are estimates.

What stays open
---------------

Hold slack at ff fell from +0.124 to +0.119 ns. The worst path is now
the scan link from the new flop u_quiet_sync.stage1 to a FIFO entry of
the beat FIFO, which the ECO spliced in without a hold buffer, since the
flow's timer read it as met.

Mutants 27 and 93 survive, because no legal port reset brings the whole
block into the state in which they act (run records formal-survivors and
bench-fin-wants). The new port_clk flops moved the latest port_clk sink
by 0.114 ns, 20 ps over our own aim of 3.2 ns (run record eco1-layout).
Not run: a chip-level placement with the abstract, and the four-state
simulator on the patched bench.

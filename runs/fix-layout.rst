fix-layout: release 1.2's functional ECO on release 1.1's routed layout
=========================================================================

Release 1.2 mends four faults at the ports (plan, section Release 1.2) as
a functional ECO on release 1.1's final database, with release 1.1's ECO
scripts (eco/fix.mk). The patched copy's synthesis has 32,275 cells
against release 1.1's 32,076, and the equivalence tool proves it equal to
the patched RTL. Four layouts were judged by the sign-off command on the
working build, each with the level's own configuration.

==========  ===============================================  ======================================
Layout      What changed                                     Sign-off
==========  ===============================================  ======================================
1           patch by random simulation, 532 cone cells       FAIL equiv (21 registers), clocks
                                                             (slew 150.63 ps at tt), mutants
2           token master and insertion cones copied whole,   FAIL electrical (slew 0.744 ns), clocks
            853 cone cells                                   (150.87 ps)
3           whole cones for data pins only, 846 cells,       FAIL frozen (the resized leaf),
            port_clk leaf resized to drive 16                electrical (slew 0.5016 ns)
4           ECO repair at a 10% slew margin, leaf excepted   FAIL goals (nets rerouted) and record
==========  ===============================================  ======================================

Layout 1. The patch compares nets of the two synthesized netlists and the
routed one under 4,096 random patterns on the register outputs. It copied
532 cells, and the flow's timer met every limit, but sign-off's
equivalence check found 21 registers whose next state differed from the
synthesis, among them u_slot_access.credit, slot_insert, slot_crc_fix,
laps_missed[1] and u_insert_stage.oldest. A simulation of both netlists
on 4,096 patterns of two other seeds found no difference on these D pins,
and the proof of the final netlist against the RTL named an old gate of
the token master's restart logic as the suspect. The token master's
change acts only where its counters meet in 16-bit comparisons, which
random values never reach, so a copied cone had ended on an old net that
agreed with the new one on every pattern. eco/eco_diff.py got an option
to copy the cones of named registers whole, reusing no net of the layout
but the leaves, and eco/fix.mk names the token master's registers and the
insertion state of insert_stage.

Layout 2. The proof passed, but the whole copy had also taken the reset
pins, and so rebuilt the reset mux of 144 flops from scan_mode with an
inverter beside the pin, which drove 382 um at 0.744 ns of slew. The
flow's timer held scan_mode constant and never saw it. Whole cones now
cover the D and DE pins only, and resets stay on the layout's reset nets.

Both layouts also failed the clock slew at tt on the port_clk leaf
clkbuf_leaf_20__00641_, which release 1.1's ECO had stretched 600 um to
its new count reset synchronizer. Release 1.1 read 149.4 ps there, and the
ECO's new wires nearby took it to 150.6 and 150.9 ps, over the 150 ps of
sign-off. The flow's timer read 162.9 ps with the drive 8 inverter and
105.5 ps with a drive 16 one, so eco/eco_patch.tcl can now resize named
cells before it legalizes, and the level resizes that leaf.

Layout 3. The resized leaf broke the frozen clock tree, since only moved
cells were excepted, and it is now listed. Sign-off read one net repaired
by the ECO stage at 0.5016 ns of slew at ss, where the flow's timer had
met it with its 3% margin. The flow's ECO stage takes a margin from the
level, and this ECO repairs to 10% below the limit.

Layout 4 passed every check but two. The goal on rerouted nets had been
taken from our summary's count (2,281), and sign-off counts 2,924, so the
goal is now 3,360. record needs the row of a recorded run.

The proof of the final netlist against the patched RTL (``make
fix-prove``) failed on layout 1, as above, and passed on layouts 2 to 4.
Releases 1.0 and 1.1 were rebuilt after each script change with the
SHA-256 of their final DEF and netlist unchanged.

Figures
-------

Release 1.1's figures are those of the README (run record release-1.1),
release 1.2's those of layout 4. (S) is the sign-off command, (O) our own
scripts.

===============================  ===========================  ===========================
Figure                           Release 1.1                  Release 1.2
===============================  ===========================  ===========================
Setup at ss, func (S)            +1.283 ns                    +0.362 ns
Hold func ss / tt / ff (S)       +0.345 / +0.202 / +0.118 ns  +0.345 / +0.213 / +0.119 ns
Hold shift ss / tt / ff (S)      +0.466 / +0.213 / +0.119 ns  +0.476 / +0.213 / +0.119 ns
Hold buffers (O)                 1,262, 1.19%                 1,261, 1.19%
Insertion, latest sink (O)       3.220 ns, port_clk, shift    3.194 ns, port_clk, shift
Skew, largest (O)                0.322 ns                     0.319 ns
Clock slew, largest (S)          149.4 ps                     114.6 ps
Static IR drop (S)               0.86%                        0.86%
Power on the workload (S)        122.3 mW                     122.6 mW
Mutants caught (S)               27 of 30, 19 of 20           26 of 30, 19 of 20
Coverage, lines / branches (S)   n/a                          99.6% / 98.0%
===============================  ===========================  ===========================

The worst setup path at ss runs from u_seg_queues.seq_slot[1] to
u_seg_writer.seg_wr_data[66], a bit of the header CRC, whose cone the ECO
copied beside the existing layout now that seg_writer writes source 0.

The ECO against release 1.1 by sign-off's count: 1,297 cells added (846
cone cells, 32 flops, 419 repair cells, 6 antenna diodes by our summary),
963 removed (951 gates that drive nothing after the patch, 12 flops), 12
resized, 4 moved and 2,924 nets rerouted. The chains hold ring_clk 805 to
831, hclk 77, rx_clk 735 and port_clk 789 flops, and scan shift passes
through all 16 (O). The floorplan, clock-target, hold-buffer, reset,
hold-report and LEF read-back scripts pass on layout 4.

Mutants: the bench patch's new checks caught the mutant that subtracted a
wrong bit of the read count (survivor 29 of layout 1's run). Survivor 8,
which never sets cut_taken, stays: a bench section of 35 port resets,
with short resets that rise just before a port_clk edge at every phase
against ring_clk, did not make it count a new packet, because its last
count comes at least 8 ns before a new packet's start reaches the ring
side. That was worked out by hand and probed in simulation, and was not
proved.

Not run here: a clean-checkout ``make signoff``, ``--release`` and the
four-state simulator on the new bench.

eco1-layout: the functional ECO of release 1.1 on release 1.0's routed layout
==============================================================================

Release 1.1 changes three reset cases (plan, section Release 1.1) without a
new layout. No tool computes a functional patch here, so the ECO script in
eco/ does it in four stages, each saving its database:

=================  ==============================================================  ======
Stage              What it does                                                    Time
=================  ==============================================================  ======
patch data         compares release 1.0's synthesized netlist with the patched     6 s
                   copy's, register by register, and writes the cones to copy
eco_patch          removes fill, copies the cones into the routed database,        6 s
                   sweeps gates that drive nothing, adds the new scan flops to
                   their chains and clock leaves, legalizes with every release
                   cell locked, and opens the touched nets for routing
eco_route          detailed route of the touched nets, antenna repair              9 s
eco, final         the flow's own ECO and final stages on the ECO's build:         60 s
                   repair rounds at every corner in both modes, fill, views
=================  ==============================================================  ======

The patched copy is synthesized with the frozen synthesis script and
settings, and the equivalence tool proves it equal to the patched RTL
(``make eco-equiv``). ``make eco-prove`` proves the ECO's final netlist
equal to the patched RTL as well, and its bad case (one copied NAND gate
made a NOR, ``make test-eco-prove``) fails as it should.

How the patch is found
----------------------

Register names match between the two synthesized netlists and the routed
one, but gate and net names do not, and synthesis reshapes the netlist
far from any change: the patched RTL gave 32,076 cells against 31,801, and
the structural hash of 15,322 endpoint pins changed although their
functions did not. Endpoints are therefore compared by their values under
4,096 random patterns on the register outputs, ports and macro outputs,
simulated on the routed netlist itself. The release flow's repair had
inverted some nets under their synthesis names (``_01972_`` is !Q in
synthesis and Q in the layout), so names alone are never trusted. A
copied cone stops at any net of the routed netlist with the same values.

The first full sign-off run of the ECO failed equiv, rtl and gatesim on 19
registers of ras_egress (keep_done, keep_landed, keep_replay,
land_packet). Their next state depends on the rewind, which now also
waits for settle_count. The rewind's other terms are rarely all true under
random values, so the new and the old rewind had the same values and the
old one was reused. The fix: a net that depends on a register that the
release lacks is never matched to a release net. The patch then grew from
147 to 167 copied cells, and the proofs passed.

The scan ports stay free while matching. With scan_mode held at 0 a reset
synchronizer's stage looks like the reset that bypasses it in test mode,
and one trial patch hung a new reset on the stage and broke chain 11.

What changed in the layout
--------------------------

==============================  =========  =====================================================
Figure                          Value      Where it comes from
==============================  =========  =====================================================
Changed endpoint pins           136        D and reset pins of the registers of the plan's
                                           tables, and ahb_hreadyout
Copied cone cells               167        32 read_data reset pins, the rewind and its
                                           registers, the counts, and the AHB data phase
Flops added                     13         okay_open, u_port_count_rst (2), offer_current,
                                           end_toggle, settle_count (3), cut_parity,
                                           u_end_sync (2), u_quiet_sync (2)
Flops removed                   8          u_h_ring_rst (2), busy_hold (3), fifo_live_seen,
                                           u_busy_sync (2)
Flops renamed                   12         register type changed in synthesis (DFF to DFFE and
                                           back), same place and cell
Gates removed                   181        drive nothing after the patch
Repair cells and diodes         75         design repair of hrst_n's new fanout and the copied
                                           cones, antenna diodes
Hold buffers                    1,262      one fewer than release 1.0, none added
==============================  =========  =====================================================

Each new flop is a scan flop, spliced into the chain of its domain next
to its nearest chain neighbour, and hangs on that neighbour's clock leaf.
The chains now hold ring_clk 811 to 813, hclk 77, rx_clk 735 and port_clk
781 flops (release 1.0: 812 at most, hclk 78, port_clk 777), and every
chain shifts on the final netlist.

The frozen check's figures and the goals set for them before layout, from
the patch data alone, are in signoff/kayagum_sar_eco1.toml. The sign-off
command counts a renamed flop as added and removed, so its cells_added and
cells_removed are 12 above the figures here.

Sign-off on the ECO
-------------------

The second full run passed everything but electrical, where three pins
were 5 ps over the 0.5 ns slew limit at ss (``load_slew47859/A 0.5048
ns``). The flow's ECO stage had repaired them to the limit exactly under
its own extraction. Its design repair now keeps a 3% margin, which added
two cells. Release 1.0's clean layout never enters that repair, so its
final DEF and netlist do not change (run record release-1.1).

Not checked here
----------------

The patch is found by random simulation, so only the proofs show that it
is complete. ``make signoff`` runs both. The ECO's hold report and clock
targets come from the flow's timer. The largest insertion delay grew from
3.160 to 3.220 ns (port_clk, shift, ss), because the five new port_clk
flops load three leaves of the tree. The latest port_clk sink moved from
3.106 to 3.220 ns, the port_clk skew from 0.074 to 0.187 ns and its sink
slew from 0.123 to 0.262 ns. That is inside the specification's 3.5 ns and
0.6 ns, but above the 3.2 ns that the plan aims at. A new leaf buffer
would change the clock tree, which the frozen check keeps.

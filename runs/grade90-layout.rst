grade90-layout: the 90 MHz grade's own layout
==============================================

The grade's first layout is release 1.1's RTL synthesized at 11.111 ns
and laid out by the flow with the grade's block folder, which at first
held no setting of its own. Synthesis gave 32,411 cells (422,907 um2)
against 32,076 for release 1.1, and estimated the ring_clk paths 1.08 ns
short before layout. The flow took 2 minutes 46 seconds on 8 threads from
floorplan to final, and its own timer read setup +0.060 ns at func ss
after extraction, hold +0.058 ns at ff, with 1,372 hold buffers (1.55%).
The four groups of run record grade90-baseline closed in repair: the
worst endpoint after it was still seg_writer's fin_crc, now at +0.275 ns
on the placement estimates.

::

   signoff run signoff/kayagum_sar_90.toml --only corners,parasitics,slack,clocks,electrical,frozen -j 6 --out build/signoff-grade90-t1

   PASS  frozen       4 of 4 items passed, 162 s
   PASS  slack        45 of 45 items passed, 293 s
   PASS  clocks       28 of 28 items passed, 569 s
   figures: period_ns=11.111 setup_slack_ns=0.31526 hold_slack_ns=0.12579

No RTL change was needed, so the grade's RTL is release 1.1's and the
grade behaves at its ports as release 1.1 does.

Clock skew
----------

Our clock target script failed that layout on ring_clk's skew, which the
sign-off command does not measure over a whole domain:

::

   func   ss     ring_clk    8970   2.492   2.962   3.267   0.775   0.142
   FAIL clock targets: insertion 3.326 ns (limit 3.5), skew 0.775 ns (limit 0.6), ring_clk to hclk gap 0.089 ns (limit 0.3), 2 modes x 3 corners

The 324 registers under 2.7 ns at ss were seg_queues flops on leaf nets
that the tree builder had hung one level higher than the rest, behind
one of the clock stage's twin inverters (split_clock_9). The latest sinks
were the gated queue registers of seg_queues (tail_cell behind
g_queue[N].u_gate), which add a clock gate (0.49 ns at ss) and two
inverters below the lowest tree level. Release 1.0's tree on its own
placement had no such branch (skew 0.321 ns).

The grade's clock stage now runs the base stage and then delays every
leaf net whose registers all clock more than 0.2 ns ahead of their
domain's mean (flow library, delay_early_leaves, one clkbuf_4 between the
leaf driver and its loads). The first try counted no leaf whose register
names hold brackets, because the database escapes them and the timer
does not, and delayed 7 nets (skew 0.798 ns). With the names compared
without escapes it delayed 152 ring_clk leaf nets and none in the other
domains:

=============================  ==================  ==================
Clock targets, worst over       First layout        Early leaves
modes and corners                                   delayed
=============================  ==================  ==================
ring_clk skew, ss               0.775 ns            0.543 ns
Largest insertion               3.326 ns            3.332 ns
ring_clk to hclk gap            0.089 ns            0.101 ns
Largest sink slew, ring_clk     0.142 ns            0.223 ns
Hold buffers                    1,372 (1.55%)       1,266 (1.45%)
Setup, func ss (flow timer)     +0.060 ns           +0.121 ns
=============================  ==================  ==================

The largest insertion stays over our aim of 3.2 ns. 949 ring_clk sinks
are later than 3.2 ns in shift mode at ss, all behind clock gates
(ras_egress 525, seg_queues 203, insert_stage 104, ras_context and
ras_writer), whose gate and two inverters hang on the lowest tree level.
Moving those gates up the tree is a change of the tree's structure that
we have not tried. The limit of 3.5 ns holds with 0.168 ns to spare.

Sign-off of the layout
----------------------

::

   signoff run signoff/kayagum_sar_90.toml -j 8 --out build/signoff-grade90-full2

Every layout, timing and logic check passed, the record check aside,
which had no row of the grade yet (``make signoff RECORD=1`` writes it).
The bench,
coverage, mutants and gate-level runs stay open on the locked bench's
slip run, whose relock count the faster clock puts out of step (the
pending list gives the cause). Each of its six relocks lost exactly the
slots that the bench's own prediction gives.

::

   PASS  slack        45 of 45 items passed, 509 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  lvs          11 of 11 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 2286 s
   SIGNOFF FAIL kayagum_sar_90 (not signed off): 26 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

==================================  ==========================================
Figure (sign-off)                   Value
==================================  ==========================================
Setup, func at ss / tt / ff         +0.376 / +3.187 / +3.827 ns
Setup, shift at ss                  +7.615 ns
Hold, func at ss / tt / ff          +0.341 / +0.247 / +0.120 ns
Hold, shift at ss / tt / ff         +0.514 / +0.250 / +0.120 ns
Cells (synthesis)                   32,411
Standard-cell area                  692,190 um2
Power at tt, bench workload         146.3 mW (SRAMs 106.9 mW at 6 mW each)
Static IR drop                      1.03%
DRC                                 0
==================================  ==========================================

To give the pending rows a figure, the same command ran once with a copy
of the grade's design description less ``+test=slip``, outside the
project's configuration (``--only design,bench,mutants,coverage``, out
folder build/signoff-grade90-noslip). The other runs pass, cover 99.3% of
lines and 97.5% of branches, and catch 26 of 30 mutants and 18 of 20 in
control logic (86.7% and 90.0%).

Base port budgets
-----------------

The grade's ring and AHB maximum delays keep their share of the period
(design review, row G1). We timed the routed layout at ss with the base
grade's maximums (rx 4.7 ns, tx 5.3 ns, AHB and hrst_n 13.3 ns) in a copy
of the grade's functional constraints, reading the sign-off run's layout
and ss parasitics, and asked the timer for the worst path of each port
group:

=================  ================  =================
Ports              Grade's budgets   Base budgets
=================  ================  =================
rx inputs          +4.559 ns         +3.776 ns
tx outputs         +2.389 ns         +1.506 ns
AHB inputs         +6.374 ns         +4.157 ns
AHB outputs        +7.743 ns         +5.526 ns
=================  ================  =================

So the grade would also meet neighbours that keep the 75 MHz figures.
This is a timer session of our own, not part of ``make signoff``.

Release 1.0 and 1.1 unchanged
-----------------------------

The flow library and the base setup changed for the grade (a guard in
the base setup, a new procedure in the clock library, the floorplan
check's settings). After each change release 1.0 and release 1.1 were
rebuilt in the working build, and their final DEF and netlist came out
byte for byte equal:

==========================  =====================  =====================
File                        SHA-256, before        after
==========================  =====================  =====================
release 1.0 final DEF       d70218cf9348d3e3...    d70218cf9348d3e3...
release 1.0 final netlist   75aba3a7e5c8fe9e...    75aba3a7e5c8fe9e...
release 1.1 final DEF       021e701193813e35...    021e701193813e35...
release 1.1 final netlist   e085411243cc570b...    e085411243cc570b...
==========================  =====================  =====================

Not checked here: the grade's Liberty views against its layout (the
sign-off command does not judge them either), and flat timing with the
chip, which has no model of its own here.

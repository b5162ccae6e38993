grade90-clock: the grade's trees without early-leaf delay buffers, 3.325 to 3.129 ns
=====================================================================================

The grade's layout met the 3.5 ns insertion limit but not our own aim of
3.2 ns, and ring_clk's skew was held under 0.6 ns only by clkbuf_4 delay
cells on early leaves (run record grade90-layout). This is the second
attempt on the aim. The commit before it, 79c1195, rebuilds a layout of
its own, because the grade's constraint patch changed after that record
(1375d06). Its clock stage delays 103 leaf nets where the record's
delayed 152, and its layout, built by ``make grade-final``, is the
"before" of this record.

Cause
-----

We first read the latencies of every register and SRAM clock pin at each
step of the clock stage, at ss in func mode, on the kit's extraction
rules (the flow's estimates) and without OCV derates:

==================================================  =========  =========  ==========
ring_clk at ss, estimates                           Latest     Skew       Twins
==================================================  =========  =========  ==========
Tree builder, with its buffers on the port          3.532 ns   0.276 ns
Port buffers removed, root buffer                   3.224 ns   0.277 ns
Slow nets split (twins)                             3.307 ns   0.750 ns   10
Early leaves delayed (103 clkbuf_4)                 3.311 ns   0.525 ns   10
==================================================  =========  =========  ==========

The builder balances gated against free branches well. Gated and free
sinks in every module came out within 0.28 ns of each other, with the
gates driven higher in the tree where more inverters hang below them
(insert_stage and slot_access gates at 1.80 ns with four levels below,
seg_queues gates at 2.36 ns with two). The skew came from the clock
stage's twins. The builder had left trunk nets with 0.40 to 0.47 ns
edges at all their loads, six clkinv_16 inputs and up to 1,500 um of
wire on one clkinv_16 (0.43 to 0.46 pF). Such an edge is driver-bound,
and a twin on the same input sharpens it, so the whole branch below
arrives up to 0.3 ns earlier:

::

   clkbuf_6_3_0__00652_  before the split: 6 loads at 2.232 to 2.257 ns, slew 0.43 ns
                         after: 1 load at 2.058 ns (slew 0.13), 5 on the twin at 2.30 ns

Splitting into two cells of half the size keeps the parent's load, but
the edge then stays slow (0.63 ns on the larger half) and the skew rose
to 0.61 ns. The fix belongs in the tree itself.

The insertion was not set by the gates either. With the branches
balanced, every sink arrives near the latest gated one, and the depth
comes from the slow trunk edges. The latest path of the before layout
ran through six trunk inverters over about 3,200 um of wire to a gate
550 um from the mux.

Fix
---

The grade's clock stage is now a script of its own, the base stage's
sequence with three changes:

- ``clock_tree_synthesis -sink_buffer_max_cap_derate 0.26``. A tree cell
  drives at most 26% of its capacitance limit. clkinv_16 reaches the split
  limit of 0.4 ns at ss at about 0.38 pF, 26% of its 1.45 pF. No net is
  split any more, and the twins' early branches go with them.
- The clock gates are moved to their registers as before, but are free
  while the tree is built, so the builder moves them with the tree and
  sizes them (23 of the 162 became sdlclkp_2). No gate is copied, and
  the netlist's function and the scan chains are unchanged.
- The early leaves are no longer delayed (delay_early_leaves is not
  called). A run of it on the new tree would find no leaf.

With ring_clk 0.27 ns shallower, rx_clk in shift mode became the latest
tree on the routed layout (3.223 ns). Behind the shared clkbuf_16 at the
scan_clk pin, the lines to the rx_clk and port_clk muxes start about
0.15 ns late. The grade's clock stage therefore removes that buffer, so
that the port drives the hclk mux and the two line heads itself. That
costs ring_clk 0.08 ns in shift, which it now has (run record
clock-structure, where the same trade was refused because ring_clk had
no margin).

Results
-------

The "before" layout is the rebuild of 79c1195 and the "after" layout is
that of commit a0b663f, both routed by ``make grade-final``. The clock
targets come from ``make clock-targets`` with the grade's variables, on
extraction with the kit's rules for each corner. Setup and hold are the
flow timer's, from the ECO stage's report (func ss and shift ss, max
rules for setup and min rules for hold).

========================================  ===============  ===============  ===============
Figure, worst over ss, tt and ff          Record           Before           After
                                          grade90-layout   (79c1195)        (a0b663f)
========================================  ===============  ===============  ===============
Insertion, func (ring_clk, ss)            3.272 ns         3.264 ns         2.992 ns
Insertion, shift (ss)                     3.332 ns         3.325 ns         3.129 ns
                                          ring_clk         ring_clk         ring_clk
rx_clk in shift, ss                       3.092 ns         3.269 ns         3.084 ns
port_clk in shift, ss                     3.011 ns         3.186 ns         2.964 ns
Skew, ring_clk (ss)                       0.543 ns         0.527 ns         0.297 ns
Skew, hclk / rx_clk / port_clk (ss)       not kept         0.065 / 0.130    0.131 / 0.172
                                                           / 0.057 ns       / 0.068 ns
ring_clk to hclk gap                      0.101 ns         0.075 ns         0.043 ns
Largest ring_clk sink slew, ss / tt       0.223 ns / -     0.306 / 0.183    0.145 / 0.085
ring_clk sinks over 3.2 ns, shift ss      949              1,468            0
Delay cells on early leaves               152              103              0
hclk delay cells                          4                4                3
Hold buffers                              1,266, 1.45%     2,012, 2.00%     1,649, 1.43%
Setup, func ss (flow timer)               +0.121 ns        +0.146 ns        +0.140 ns
Hold, func ff (flow timer)                not kept         +0.058 ns        +0.057 ns
Router's DRC                              0                0                0
========================================  ===============  ===============  ===============

Sink groups of ring_clk at ss, extracted, as min / mean / max in ns (the
groups of 100 sinks or more):

======================  ======  =====================  =====================  =====================
Group                   Sinks   Before, func           After, func            After, shift
======================  ======  =====================  =====================  =====================
seg_queues, gated       448     2.915 / 3.079 / 3.264  2.766 / 2.833 / 2.893  2.903 / 2.971 / 3.030
ras_egress, gated       1,140   2.943 / 3.088 / 3.249  2.766 / 2.850 / 2.992  2.903 / 2.987 / 3.129
dest_counters, gated    2,464   2.879 / 3.055 / 3.217  2.796 / 2.861 / 2.971  2.933 / 2.999 / 3.108
slot_access, gated      512     3.126 / 3.144 / 3.163  2.895 / 2.904 / 2.916  3.033 / 3.041 / 3.053
insert_stage, gated     1,024   2.870 / 3.025 / 3.127  2.774 / 2.803 / 2.833  2.911 / 2.940 / 2.970
seg_writer, gated       192     3.055 / 3.061 / 3.067  2.877 / 2.887 / 2.896  3.014 / 3.024 / 3.033
seg_queues, free        434     2.738 / 2.930 / 3.138  2.720 / 2.780 / 2.874  2.857 / 2.917 / 3.012
slot_access, free       391     2.831 / 3.028 / 3.137  2.751 / 2.828 / 2.870  2.889 / 2.966 / 3.007
context, free           719     2.888 / 3.096 / 3.133  2.753 / 2.775 / 2.830  2.890 / 2.912 / 2.967
ring_rx_buffer, free    159     3.059 / 3.087 / 3.122  2.787 / 2.833 / 2.864  2.924 / 2.970 / 3.001
ras_egress, free        354     2.753 / 3.013 / 3.102  2.703 / 2.788 / 2.833  2.840 / 2.925 / 2.970
ras_writer, free        204     2.752 / 2.965 / 3.101  2.723 / 2.775 / 2.868  2.860 / 2.912 / 3.005
seg_writer, free        291     2.758 / 2.966 / 3.070  2.709 / 2.744 / 2.771  2.846 / 2.881 / 2.908
======================  ======  =====================  =====================  =====================

The gates now see their clock earlier on the estimates (ras_egress 1.70
against 1.94 ns, insert_stage 1.59 against 1.80 ns, seg_queues 2.05
against 2.36 ns), with the same levels below them. The latest sink in
shift mode is a ras_egress register behind its gate.

The flow timer's setup at func ss is 6 ps below the before layout's and
19 ps above the record's. Sign-off read +0.376 ns on the record's layout
and was not run here. The ECO stage found no miss in either mode, and the
scan shift simulation passed on all 16 chains of the final netlist.
Stage times on 8 threads: floorplan 1 s, power grid 2 s, scan 0 s,
placement 6 s, chains 6 s, legalization 3 s, clock 33 s, repair 14 s,
global route 12 s, detailed route 8 s, ECO 12 s, final 12 s. The clock
stage took 15 s before.

Tried and dropped
-----------------

Each on the grade's placement, read at the clock stage at func ss on
the estimates. The builder's topology moves the latest sink by up to
0.4 ns for a small change of a setting, so settings that looked close
were compared over several nearby values of the capacitance share (0.24
to 0.27), as draws of the topology.

===============================================  =================  ==============  ======
Clock stage                                      ring_clk latest    Skew            Twins
===============================================  =================  ==============  ======
Gates free, builder's gate copies                3.045 ns           0.529 ns        10
Gates free alone                                 3.327 ns           0.586 ns        9
Longest way between tree cells 800 / 600 um      3.259 / 3.392 ns   0.351 / 0.554   3 / 5
Twins at half size                               3.133 ns           0.612 ns        10
Own gate copies, one per 30 registers            2.960 ns           0.978 ns        15
Own copies as leaf gates, no cells below         3.181 ns           0.594 ns        8
Capacitance share, gates held (5 draws)          3.115 to 3.410     0.26 to 0.33    0
Capacitance share, gates free (4 draws)          2.988 to 3.150     0.18 to 0.35    0
Share, gates free, builder's copies (5 draws)    2.969 to 3.344     0.18 to 0.29    0
Share, gates free, own copies (3 draws)          3.038 to 3.208     0.23 to 0.39    0
===============================================  =================  ==============  ======

- Gate copies. A clone of each gate for each cluster of 30 of its
  registers put exactly two inverters below every gate, but the builder
  reported register edges up to 0.24 ns at ss, and the tree was not
  shallower than with the gates left single. With no cells below them
  the gates drove their registers in 0.64 to 0.87 ns with edges up to
  1.7 ns, so sdlclkp_4 is too weak to replace a leaf cell. The builder's
  own copies were clones of two to four registers each. Taken over the
  draws, no kind of copy beat the gates left single and free.
- Holding the gates while the tree is built cost about 0.14 ns on the
  mean of the draws.
- A design-wide transition limit of 0.35 or 0.4 ns changed nothing in
  the tree. At 0.3 ns the builder declared its limits unreachable and
  built for 2.6 times them (register edges 0.39 ns).
- The place-and-route tool's own tree repair after the twins took the
  skew from 0.529 to 0.451 ns only, and is not an OpenROAD command.
- A shorter longest way between tree cells added levels and insertion.

Setup at sign-off
-----------------

The sign-off command's slack check on this layout (commit 69256f9, run
in build/signoff-grade90-slack) gave +0.362 ns at func ss, 14 ps under
the +0.376 ns of the earlier tree, on a ring_clk path from the ingress
FIFO's read pointer into seg_writer's CRC:

::

   setup/func/ss_100C_1v60 0.3624 ns (at least 0), u_seg_ingress.u_fifo.rd_bin[1]$_DFF_PP0_/Q to u_seg_writer.fin_crc[10]$_DFFE_PP_/D

The flow's timer read +0.136 ns on the same layout, so timing repair,
which aims at a setup margin of 0.1 ns, had stopped there. The flow reads
setup at ss about 0.23 ns worse than sign-off on this layout. The grade's
settings now give repair a setup margin of 0.25 ns (commit 48a5f2d). The
clock stage reran with the new settings file and built the same kind of
tree.

===============================  ===============  ===============
Margin of timing repair          0.1 ns           0.25 ns
===============================  ===============  ===============
Setup, func ss, flow / sign-off  +0.136 / +0.362  +0.248 / +0.443
Hold, sign-off (worst corner)    +0.117 ns        +0.125 ns
Largest insertion                3.129 ns         3.097 ns
ring_clk skew                    0.297 ns         0.268 ns
Hold buffers                     1,649 (1.43%)    1,599 (1.38%)
Standard-cell area               694,696 um2      695,996 um2
===============================  ===============  ===============

The clean-checkout sign-off of all three levels on 48a5f2d is run record
grade90-candidate.

Not done
--------

Apart from the slack check above, sign-off was not run on the layouts
of this record, so their clock-pin edges and DRC are the flow's own
figures. Hold, in particular, is read
about 0.07 ns more pessimistic by the flow than by sign-off. The equivalence
proof was not run either, as the final netlist changes only in the
gates' sizes, the tree and the hold buffers. The chosen value of the
capacitance share gave the best of the four draws with the gates free.
A change of placement may move the latest sink by 0.1 to 0.2 ns, against
71 ps of margin to our 3.2 ns aim. The flow library and the base block
folder did not change, so releases 1.0 and 1.1 were not rebuilt. Every
figure rests on the SRAMs' typical view and is an estimate.

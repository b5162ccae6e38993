clock-structure: where the insertion delay goes, and ring_clk from 3.47 to 3.16 ns
==================================================================================

ring_clk met the specification's 3.5 ns insertion limit at ss with 31 ps
to spare in shift mode (run record clock-root), and rx_clk was at 3.37 ns
in shift although its tree is meant to be shallow. We set our own aim at
3.2 ns for every domain in both modes, and first traced where the time
goes.

Stages
------

The paths below are the latest register or SRAM clock pin of each domain
at ss, on the routed layout of commit 7365c03, extracted with the kit's
max rules and timed without OCV derates (the figures of the clock target
script). Each column adds up to the insertion delay.

=============================  =========  =========  =========  ======  ======  =======  ========  ========
Stage (ns)                     ring_clk   ring_clk   ring_clk   hclk    rx_clk  rx_clk   port_clk  port_clk
                               register   register   SRAM       func    func    shift    func      shift
                               func       shift      func
=============================  =========  =========  =========  ======  ======  =======  ========  ========
Port to clock mux              0.046      0.088      0.046      0.459   0.046   1.023    0.047     1.207
Clock mux (mux2_8)             0.272      0.293      0.272      0.343   0.273   0.315    0.409     0.460
Root buffer (clkbuf_16)        0.407      0.408      0.407      0.443   0.381   0.381    0.495     0.495
Trunk and branch levels        1.308      1.308      2.412      1.027   0.356   0.356    none      none
Clock gate (sdlclkp_4)         0.352      0.352      none       0.304   0.309   0.309    0.412     0.412
Levels below the gate          0.883      0.882      none       0.587   0.812   0.812    0.568     0.568
Leaf to the pin                0.137      0.138      0.201      0.097   0.174   0.174    0.152     0.152
Insertion delay                3.405      3.469      3.338      3.260   2.351   3.371    2.083     3.294
=============================  =========  =========  =========  ======  ======  =======  ========  ========

The ring_clk register is u_insert_stage.g_stage[0].g_word[0].word[37],
and the SRAM pin is u_seg_data3 clk0. hclk's first stage is its two
clkbuf_4 delay cells, which match it to ring_clk. scan_clk joins ring_clk
at the mux beside the inner corner, and the other three trees at the end
of their lines: a shared clkbuf_16 at the pin, a clkbuf_16 at the head
of each line and one repeater for rx_clk (1,150 um) and port_clk (1,700
um).

What the trace showed:

- The tree builder ends every tree in a root clkbuf_16, behind each mux
  and behind each of the 162 clock gates, 0.30 to 0.45 ns each. Below a
  gate come two or three more inverter levels, even for a gate of 14
  registers.
- The first levels of ring_clk wander. The latest register lies about
  700 um south of the mux, and its path goes 520 um east, then 1,300 um
  west and back east. Every gate is driven at the leaf level, about 2.0
  ns, and the ungated registers are padded up to the gated ones.
- The placer had left the gates up to 580 um from the middle of their
  registers, so that the subtree below a gate had to span up to 1,200 um.
- The shift lines to rx_clk and port_clk cost 1.0 and 1.2 ns, 0.26 ns of
  it in the shared buffer at the pin, which drives three buffers beside
  it.

Fixes
-----

Each row is a clock stage on the same placement, read with the kit's max
rules on the estimates, at ss.

==================================================  ========  ========  ========  ========
Clock stage (ns, ss, estimates)                     ring_clk  ring_clk  rx_clk    port_clk
                                                    func      shift     shift     shift
==================================================  ========  ========  ========  ========
Before (7365c03)                                    3.435     3.499     3.413     3.312
Inverter roots, gates moved, line heads on port     3.296     3.437     2.981     2.999
Root cell moved beside the mux                      3.093     3.231     2.925     2.976
Shared buffer at the pin again (committed)          3.094     3.157     3.087     3.139
Same without the gates moved                        3.096     3.158     3.209     3.185
==================================================  ========  ========  ========  ========

The builder's ``-root_buf`` now names clkinv_16, so every mux and gate
output gets an inverter. The builder then puts an inverter pair on each
port ahead of the mux, which the clock stage removes. It stops if that
chain ever inverts, because scan_clk would then arrive with the wrong
polarity. After the tree the builder had left the mux driving its root
cell 708 um away (0.52 ns for the mux alone), so that cell now moves
beside the mux. The shift lines keep the shared buffer at the pin. With
each line head on the port itself, rx_clk and port_clk gained 0.16 ns in
shift, but the port's edge slowed (0.134 ns with 0.18 ns slew at the mux
input, against 0.087 ns) and ring_clk lost 0.07 ns, which made it the
worst. Moving the gates gave ring_clk nothing and rx_clk 0.12 ns, whose
gates each drive 129 registers over 900 um.

Routed runs
-----------

Each run is ``make gds``, then ``make clock-targets hold-buffers`` and
``signoff run signoff/kayagum_sar.toml --only slack,electrical,clocks``
on its layout. Insertion is the largest at ss, from the clock target
script. Hold is sign-off's worst, which is at ff in both modes.

=====================  ========  ========  ========  ========  =====  =====  =========  ==============  ====================
Run                    ring_clk  ring_clk  rx_clk    port_clk  Skew   Gap    Hold (ns)  Hold buffers    Sign-off, three
                       func      shift     shift     shift                                              checks
=====================  ========  ========  ========  ========  =====  =====  =========  ==============  ====================
Before (7365c03)       3.405     3.469     3.371     3.294     0.240  0.094  +0.131     1,431, 1.32%    passed
First (a03cea3)        3.102     3.163     3.085     3.082     0.259  0.065  +0.133     1,053, 1.05%    electrical failed
Full rules (a03cea3)   not read  not read  not read  not read  n/a    n/a    +0.125     not read        electrical failed
Slew 0.2, pins 0.18    2.907     2.966     3.151     3.067     0.184  0.049  not run    1,351, 1.30%    not run
Split nets (87ad7a8)   3.097     3.160     3.013     3.106     0.321  0.060  +0.124     1,263, 1.19%    passed
Same, hold margin      3.094     3.157     3.058     3.103     0.326  0.060  +0.137     1,722, 1.46%    passed
=====================  ========  ========  ========  ========  =====  =====  =========  ==============  ====================

The first routed run failed sign-off's electrical check on one net:

::

   fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_7_12__f__00652_/A 0.5114 ns (at most 0.5), clkbuf_7_11__f__00652_/A 0.5079 ns (at most 0.5)

That net is a branch point of ring_clk, one clkinv_16 in the middle of
2,336 um of wire with a tree inverter at each end (0.438 ns at the far
ends on the estimates). A second net, a leaf that drives eight
dest_counters gates over 2,254 um, read 0.406 ns. Full non-default rules
on the tree (double width and spacing) left the same net at 0.5046 ns.
The clock stage now gives such a cell a twin on the same input, which
takes the loads on the far side of the net, wherever a tree net's loads
see more than 0.4 ns on the estimates. The two nets were split and no
tree net then read over 0.36 ns. The twins run a little faster than the
cells they relieve, so the sinks below them arrive up to 0.07 ns earlier,
which widened ring_clk's skew from 0.26 to 0.32 ns. Sign-off on that
layout:

::

   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        45 of 45 items passed, 202 s
   PASS  clocks       28 of 28 items passed, 402 s
   figures: period_ns=13.333 setup_slack_ns=1.2832 hold_slack_ns=0.124
   PASS clock targets: insertion 3.160 ns (limit 3.5), skew 0.321 ns (limit 0.6), ring_clk to hclk gap 0.060 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1263 cells named hold_buffer_*, 8107 um2, 1.19% of 679103 um2 of standard cells (limit 8.0%)

Its worst hold path, u_slot_access.tx_data[51] to hold_cell[358] at ff,
is 7 ps short of the 0.131 ns before. The first run and the run with
full rules had the same tree and read +0.133 and +0.125 ns, so the hold
figure moves by this much with routing alone. Repairing hold to 0.16 ns
in place of 0.15 (the repair stage's margin) gave +0.137 ns, but took
1,722 hold buffers, 1.46% of the cell area against 1.32% before, so the
margin stays at 0.15 and the layout keeps its 7 ps shortfall.

A slew aim of 0.2 ns in the tree with 0.18 ns at the registers
(``-max_sink_slew``) took ring_clk to 2.97 ns in shift, with no register
pin over 84 ps at tt, but 707 tree pins read over 0.3 ns on the
estimates and the worst 0.46 ns, against 240 and 0.40 ns at 0.15. We did
not take it on to sign-off. rx_clk's shift line then becomes the latest
path (3.151 ns). Tying each line head to the port took 0.16 ns off rx_clk
there and put 0.08 ns on ring_clk.

The latest ring_clk register after the change is
u_dest_counters.g_returned[14].count[3] in the north-east quarter. Its
path at ss: port 0.046, mux 0.354 (into the root inverter beside it),
root 0.298, seven trunk and branch levels 1.444, gate 0.421, one
inverter below the gate 0.336 and the leaf 0.203, 3.102 ns in all in the
first run. The mux is slower than before because an inverter's input
carries five times a clkbuf_16's, but mux and root together are 0.03 ns
faster, and the root no longer sits 700 um away.

Tried and dropped
-----------------

All on the same placement, estimates at ss:

- Our own trunk. The ring_clk sinks were split into eight regions by
  k-means, each behind a clkbuf_16 tap at its middle, the builder built
  the trees below the taps (``-clk_nets``), and a line of clkbuf_16 every
  500 um ran from the mux to each tap. The regions came out 2.61 to 3.79
  ns late on their means before any balancing, and padding the early taps
  with clkbuf_4 cells took the domain to 4.9 ns. The builder clusters the
  clock gates of a region onto leaf nets up to 1,145 um long (0.43 ns
  slew at a gate), so a region tree was not shallower than the whole
  tree. Taps inserted without ``-clk_nets`` were taken apart again by the
  builder (3.69 ns).
- Gated subtrees built first and the roots after them (``-clk_nets`` in
  two calls). The builder counted the time below the gates and balanced
  the roots against it, with 0.20 ns of skew, but ring_clk reached 3.38
  ns in func and 3.52 ns in shift. Building everything in one call with
  ``-clk_nets`` left the trees unbalanced (1.7 ns of skew).
- Small gates (35 registers at most, within 150 um) driving their
  registers alone, their nets kept from the builder: register slew reached
  0.95 ns and ring_clk 3.48 ns.
- A slew aim of 0.2 ns at the registers alone (no separate limit). It
  took ring_clk to 3.02 ns, but the builder overshot its aim (0.268 ns at
  ss) and 3,660 register clock pins came out over 120 ps at tt, the worst
  at 163 ps, against sign-off's 150 ps. At 0.175 ns the result was 0.2 ns
  worse than at 0.15 on the same placement, and a longest distance between
  tree cells of 700 or 1,000 um made it 0.45 to 0.5 ns worse. We read
  these settings as noise on the builder's topology.
- Moving a tree cell with slow loads to the middle of its pins, in place
  of the twin. The wire moved to the cell's input, ring_clk gained 0.14
  ns, and on the slew-0.2 tree the ring_clk root went 490 um away from
  the mux again.
- A faster mux cell. mux2i_4 is not faster at a small load (0.22 ns
  against mux2_8's 0.27 ns at ss) and its output pin has another name,
  which the shift constraints use. mux2_8 into one root cell beside it is
  near its floor.

Not done
--------

Slack, electrical and clocks are the only sign-off checks run on these
layouts, and ``make signoff`` was not run. The global route's overflow
and the router's violation count of the first run were not kept. The
second run's global route left 18 tracks of overflow against the reduced
capacity, and detailed routing ended with no violations. The trunk
levels still wander (a 1,667 um branch with 0.37 ns slew on the latest
path), and the SRAM leaves drive up to five macro clock pins over 1,000
um. Both are the tree
builder's topology, which we could not steer without losing its
balancing. The margin to our 3.2 ns aim is 40 ps in ring_clk's shift
mode. Every figure rests on the SRAMs' typical view and is an estimate.

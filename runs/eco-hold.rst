eco-hold: the ECO stage on a routed layout with hold misses
===========================================================

The flow now has an ECO stage between detailed routing and fill. It reads
the routed database, extracts it with the kit's max rules for setup and
its min rules for hold, and times func and shift at ss, tt and ff in one
session, one scene each. When nothing misses it writes the database
unchanged. Otherwise it repairs in rounds of design repair, setup repair
and hold repair (new cells named hold_buffer_*), legalizes with every
unchanged cell locked, destroys the wires of each net whose pins changed
or moved, and routes again with an incremental global route, detailed
routing and antenna repair. Fill then reads the ECO's database.

On the normal flow there is nothing to repair, so the stage runs in 20 s
and changes nothing. Its log reads:

::

   Misses: setup 0, hold 0, slew 0, capacitance 0, fanout 0, antenna 0
   ECO: the routed layout meets every check, nothing changed

final.def, final.v and final.gds came out byte for byte equal to those of
the flow before the stage, and make did not rerun the GDS merge.

Demonstration
-------------

To give the stage real misses, a scratch build of this branch was made
with hold_margin_ns at -0.1 in place of 0.15 (not committed). Hold repair
after the tree then stopped 0.1 ns short of zero on estimates, and left
349 hold buffers where the normal flow has 1,431. Extraction of the routed
layout showed misses in both modes, the worst at the tx_data outputs:

::

   mode   corner setup (ns)  misses  hold (ns)  misses
   func   ss          0.941       0     -0.010       4
   func   tt          3.923       0     -0.128       1
   func   ff          4.601       0     -0.272     128
   shift  ss         16.585       0      0.281       0
   shift  tt         20.146       0     -0.128       1
   shift  ff         21.657       0     -0.272     128

One round cleared them in about 40 s (36 and 43 s in two runs). Hold repair resized 28 cells and added
135 buffers, and 318 nets were routed again. The locked cells stayed put,
since the legalizer moved only 1,196 um2 of cells. Detailed routing found
11 violations in its first pass and none at the end, and no antenna
violation was left:

::

   [INFO RSZ-0032] Inserted 135 hold buffers.
   Hold repair: 135 new cells named hold_buffer_*
   ECO round 1: 135 hold cells, 318 nets to route
   Misses: setup 0, hold 0, slew 0, capacitance 0, fanout 0, antenna 0
   ECO: router's DRC 0

For the sign-off run before the ECO, the fill stage was run on the routed
database by hand, and its DEF merged to GDS with the flow's command. The
run after the ECO used the scratch build's own fill and GDS. Both ran
``signoff run signoff/kayagum_sar.toml --only routing,antenna,slack,electrical -j 4``
on the layout folder.

::

   before:  FAIL  slack        42 of 45 items passed
            fail hold/func/ss_100C_1v60: -0.021686 ns, rx_data[15] to u_ring_rx_buffer.pin_data[15]; 10 of 25718 endpoints miss
            fail output_hold/func/ff_n40C_1v95: -0.09931 ns, u_slot_access.tx_data[35] to tx_data[35]; 1 of 262 endpoints miss
            fail output_hold/shift/ff_n40C_1v95: -0.09931 ns, the same path
   after:   PASS  routing, antenna, electrical, slack (45 of 45)
            figures: setup_slack_ns=1.1459 hold_slack_ns=0.009529

=====================================  ===============  ===============
Scratch build, margin -0.1 ns          Before the ECO   After the ECO
=====================================  ===============  ===============
ECO hold, func ss / tt / ff (ns)       -0.010 / -0.128  +0.031 / +0.068
                                       / -0.272         / +0.012
ECO hold, shift ss / tt / ff (ns)      +0.281 / -0.128  +0.301 / +0.087
                                       / -0.272         / +0.013
ECO setup at ss, both modes (ns)       +0.941           +0.941
Sign-off hold, func ss / tt / ff (ns)  -0.022 / +0.081  +0.010 / +0.081
                                       / -0.099         / +0.053
Sign-off hold, shift ss / tt / ff      +0.445 / +0.130  +0.449 / +0.172
(ns)                                   / -0.099         / +0.076
Sign-off setup (ns)                    +1.146           +1.146
Hold buffers (make hold-buffers)       349, 3,331 um2   484, 4,282 um2
                                       (0.49%)          (0.62%), PASS
Router DRC, ECO and fill stages        0                0
check_antennas, fill stage             0                0
Sign-off routing, antenna, electrical  PASS             PASS
Sign-off slack                         FAIL (3 items)   PASS
Sign-off drc                           not run          PASS (3 items)
=====================================  ===============  ===============

Sign-off's hold figure for func at tt, and at ff after the ECO, is the
removal check behind the hclk reset synchronizer, which the ECO does not
change.

Hold margin of the ECO
----------------------

Hold repair also pads ends that meet hold narrowly whenever its margin
is zero or more. The ECO therefore asks for -0.001 ns, and the same
routed databases gave:

=====================  ===========  ===============================
Routed database        ECO margin   Hold repair
=====================  ===========  ===============================
hold_margin_ns 0.0     +0.05 ns     1,762 buffers, 140 resized
hold_margin_ns 0.0     +0.02 ns     601 buffers, 97 resized
hold_margin_ns 0.0     -0.001 ns    2 resized, worst +0.014 ns
hold_margin_ns -0.1    +0.01 ns     938 buffers, 241 resized
hold_margin_ns -0.1    0.0 ns       843 buffers, 236 resized
hold_margin_ns -0.1    -0.001 ns    135 buffers, 28 resized
=====================  ===========  ===============================

Open points
-----------

The ECO times with the place-and-route tool in one session of three
corners, and sign-off times each corner in a session of its own. The two
disagree in both directions.

At ff the ECO is the more pessimistic (128 misses against sign-off's one).
The tx outputs count from a reference register that the constraints pick
nearest the mean clock arrival at every corner of the session. With three
corners loaded the ECO took u_dest_counters.g_returned[12].count[14], 1.43
ns into the ring_clk tree at ff, where sign-off took
u_slot_access.hold_cell[136] at 1.26 ns. That 0.17 ns is the gap on
tx_data[35] (-0.272 against -0.099 ns). Reading the constraints after the
extraction, even into a mode for each corner, still left 95 misses at ff
and took 130 s more, so the ECO keeps one read.

At ss on the rx inputs the ECO is the more optimistic. It saw -0.010 ns
and 4 misses before the ECO where sign-off saw -0.022 ns and 10, and
+0.031 ns after it where sign-off saw +0.010 ns. On rx_data[15] the data
arrive within 10 ps of each other (2.18 and 2.189 ns), but sign-off's
capture clock is 25 ps later (2.405 against 2.38 ns), before the ECO in
both. These inputs count from rx_clk at the pin, not from a register.
Extraction with the max rules at ss moves the ECO's figure the other way
(+0.024 ns before the ECO), so the rules alone do not explain the later
clock, and its cause was not found. An ECO that stops at -0.001 ns could
therefore leave a sign-off miss at ss, and sign-off stays the judge.

Sign-off's drc check ran on the layout after the ECO alone (``--only drc``,
1,618 s) and passed its 3 items, with the SRAMs as black boxes and density
unchecked. It was not run before the ECO. LVS, the bench on the netlist,
equivalence and the other sign-off groups were not run on the scratch
layouts, and sign-off was not run again on the normal flow, whose final
layout did not change. All slack is an estimate, since the SRAMs have
only a typical view.

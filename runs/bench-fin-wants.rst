bench-fin-wants: port resets against a pending sequence number
===============================================================

Mutants 27 and 93 of the sign-off draw act only while seg_writer's finish
stage holds a cell that has not asked for its sequence number
(``fin_wants``). The unit proofs (run formal-survivors) reach that state
on seg_writer alone when port_rst_n drops a cell whose number is asked and
not yet known, seg_queues answers one cycle late, and a one-beat packet
enters in the cycle of the answer. We added a sweep to reset_port to try
this on the whole block. The block does not reach the state, and both
mutants still survive.

The sweep
---------

reset_port now ends its reset sequence with 15 port resets of the shortest
length that the interface specification allows (section Resets), four
port_clk cycles. Each falls 0 to 4 port_clk cycles after s_axis took the
first beat of a packet of 100 to 200 bytes, at 3, 8 and 13 ns into the
cycle, so the cut cell is between asking for its number and receiving it.
The MAC offers a one-beat packet (1 to 8 bytes) as port_rst_n rises, which
the node takes as soon as ``s_axis_tready`` comes back. The bench model
checks the sequence number and payload of every cell that the node
inserts, with the rule of section Segmentation that a cut cell's number
goes to the next cell of its destination and class. The drain before the
capacity measurement fails on any packet taken after a release that never
leaves, and the counters and the freed cells are checked as before.

Why the state is not reached
----------------------------

A scratch copy of the patched bench bound a probe into seg_writer that
logs each drop with a pending number, the cycle of the answer, the
release of the ingress reset and the first beat after it. Lines from
reset_port on the patched RTL::

   PROBE 505660691: reset 4 cycles, pending from 37917, answer 37919 (0 late), release 37920, first beat 37926, beat minus answer 7
   PROBE 521886952: reset 4 cycles, pending from 39134, answer 39136 (0 late), release 39137, first beat 39143, beat minus answer 7
   PROBE summary: 24 drops with a pending number, smallest beat minus answer 7 cycles, fin_wants 0, 0 answers late, at most 0 cycles

The state needs the first beat after the release no later than the answer.
In the block this cannot happen with a legal reset:

=========================================  ===================================
Step                                       ring_clk cycles
=========================================  ===================================
Earliest drop of the asking cell           the request's first cycle (t)
Ingress reset, four cycles of the slower   at least 4, so release at t + 4
clock held on the pin
First beat after the release (pointer      at least 3 (the bench saw 5 and 6)
synchronizer and registered rd_valid)
Answer, fourth cycle of the request        t + 3
Delay that seg_queues can add              at most 2 (one deferred write-back,
                                           one staging take, which comes at
                                           most every fourth cycle)
=========================================  ===================================

So the first beat comes at t + 7 or later and the answer at t + 5 at the
latest, and the beat misses the answer by at least two cycles. The unit
proof reached the state only because it allowed a single cycle of ingress
reset. A port_rst_n pulse that short is outside the specification. The
port_clk synchronizer can then miss it while the ring_clk one catches it,
so the two sides of the ingress FIFO are not reset together, and the
specification gives no behaviour for a bench to check. We did not try
such pulses.

In the runs, none of the dropped requests was answered late, because the
staging did not take a cell from a queue of two or more in the request's
first cycle. With the two cycles of delay the smallest gap seen (7 cycles)
would still be 5.

Results
-------

The runs were built in the copy that ``make eco-sim`` makes. For the
mutants, a scratch copy of the patched RTL had line 220 of seg_writer
changed to ``{fin_dest[4:1], 1'b0, fin_class}`` (27) or line 225 to
``assign issue_fin = 1'b0`` (93).

==============================  =================  ====================
Run                             Before the sweep   With the sweep
==============================  =================  ====================
reset_port, patched RTL         pass, 2.5 s        pass, 2.3 s
all 10, patched RTL             12.4 s, none fail  13.2 s, none fail
all 10, mutant 27               not run            12.2 s, none fail
all 10, mutant 93               not run            12.9 s, none fail
fin_wants in reset_port         never set          never set
==============================  =================  ====================

The bound check in the bench, which fails when a cell enters the finish
stage without having asked, never fired and is left as it was.

Not settled
-----------

* Mutants 27 and 93 are not caught, and stay survivors. By the bound
  above they cannot change an output of the block under legal resets,
  but this is an argument over the RTL and the probe's 24 drops, not a
  proof on the whole block.
* The sweep was not run in the four-state simulator, on a netlist, or
  with the sign-off command's mutant and coverage checks.
* Other ratios of port_clk to ring_clk were not simulated. The bound
  does not depend on the ratio, because the reset is held for at least
  four ring_clk cycles either way.

bench-gatesim-mutants: gate-level starts, mutant survivors and coverage
=======================================================================

Gate-level runs
---------------

Sign-off runs every bench run on the synthesized and the final netlist
from three random start states and from all ones. All of them failed in
the snapshot run (run record signoff-snapshot), with STATUS reading
TOKEN_SEEN after ring_rst_n or CNT_HDR_CRC reading 1. The design was not
at fault. For the first two ring_clk edges, before the reset synchronizer
acts, the transmit pins show the flops' start state, and the bench's ring
peer captured that as a slot and sent it round to rx_data:

- from the RTL's all-ones start, tx_data ffffffffffffff00ffff... with a
  bad header CRC, which the node counted at 1553 ns;
- from the synthesized netlist's all-ones start, a valid empty slot with
  the token set, which the disabled node passed on, so that STATUS read
  0x83 at 1020 ns.

The peer now captures from the first release of ring_rst_n. The same
failure was reproduced and then cleared in Verilator with random start
values and in the four-state simulator with random two-state starts.

Mutants
-------

The snapshot run caught 22 of 30 drawn mutants (26 needed) and 14 of 20 in
control logic. Five survivors sat in destination queues that no run used
(6, 16, 19 and 26), two more needed destination 2 or destination 22 with
class 2, and one was the hclk clock mux, which only scan_mode selects. The
buffers run now fills the buffer with packets to every destination and
class in turn and sends a one-beat packet to each, and the framing run
raises scan_mode with scan_clk held low and checks that the transmit pins
do not move.

=================  ===========  ===========
Mutants            Before       After
=================  ===========  ===========
All (26 needed)    22 of 30     26 of 30
Control logic      14 of 20     18 of 20
=================  ===========  ===========

The score is exactly at the bar, so one new survivor in a later draw would
fail it. The four survivors left:

- cl_returned never reset, and ready_next_ok never reset: by reading the
  RTL, neither can change an output. cl_returned is only used together
  with cl_start and is loaded on the same edge, and ready_next_ok is only
  read while ready_nonempty is set, which the append that sets it also
  clears. Sign-off's proof did not settle them within its time.
- Two in seg_writer's fin_wants path, which by reading the RTL is not
  reachable: a cell ends only with the finish stage free and asks for its
  sequence number at its first beat, and the one exception (a number still
  pending for a cell cut by port_rst_n) is answered long before new beats
  arrive.
- Two in ring_rx_buffer's lock search (fill_seen stuck at 0 in one bit),
  which drop one more slot while relocking. These are reachable, and the
  bench does not catch them, because its loss window during a slip
  tolerates one slot. An exact count of lost slots would need a finer
  model of the elastic buffer. This is a known weakness of the bench.

Coverage
--------

Coverage was already over the bar (lines 98.1%, branches 96.0%). With the
new stimulus (unmapped addresses, open packets cut in every class, three
stale contexts in a row, scan_mode) it reads 98.95% of lines and 97.26% of
branches, with no exclusion. The lines not reached include seg_writer's
fin_wants path and a full elastic buffer at a slot boundary, both
unreachable by reading the RTL, and three reachable corners that no run
hits: port_rst_n inside the four-cycle sequence request, a header CRC
error on the slot where the master's purge ends, and 65,535 slots without
a token (about 3.5 ms of simulated time).

Other checks added
------------------

Sequence numbers across port_rst_n (a cut packet's number goes to the next
cell of its destination and class, so no gap), TOKEN_TIMEOUT of zero (no
regeneration, and a new token within 8 slots once it is set again), and
reset values of TOKEN_TIMEOUT and SWEEP_INTERVAL after hrst_n. Each new
check but the last was seen to fail on a bad input: a mutant, a forced
RTL change in a scratch copy, or a widened counter range. The reset-value
reads after hrst_n were not tried on a bad input.

All ten runs pass on the RTL in Verilator in 10.8 s together (make sim),
against the 40 s budget.

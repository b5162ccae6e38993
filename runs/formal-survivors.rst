formal-survivors: unit proofs for the four surviving mutants
============================================================

Four mutants of the sign-off draw survive every bench run (run record
bench-relock). We took each to its unit in SymbiYosys, with yosys-smtbmc and
Yices 2.7.0, on the RTL of commit 5a54d07. Each job sets the original and
the mutant side by side in one wrapper, or adds the invariant to the unit
alone, holds the reset in the first solver step and leaves every other
input free unless an assumption below says otherwise.

=========  ==========================================  ===========  ===========  ======  ========================================
Survivor   Proved (job, task)                          Method       Depth        Time    Failing check on a bad input
=========  ==========================================  ===========  ===========  ======  ========================================
16         equal outputs except cl_returned, which is  k-induction  1 cycle      < 1 s   cl_start reset to 1 in both copies:
           equal from the first eb_start after reset,                                    ``cl_start implies loaded`` fails
           so at every cl_start (classify_m16, proof)
16         slot_access gives equal outputs when its    k-induction  2 steps      4 s     cl_returned may differ at a cl_start
           cl_returned differs only outside cl_start                                     with cl_word not 0: ins_take differs
           (access_returned, proof)
25         ras_context equivalent at every output      k-induction  2 steps      48 s    ready_nonempty also never reset in the
           (context_m25, proof)                                                          mutant: out_valid differs
27, 93     fin_wants never set when there is no port   k-induction  2 steps      1 s     port reset allowed (reach): fails at
           reset (seg_writer_fin, port)                                                  step 19
27, 93     fin_wants never set when seg_queues         k-induction  5 steps      1 s     answers allowed one cycle late (reach):
           answers in its fourth cycle (prompt)                                          fails at step 19
27, 93     fin_wants is reached with a port reset and  BMC          30 steps     1 s     this is the failing run
           one late answer (reach)
27         mutant differs at seq_req and seq_index     BMC          30 steps     4 s     n/a
           in the reach conditions (seg_writer_miter)
93         mutant differs at ig_ready, seq_req and     BMC          30 steps     25 s    n/a
           the write port (seg_writer_miter)
=========  ==========================================  ===========  ===========  ======  ========================================

The depth of a proof is the smallest induction length that closes it,
found by lowering the job's depth (4 for the first three, 12 for
seg_writer_fin). The jobs keep the larger setting. A BMC depth of 30 steps
is 15 clock cycles, and a bounded run proves nothing beyond that depth.

Times are those of one ``make formal`` run on this machine. The whole
target takes 90 s. All proofs also passed with Z3 4.13.3 as the solver,
except context_m25, which Z3 did not finish (see Not settled).

The port and prompt proofs each carry a cover of a cell that reaches its
header write, and both covers are reached (step 23), so the assumptions
do not leave the proofs empty.

Mutant 16
---------

slot_classify alone cannot hide the mutation, because cl_returned is one of
its outputs. The ``raw`` task compares it without qualification and fails
in the first step. So we proved the unit in two parts. In slot_classify
every output but cl_returned is equal, and cl_returned is equal whenever
cl_start is asserted, because cl_start follows eb_start by one cycle and
eb_start loads cl_returned at the same edge. In slot_access, a second copy
whose cl_returned may differ while cl_start is low gives the same outputs,
so every read of cl_returned there is qualified by cl_start. Both units
share rst_ring_n and clk_ring in kayagum_sar, so together these show that
the mutant is equivalent at the block's outputs.

The bad input is the one that the bench check was seen to fail on: both
copies reset cl_start to 1. The classify proof then fails on its own
property in the first step::

   failed assertion classify_m16._witness_.check_466 at classify_m16.sv:92.5-92.43

Mutant 25
---------

ras_context is equivalent to the mutant at every output. The comparison is
made inductive by asserting that every other register is equal in both
copies and that ready_next_ok is equal while ready_nonempty is set. This
holds because the append that opens the ready list writes ready_next_ok to
0, and every read (out_valid, the popped head, the walker's read request)
is qualified by ready_nonempty. With ready_nonempty also left without its
reset in the mutant, the proof fails in the first step on out_valid and on
the list flag::

   failed assertion context_m25._witness_.check_1083 at context_m25.sv:97.5-97.53
   failed assertion context_m25._witness_.check_1165 at context_m25.sv:130.5-130.63

Mutants 27 and 93
-----------------

Both mutations act only while fin_wants is set, because want_index takes
the finish stage's index only under fin_wants (line 220) and issue_fin is
``issue && fin_wants`` (line 225). The invariant that we tried to prove is
therefore ``!fin_wants``. It does not hold on the unit even with the
neighbours' timing, so mutants 27 and 93 are not equivalent there.

seg_writer needs three assumptions, each guaranteed by a neighbour in
kayagum_sar:

=====================================  ==============================================
Assumption                             Reason
=====================================  ==============================================
seq_ack only while seq_req is up,      seg_queues starts a number read only for a
and no earlier than the request's      raised request, and the answer comes through
fourth cycle                           its three read stages (read1 to read3)
ig_valid low while ingress_rst_n is    rst_ring_port_n also resets the read side of
low, and for three cycles after it     the ingress FIFO, whose write pointer then
is released                            crosses a two-stage sync_cell before rd_valid
                                       is registered
rst_n low in the first step            reset at power-up
=====================================  ==============================================

alloc_valid, alloc_cell, enq_ready, ig_data and the port reset itself are
left free. The reset synchronizer samples its input like data, so a single
cycle of ingress reset is allowed.

Under these assumptions the state is reached (task ``reach``, step 19).
In clock cycles from reset the trace is:

=====  =======================================================================
Cycle  Event
=====  =======================================================================
4      the first beat of packet A is taken and the intake asks for a number
5      seq_req is up, and the ingress reset drops A while its number is
       asked and not known, so kept_pending is set
6      ingress reset released
8      seg_queues could answer here, but does not
9      the FIFO delivers a one-beat packet C, and the answer for A arrives in
       the same cycle. kept_pending still blocks the intake's request, so C
       moves to the finish stage with fin_asked low
10     fin_wants is set, and the finish stage asks for C's number itself
=====  =======================================================================

The miter runs show that both mutants are then seen at the unit's outputs.
With mutant 27 and an odd destination, seq_index differs as soon as the
finish stage asks (step 21). With mutant 93 the finish stage never marks its request, the
answer is taken as a spare, and ig_ready, seq_req and the buffer write
port differ by step 29.

Two proofs bound the route. Without a port reset (ingress_rst_n follows
rst_n), ``!fin_wants`` holds by induction, with the auxiliary facts that
the one raised request belongs to the intake or the finish stage and that
kept_pending and kept_valid stay clear. With port resets but every answer
in the fourth cycle, it also holds, because a request dropped by the reset
is then answered before the FIFO can deliver a beat (the request's age
stays ahead of the cycles since the release). Each of these proofs fails
on the ``reach`` input, which relaxes exactly its one extra assumption.

So the state is reachable only when a port reset drops a cell whose number
is asked, and seg_queues answers that request at least one cycle later
than it can, with a one-beat packet arriving by then. In seg_queues,
seq_start waits for a cycle with no take_read and no seq_wr_pending, so a
staging take of a queued cell in the request's first cycle is enough to
delay it. We have not checked whether the full block reaches this, because
that needs seg_ingress, seg_queues and insert_stage together across both
clock domains.

The bench needs a new test. A port reset is applied in the cycle after a
cell's first beat has asked for its sequence number, while the staging
takes a queued cell so that the answer is one cycle late, and a one-beat
packet follows as soon as the FIFO is out of reset. The finish stage must
then ask for that packet's number, and the bench must see the packet
delivered with the right sequence number. The check in tb_state_checks
would fire in that test on the RTL, which is correct behaviour there, so
the test must not use that check as a failure.

For the integration notes
-------------------------

- The reset of cl_returned in slot_classify is logic that can never act,
  because every read of cl_returned in slot_access waits for cl_start,
  which first comes with a slot that loads cl_returned. It stays in the
  design.
- The reset of ready_next_ok in ras_context is logic that can never act,
  because the list flag is reset and the append that opens the list writes
  ready_next_ok. It stays in the design.

No such sentence is given for want_index and issue_fin in seg_writer,
because their finish-stage branch can act.

Not settled
-----------

- Whether kayagum_sar as a whole reaches fin_wants. The unit proofs bound
  the case to a port reset with a late answer, and the test above is the
  way to settle it.
- The miters for 27 and 93 were run only as bounded checks in the reach
  conditions, where they fail. Under the two restricted environments we
  proved the invariant, and equivalence there rests on the two RTL lines
  above, not on a miter.
- The seg_writer miter leaves the data path (payload CRC, held halves and
  the write data) out of its comparison. With it, a run did not reach step
  16 in 15 minutes.
- The clock-gate cell is our own model, not the kit's. Scan mode and
  scan_en are free inputs, so shift is covered only as far as the model
  treats SCE like GATE.
- context_m25 with Z3 passed its base case but did not finish the
  induction step in 400 s, so the 25 proof rests on Yices alone.

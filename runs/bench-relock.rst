bench-relock: slots lost in a relock, and the four mutants that remain
======================================================================

The sign-off mutants check draws 30 mutants over the whole RTL and 20 more
in control logic. In the last run of signoff-freeze the bench caught 26 and
18 of them, exactly at the bars (85% and 70%), so one more survivor in a
later draw would have failed the check. The survivors were these:

======  =======  ==============================================================
Number  Draw     Change
======  =======  ==============================================================
11      all      ring_rx_buffer: fill_seen[0] stuck at 0 in search_fill
91      control  ring_rx_buffer: the lock search's whole-slot drop moves the
                 read pointer by 6 words instead of 4
16      all      slot_classify: cl_returned is never reset
25      all      ras_context: ready_next_ok is never reset
27      all      seg_writer: fin_dest[0] stuck at 0 in want_index
93      control  seg_writer: issue_fin stuck at 0
======  =======  ==============================================================

bench-gatesim-mutants described 11 and 91 as one fill bit stuck at 0 in
two places. Only 11 is that, while 91 changes the drop step.

Lock search
-----------

Mutants 11 and 91 both lose one slot more than the RTL in some relocks.
The bench did not see it, because the slip and framing runs open a loss
window around every slip and accept whatever is lost inside it. The
interface specification only said that the buffer locks with 8 to 11
words held, which does not fix which slot it locks on, so an exact count
could not be checked from it.

We now state the lock search in the interface specification (Ring receive
and slot framing, Lock search) as a rule for every cycle, from the head
entry, the fill F and the counter's word, and give how ``STATUS.FILL``
relates to F. At the nominal rate this fixes the slots that a relock loses
from ``STATUS.FILL`` and the number of extra words that caused it. The
slip run now ends with six relocks at the nominal rate, with the peer as
token master and a cell in every slot, so that every lost slot is seen.
The monitor counts the full slots lost in the loss window, and the bench
checks that count and the fill after the lock against its own prediction
from the rule. Extra words are chosen so that three of the relocks drop a
slot, at counter words 0, 1 and 2, and the run fails if fewer than three
slots are dropped in all. The slip run on the RTL gives:

::

   relock: 3 extra words at fill 4, 0 slots lost, fill 9 after
   relock: 1 extra words at fill 9, 1 slots lost, fill 8 after
   relock: 1 extra words at fill 8, 0 slots lost, fill 11 after
   relock: 2 extra words at fill 11, 1 slots lost, fill 9 after
   relock: 2 extra words at fill 9, 0 slots lost, fill 11 after
   relock: 3 extra words at fill 11, 1 slots lost, fill 8 after

Each mutation was applied to a scratch copy of the RTL (never committed),
and the slip run failed on both:

::

   mutant 11: ERROR at 428382.748 ns: relock: 3 extra words at fill 11 lost 2 slots, 1 expected
   mutant 91: ERROR at 405876.644 ns: relock: 1 extra words at fill 9 lost 2 slots, 1 expected
              (and the same at fill 11 after 2 and after 3 extra words)

States that are not reached
---------------------------

The other four survivors can only change an output from a state that, by
reading the RTL, no input reaches. ``make sim`` now binds a check into
the RTL for each state:

==================  ==============================================  ============================
Survivors           The check fails when                            Seen to fail on
==================  ==============================================  ============================
16 (cl_returned)    slot_classify shows cl_start before any         cl_start reset to 1
                    eb_start since reset
25 (ready_next_ok)  ras_context's ready list is open before the      ready_nonempty reset to 1
                    append that opens it has written ready_next_ok
27, 93 (fin_wants)  a cell is in seg_writer's finish stage          the finish stage loads
                    without having asked for its sequence number    fin_asked without issue_in
==================  ==============================================  ============================

Every read of cl_returned is qualified by cl_start, and every read of
ready_next_ok by ready_nonempty, so no output can see the value that a
missing reset leaves. Mutants 27 and 93 act only while fin_wants is set,
which is the third state. All ten runs pass with the checks. Each fired
on its scratch RTL change (last column), the first two in all ten runs
and the third in nine of them.

These checks are not proofs. They show only that the ten runs never
reach the states, and sign-off's own proof did not settle the four
mutants within its time. The checks also stay out of the bench that
design.json lists, because the netlists that sign-off simulates are flat
and give them nothing to bind to. The four stay survivors in every draw
that picks them, and they are a weakness of the bench.

Results
-------

==========================  ========================  ========================
Figure                      Before (signoff-freeze)   After (signoff-bench-1)
==========================  ========================  ========================
Mutants, all (26 needed)    26 of 30                  27 of 30
Control logic (14 needed)   18 of 20                  19 of 20
Lines covered               98.9%                     98.946%
Branches covered            97.3%                     97.256%
RTL simulation, ten runs    10.8 s (make sim)         9.9 s (sign-off bench)
==========================  ========================  ========================

The draw did not change. signoff-bench-1 drew the same 50 mutants at the
same places as the last full sign-off run, and only the verdicts of 11
and 91 changed, both now caught by the slip run. The run was
``signoff run --only lock,design,bench,mutants,coverage`` on commit
a33c639. signoff-bench-2 repeated it on 96d71a6, which adds the bound
checks and the fill message, with the same draw, verdicts and coverage
and 11.2 s of RTL simulation. Both ended SIGNOFF PARTIAL with all five
checks passed, and ``make sim`` passed all ten runs in 9.0 to 10.3 s. The slip
run also passed in the four-state simulator (``make sim-4state``).

Not run
-------

The gate-level check was not run, because this build tree has no
synthesized netlist or layout, so the new relocks have not yet been
simulated on a netlist. The fill check after each relock was seen to fail
on a scratch RTL change that lets the search lock with 12 words
(LOCK_LIMIT 12), which also failed the count:

::

   ERROR at 405943.185 ns: relock: STATUS 000000c3 after 1 extra words at fill 9, locked with fill 8 expected

The guard of three dropped slots failed there too (only 2 dropped), and
on the RTL with its bar raised to four.

The slip run was also started from random two-state values in Verilator
(``+verilator+rand+reset+2``) with seeds 1 to 9. Seeds 3 and 7 passed
with the same relock counts. The others stopped at 7 ns, before the reset
synchronizers act, on RTL assertions in seg_queues, ahb_regs, ras_egress,
slot_access and insert_stage, whose guard ``rst_n !== 1'b1`` is open
while a synchronizer starts at 1. The RTL is frozen and sign-off's runs
from random starts use netlists without assertions, so this is listed
here as a weakness of RTL simulation from random starts, not fixed.

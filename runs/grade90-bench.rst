grade90-bench: the slip run's relocks at any ring period
========================================================

The 90 MHz grade was open on one run of the locked bench. The slip run
ends with six relocks in pairs, and each pair's second relock adds 1, 2
or 3 extra words on rx so that the lock search drops a slot at word 0, 1
or 2 of the counter. That drop needs a fill of at least 9, 10 or 11
before it, and the pair's first relock is there to bring the fill up.
The bench picked that first offset from the fill that the slip phases
left (fill - 7 for a fill of 8 to 10, else 3 words). The slip phases
last a fixed 120 us, so the fill they leave moves with the ring period.
At 11.111 ns it is 7, the first pair lands on 8 and 11 and never drops,
and the run sees two drops where it asks for three:

::

   relock: 3 extra words at fill 7, 0 slots lost, fill 8 after
   relock: 1 extra words at fill 8, 0 slots lost, fill 11 after
   relock: 3 extra words at fill 11, 1 slots lost, fill 8 after
   relock: 2 extra words at fill 8, 0 slots lost, fill 10 after
   relock: 3 extra words at fill 10, 0 slots lost, fill 11 after
   relock: 3 extra words at fill 11, 1 slots lost, fill 8 after
   ERROR at 389334.996 ns: relock: only 2 slots dropped in six relocks, so the search seldom dropped a slot

Every relock lost exactly the slots that the bench's own prediction
gives, so the RTL was right and the stimulus was out of step.

The fix
-------

The bench is locked, so the change is a patch of the grade's own,
grade90/bench.patch, applied after release 1.1's bench patch. Releases
1.0 and 1.1 keep their benches. The patch only changes how the first
offset of each pair is chosen. It keeps the locked bench's choice
wherever the prediction, run for the first relock and then for the
pair's second, lets the second drop a slot. Only where it would not does
the patch take, of 1, 2 and 3 extra words, the offset after which the
second drops a slot and that locks with the lowest fill. A fill from
which no offset drops a slot is a bench error. The checks are unchanged:
each relock against the prediction for slots lost and for the fill at
lock, at least three drops in the six, at least four slips, and the
rotation checks.

The lowest lock fill matters because the monitor allows a passing slot
six ring_clk cycles more transit than the last one, and a relock
lengthens the transit by what it adds to the fill. A version that took
the fewest extra words that worked raised the fill from 4 to 11 in one
relock at 13.333 ns, and the monitor failed the run:

::

   ERROR at 395530.111 ns: full slot from 12 to 20 seq 17 left later than the transit latency allows

The patch's first version chose every first offset by the prediction.
Its review (design review, section 90 MHz grade bench patch, rows B1 and
B2) showed that this changed the stimulus at 13.333 ns as well and lost
the relock of 2 extra words at fill 9. There a plain word meets counter
word 0 with F = 9 and F + 3 - w = 12, so the rule drops one word and not
a slot. A lock search that tests F + 3 - w on every word passed all ten
runs at 11.111 and 13.333 ns on that version, and the locked bench fails
it at 13.333 ns. The review also found that for the third pair fills 3,
7, 11 and 15 have no offset that works, which the first version passed
over without a message. The present patch fixes both.

Ring periods
------------

``make grade-slip-sweep`` runs the slip test on the grade's patched bench
and RTL at five ring periods, with the fragment tb/tb.mk in the grade's
copy, and fails if any run fails. It took 83 s with the bench build. The
same runs on the unpatched bench (release 1.1's, on the grade's RTL) came
from a scratch copy. The fill is ``STATUS.FILL`` when the relocks start,
which is what the slip phases left.

==========  =====  =====  ========================  ========================
Period      Fill   Slips  Unpatched, drops          Patched, drops
==========  =====  =====  ========================  ========================
10.0 ns     5      13     3, pass                   3, pass (as unpatched)
11.111 ns   7      13     2, FAIL                   3, pass
12.5 ns     5      11     3, pass                   3, pass (as unpatched)
13.333 ns   4      9      3, pass                   3, pass (as unpatched)
15.0 ns     6      9      3, pass                   3, pass (as unpatched)
==========  =====  =====  ========================  ========================

At every period the patched bench drops one slot in each pair's second
relock, at counter words 0, 1 and 2. At 11.111 ns:

::

   relock: 2 extra words at fill 7, 0 slots lost, fill 9 after
   relock: 1 extra words at fill 9, 1 slots lost, fill 8 after
   relock: 1 extra words at fill 8, 0 slots lost, fill 11 after
   relock: 2 extra words at fill 11, 1 slots lost, fill 9 after
   relock: 2 extra words at fill 9, 0 slots lost, fill 11 after
   relock: 3 extra words at fill 11, 1 slots lost, fill 8 after

Only the first relock differs from the locked bench's choice (2 extra
words at fill 7 in place of 3). At 10.0, 12.5, 13.333 and 15.0 ns the
relocks are those of the locked bench, line for line.

Lock-search mutants
-------------------

Four changes to the lock search of ring_rx_buffer were made in scratch
copies of the grade's RTL, never committed,
and the slip run on the present patch failed on each at both periods
with the relock check:

=============================  ========================================  ==========  ==========
Mutant                         Change                                    11.111 ns   13.333 ns
=============================  ========================================  ==========  ==========
Never drops a start            search_flush never set on a start,        FAIL, 7     FAIL, 7
                               which waits and locks with up to 14
Drops a start only in word 0   a start at words 1 to 3 waits instead     FAIL, 5     FAIL, 5
F + 3 - w on every word        search_flush tests lock_fill whether or   FAIL, 1     FAIL, 1
                               not the head is a start (row B1)
Whole-slot drop of 6 words     search_flush moves the read pointer by    FAIL, 3     FAIL, 3
                               6, as sign-off's mutant 91 does
=============================  ========================================  ==========  ==========

The figure is the number of error lines, all of them from the relock
check. Some lines from 11.111 ns:

::

   never drops:  relock: 1 extra words at fill 9 lost 0 slots, 1 expected
                 relock: STATUS 000000c3 after 1 extra words at fill 9, locked with fill 8 expected
   word 0 only:  relock: 2 extra words at fill 11 lost 0 slots, 1 expected
   every word:   relock: 2 extra words at fill 9 lost 1 slots, 0 expected
   6 words:      relock: 3 extra words at fill 11 lost 2 slots, 1 expected

The second mutant passes the first pair, whose drop is at word 0, and
fails the other two, so each of the three words matters. The first
version of the patch had caught the first, second and fourth mutants
too, but passed the third.

Sign-off
--------

``signoff run signoff/kayagum_sar_90.toml --only
lock,design,bench,coverage,mutants`` on the grade's configuration passed
all five checks, with the first version of the patch and again with the
present one (commit 2b0f70d, build/signoff-grade90-mutants2), which gave
the same figures. Mutants 11 and 91 of the lock search are caught
by the slip run, and the four survivors are those of release 1.1 (run
record bench-eco1), which stay a weakness of the bench.

The patched bench also ran on release 1.1's RTL at 13.333 ns, from a
scratch copy of release 1.1's configuration pointing to a scratch copy of
its design folder with grade90/bench.patch applied, with the same five
checks, for both versions of the patch. It catches what the locked bench
catches there.

===========================  ==================  ==================  ==================
Figure                       Grade, without      Grade, patched      Release 1.1 RTL,
                             the slip run        bench, 11.111 ns    patched bench,
                                                                     13.333 ns
===========================  ==================  ==================  ==================
Mutants, all (26 needed)     26 of 30            27 of 30            27 of 30
Control logic (14 needed)    18 of 20            19 of 20            19 of 20
Survivors                    not recorded        16, 25, 27, 93      16, 25, 27, 93
Lines covered                99.3%               99.429%             99.620%
Branches covered             97.5%               97.657%             97.950%
RTL simulation, ten runs     n/a                 9.99 s              9.06 s
===========================  ==================  ==================  ==================

The first column is from the run without the slip test of run record
grade90-layout. Release 1.1 with the locked bench gives 27 of 30 and 19
of 20 with the same survivors, and 99.6% of lines and 98.0% of branches
(run records bench-eco1 and grade90-signoff).

::

   PASS  mutants      2 of 2 items passed, 407 s
   SIGNOFF PARTIAL kayagum_sar_90 (not signed off): 5 passed; not run: gatesim, size, ...

The CI step ``make grade-bench`` (lock, design and bench on the grade)
then passed in 1 minute 17 seconds on 4 cores, with the bench check
taking 77 s. The pending rows of the grade's slip run, coverage and
mutants were removed, since nothing fails under them.

Not run
-------

The gate-level runs of the patched bench are part of the clean-checkout
sign-off in run record grade90-candidate. A gate-level check of the first
version of the patch, on the working build's netlists, passed every run
from every start. The four-state simulator was not run on the patched
bench.

bench-eco1: bench runs for the reset fixes of release 1.1
=========================================================

Release 1.1 changes three reset behaviours, which the interface
specification gives in sections Resets and Registers: a packet that
port_rst_n cuts on m_axis is never sent again and is counted once in
CNT_OUT_DROP, a packet that had closed is never counted, and AHB transfers
right after hrst_n complete. The bench is frozen, so its change is the
patch ``eco/bench.patch``, which extends the three reset runs. No run was
added, and design.json, the model and the test vectors are unchanged,
because none of the new checks reads the model.

What the runs check
-------------------

reset_port keeps its stalled reset and adds 35 timed ones. 26 fall 0 to
5 port_clk cycles after m_axis took the first beat of a packet of at
least 100 bytes, at 3, 8 and 13 ns into the cycle, and for cycles 0 and
1 also at 1, 5.5, 10 and 14.5 ns. One falls 9 cycles into a packet.
Eight fall 0 to 3 cycles after a packet's last beat, at 3 and 11 ns,
while the MAC holds the next packet back. CNT_OUT_DROP is read before
and 2 us after each reset and must rise by exactly one or zero. The MAC
model now drops ``tready`` as port_rst_n falls and keeps every packet
that a reset cut. If one of them arrives again, the run fails with its
own line. Complete packets still have to leave whole and in order per
source and class, as before. The run measures how many single-cell
packets the reassembly buffer takes with m_axis stalled, once before the
resets and once after, and the two counts must be equal (128 on both
RTLs). Each reset is followed by one access sampled at the first, second
or third hclk edge after the release (a TOKEN_TIMEOUT write, a NODE_ID
read or a CNT_OUT_DROP read), which must answer OKAY with no wait.

reset_h releases hrst_n 1 ns after an hclk edge, as the bench drives AHB
inputs, in twelve short pulses. A QUOTA write sampled at the first,
second and third edge after the release must take effect. Reads of
QUOTA, ID and SENT[12] at the same edges must return the reset value,
the identifier and the unchanged count. The AHB master now follows the
bus as the slave samples it and requires exactly the wait cycles of the
specification: one for an OKAY transfer sampled at the first edge after
hrst_n rises and none otherwise.

reset_ring ends with nine ring_rst_n pulses, each falling and rising 1 ns
after an hclk edge with the traffic stopped. A CNT_LOCAL read sampled at
the second or third hclk edge after the fall must give ERROR. After the
release a TOKEN_TIMEOUT write and a NODE_ID read must answer OKAY at the
first three edges, and a CNT_OUT_DROP read must give OKAY with zero from
the second edge. The first edge is where the ring_clk logic enters or
leaves reset, and the specification does not say which side a transfer
sampled there sees, so that read may give ERROR or the value (before the
fall) or zero (after the release).

Three rules of the bench's own model changed with the specification.
After two port resets, the next cell of a destination and class may skip
one sequence number (section Segmentation). The m_axis sink accepts a
packet whose first beat was on offer before ring_rst_n and is taken
during it, since the closing beat then follows (section Resets). The
wait-state rule above replaces the old "no wait state" check.

Results
-------

The runs were built with ``make sim`` in a copy of the repository with
only the bench patch (release 1.0 RTL) and with ``make eco-sim``, which
applies the RTL, constraints and bench patches.

==========  =======================  ===================
Run         Release 1.0 RTL          Patched RTL
==========  =======================  ===================
reset_port  FAIL, 14 errors, 1.9 s   pass, 2.5 s
reset_h     FAIL, 12 errors, 1.5 s   pass, 1.7 s
reset_ring  FAIL, 4 errors, 1.9 s    pass, 1.5 s
other 7     pass                     pass
all 10      12.1 s, 3 failed         12.4 s, none failed
==========  =======================  ===================

The ten runs took 10.3 s before the change, so the bench stays well
inside its 40 s. Lines from the 1.0 runs:

::

   ERROR at 326441.700 ns: m_axis sent packet 925 (source 12, dest 7, class 1, 97 bytes) from 12 again after port_rst_n cut it at 325900.7 ns
   ERROR at 451782.039 ns: reset_port: reset 0 cycles and 3 ns after the last beat: CNT_OUT_DROP rose by 1, 0 expected
   ERROR at 535487.112 ns: reset_port: reassembly buffer took 126 cells after the resets, 128 before
   ERROR at 541566.461 ns: reset_port: CNT_OUT_DROP reads 34, expected 28 to 28
   ERROR at 246213.844 ns: AHB transfer sampled at edge 1 after hrst_n rose ended OKAY after 0 wait cycles, 1 expected
   ERROR at 247013.825 ns: reset_h: QUOTA written at hclk edge 2 after hrst_n: register 00c reads 00000004, 00000012 expected
   ERROR at 248107.130 ns: reset_h: ID read sampled at hclk edge 1 after hrst_n gave 00000000, 4b530001 expected
   ERROR at 486047.849 ns: reset_ring: CNT_LOCAL read sampled at hclk edge 2 after ring_rst_n fell answered OKAY with 0, ERROR expected
   ERROR at 498474.204 ns: reset_ring: CNT_OUT_DROP read sampled at hclk edge 2 after the release answered ERROR

On 1.0 two of the 26 first-beat resets led to a packet sent again, both
in cycle 0 (at 3 and 10 ns), and six of the eight last-beat resets were
counted. The three reset runs were also started with Verilator seeds 1 to
8, which change the traffic. Every one of them failed on 1.0, reset_port
with one to five packets sent again, and passed on the patched RTL.

The buffer check had not failed on its own before, so it was tried once
on a bad input: a bench copy sent the first cell of a two-cell packet
just before the second measurement, which holds one cell, and the run
failed with ``reassembly buffer took 127 cells after the resets, 128
before``.

Not covered
-----------

* The four-state simulator and the gate-level runs were not run on the
  patched copy. The sign-off command's mutants and coverage were run
  later, as described under Mutant 10 below.
* Transfers right after hrst_n falls, while the slave is not yet in
  reset, and ERROR transfers sampled at the first edge after it rises.
* A read whose address phase ends a write to the same register (the
  forwarding in section Resets), because the bench's master does not
  pipeline transfers.
* A release of hrst_n or ring_rst_n within the setup window of the first
  synchronizer stage, which may move the change to the third edge.
* The new sink rule for a first beat taken during ring_rst_n is not
  reached by any run.
* On 1.0 a packet is sent again only in a narrow phase of cycle 0, so
  that check depends on where the resets land. The other checks of the
  run fail on 1.0 as well.

Mutant 10
---------

The sign-off command's mutant check on the patched copy found mutant 10
surviving. It removes the term that keeps segmentation queue 19 out of
the round robin while its own head is on offer (line 240 of seg_queues in
the patched copy, in the logic of ``ready``). When that queue is taken
and no other queue is ready, the round robin offers the head just taken
once more, and the cell goes onto the ring twice. Release 1.0's bench
caught it in buffers::

   ERROR at 159002.692 ns: inserted cell to 19 class 1 seq 0 matches no packet taken on s_axis

Neither the RTL change nor a weaker check lets it through. The check
that fired is unchanged, and the release 1.0 bench still catches the
mutant on the patched RTL, with the same line at the same time. What
moved is the traffic. The MAC model now holds ``tready`` low while
port_rst_n is asserted and skips its random draw in those cycles. The
pin is low at the start of every run, so every later draw of every run
is shifted. In buffers the segmentation buffer then fills 112 ns earlier
(``tready fell`` at 19209.7 ns instead of 19321.7 ns), and the one-beat
sweep no longer happens to leave queue 19 as the only ready queue when
it is taken. A scratch copy of the patched bench that draws the number
and then forces ``tready`` low gave 19321.7 ns and the 1.0 error line
again. Only the two sweeps of buffers send to destination 19, and both
keep most queues busy, so the catch in 1.0 was a matter of timing.

We did not go back to the old draw, because the next change to the
number of draws would lose the mutant again. buffers now ends, after its
drain, with one packet of 57 to 112 bytes to each of the 32 destinations
in turn. Each is sent alone and the bench waits until the model has seen
its last cell on the ring, for at most 20 us. Every queue is therefore
taken twice with no other queue ready, once with a second cell behind
its head and once with its last cell. The model's existing checks of
sequence number, position and payload fail on a head sent twice. No
check was changed, and the traffic of the runs up to that point is the
same as before, so every other mutant sees the same runs.

The hand mutant was a scratch copy of the patched RTL in which the term
is dropped for queue 19 only, built without the RTL's assertions so that
the bench's own checks decide. With them, an assertion on the free list
of seg_queues stops the run first, at 234094 ns. The sign-off command's
line for the mutant, from its run of buffers::

   ERROR at 235374.116 ns: inserted cell 1 of packet 1644 (source 7, dest 19, class 1, 112 bytes):  seq 5 (expected 6) first 1 (expected 0) last 0 (expected 1) payload CRC ccfe (expected 5df8) payload differs
   ERROR at 235534.111 ns: inserted cell to 19 class 1 seq 6 matches no packet taken on s_axis

=================================  ====================  ====================
Run                                Before                After
=================================  ====================  ====================
all 10, patched RTL (eco-sim)      pass, 13.2 s          pass, 11.3 s
buffers, simulated time            212 us                265 us
buffers, hand mutant               pass                  FAIL, 2 errors
sign-off mutants                   10 survives           10 caught (buffers)
sign-off survivors                 10, 16, 25, 27, 93    16, 25, 27, 93
sign-off lock to coverage          not run               PASS, 5 checks
=================================  ====================  ====================

The eco-sim time before the change is that of run bench-fin-wants. The
sign-off command ran lock, design, bench, mutants and coverage on the
patched copy in 7 min 52 s with four cores, and its ten bench runs took
11.3 s together. The sign-off rows before the change come from an
earlier run of the command on the patched copy, which may predate the
sweep of run bench-fin-wants, so its run times are not compared.

Not settled
~~~~~~~~~~~

* Mutants 16, 25, 27 and 93 still survive. 27 and 93 are discussed in run
  bench-fin-wants, and 16 and 25 were not looked at.
* The new sequence was not run in the four-state simulator or on a
  netlist.

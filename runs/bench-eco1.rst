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

* The four-state simulator, the gate-level runs and the sign-off
  command's mutants and coverage were not run on the patched copy.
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

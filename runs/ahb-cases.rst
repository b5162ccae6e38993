ahb-cases: the AHB test's new cases, and its runs with SDF delays
=================================================================

The AHB pipelined-transfer test drives the slave the way a pipelined
AHB-Lite master does and checks ahb_hreadyout and ahb_hresp in every hclk
cycle, and ahb_hrdata in every cycle that ends a read, against a register
model of the Interface specification (sections Registers and Resets). Up
to release 2.1 it left out SEQ and BUSY transfers, sizes other than a
word, ahb_hready driven low by another slave, the ring_clk registers during
ring_rst_n and the bits outside a register's fields, and it ran with unit
delays on the 90 MHz grade only. This record covers the five new cases,
the level's ID value as a parameter of the test, and the test on the
final netlists of releases 1.1, 2.0 and 2.1 with the layout's delays at ss
and ff. Everything ran on the working tree of bc62738 with the changes of
this record, on 4 threads.

New cases
---------

Each case is a group of transfers of its own, run after the groups that
the test had before. The model expects what the specification says, and
AHB-Lite's rules where it says nothing (see below).

=================================  ===========================================  ========
Case                               Expected                                     Cycles
=================================  ===========================================  ========
SEQ and BUSY in bursts             SEQ beats act like NONSEQ ones. BUSY gets    26
                                   OKAY with no wait and does not act, also
                                   at the end of a burst, where its address
                                   is TOKEN_TIMEOUT (a write) or 0x01C
                                   (unmapped)
bits outside the fields            every one of the 84 registers written with   266
                                   ones reads back with zeros outside its
                                   fields, the whole map reads the same
                                   afterwards, and ones outside the fields
                                   alone leave every field at zero
ahb_hready low from another slave  the address phase held for 1 to 4 cycles     40
                                   acts once, when ahb_hready rises, so an
                                   unmapped one starts its ERROR only then
byte and halfword transfers        each access acts on the whole register at    25
                                   haddr[11:2], with the register's bits
                                   taken from their own places on ahb_hwdata
ring_clk registers during          STATUS, event counters, SENT and RETURNED    12, 34,
ring_rst_n                         get the two-cycle ERROR on reads and         10
                                   writes while the ring_clk logic is in
                                   reset, the configuration still reads and
                                   writes, and the counters read zero after
=================================  ===========================================  ========

The other slave is a model in the testbench. The master's ahb_hready is
the AND of our ahb_hreadyout and the other slave's, as a two-slave
interconnect gives it, and the master holds its address phase while
ahb_hready is low. Outside write data phases the master drives junk
(5A5AA5A5) on ahb_hwdata rather than zero, so that a BUSY taken as a
write is seen.

A read of STATUS checks only the bits outside its fields (3:2 and 15:8),
because the model does not predict LOCKED, FILL or TOKEN_SEEN. A counter
read checks all 32 bits against zero, since nothing on the idle ring is
counted. The bench issues no access to a ring_clk register during the
three hclk cycles after ring_rst_n changes, and fails with a bench error
if one is sampled there.

Every group has a cycle limit of 8 plus 2 a transfer plus the other
slave's waits, and a slave that never raises ahb_hreadyout ends the test
there with a mismatch. The hready mutant below needs it.

With the new cases the test checks 555 hclk cycles, 398 transfers, 8
BUSY cycles and 246 reads, against 142 cycles before. The groups from
before still check 142 of them.

ID value and clocks
-------------------

Both netlist benches take the level's ID value as a parameter without a
default, ``scripts/ahb_pipeline/run.py`` and
``scripts/reset_xcheck/run.py`` require ``--id-value``, and
``scripts/checks.mk`` passes ``CHECK_ID_VALUE`` (4B530001 for every level
so far). The runner writes a small top module that sets the bench's
parameters. The AHB test takes the ring_clk period and the ahb_* budgets
from the level's limits file (``AHB_LIMITS``), and hclk runs at half the
ring_clk rate. With 4B530002 the grade's RTL failed on its first read of
ID, and reset-xcheck failed on release 2.1's netlist on both ID reads.

Timing runs
-----------

``scripts/write_sdf.tcl`` runs in the router once per corner. It reads the
level's final database with that corner's cell Liberty and the SRAMs'
typical view, the matching parasitics (final_max.spef for ss,
final_min.spef for ff) and the level's functional constraints, and writes
the SDF. It also writes the mean hclk arrival at the registers, because
the constraints count the AHB budgets from there (Interface
specification, section Port budgets). The router's writer leaves the arcs
that its timer does not time at zero, among them the reset-to-Q arcs of
every flop (6,572 rows on release 2.0). The script therefore runs a hook
before it writes, and the hook asks the writer to fill them in. The test
fails on any SDF row that holds zero and on any netlist cell with timing
arcs that the SDF leaves out.

The test then runs on the final netlist with the kit's timing models and
the SDF's maximum values (each file holds one corner), with negative
timing-check limits on, every timing-check miss turned into X, and the
misses listed. Inputs are unknown from the mean hclk arrival (input
minimum 0.0 ns) to 13.3 ns after it, and outputs are sampled 13.3 ns
before the next arrival. An output that changes between the sample point
and the next arrival is a mismatch, and so is any listed timing-check
miss.

========================  ======  =========  ==============  =========  =========  ======  =======  =====
Design                    Corner  hclk (ns)  Arrival (ns)    Sampled    Settled    Cycles  Verdict  Time
========================  ======  =========  ==============  =========  =========  ======  =======  =====
grade RTL                 none    22.222     0               8.922      0.000      555     PASS     0.3 s
release 1.1 final.v       unit    26.666     0               13.366     2.000      555     PASS     0.7 s
release 1.1 final.v       ss      26.666     2.958           16.324     8.281      555     PASS     2.1 s
release 1.1 final.v       ff      26.666     1.092           14.458     2.907      555     PASS     1.9 s
release 2.0 final.v       unit    22.222     0               8.922      2.000      555     PASS     0.6 s
release 2.0 final.v       ss      22.222     2.804           11.727     7.718      555     PASS     2.0 s
release 2.0 final.v       ff      22.222     1.044           9.966      2.623      555     PASS     1.8 s
release 2.1 final.v       unit    22.222     0               8.922      2.000      555     PASS     0.6 s
release 2.1 final.v       ss      22.222     2.805           11.727     7.718      555     PASS     2.0 s
release 2.1 final.v       ff      22.222     1.044           9.966      2.623      555     PASS     1.7 s
========================  ======  =========  ==============  =========  =========  ======  =======  =====

All times are in ns after the hclk edge at the pin. "Settled" is the
latest change of any AHB output in a checked cycle, so release 2.0 at ss
has 4.0 ns left before its sample point, and release 1.1 at ss 8.0 ns. No
timing-check miss was listed in any of the six delay runs. The whole of
``make ahb-pipeline-releases`` took 50 s, about 5 s of it for each SDF.

::

   AHB pipeline: 555 hclk cycles checked, 398 transfers, 8 BUSY, 246 reads, 0 mismatches, outputs settled 7.718 ns after the hclk pin at the latest
   AHB PIPELINE PASS: release 2.1 at ss, 398 transfers, 246 reads, 555 hclk cycles

No new case failed on a released netlist, so there is no listed miss.

Bad cases
---------

Each mutant is a sed-made copy of the grade's RTL under the build folder,
and the target checks that the sed changed exactly the lines it should.
Every mutant failed, and its first mismatch lies in its own case.

==========  ===========================================  ==========  =========================================
Mutant      Change in ahb_regs.sv                        Mismatches  First mismatch
==========  ===========================================  ==========  =========================================
busy        ``take`` on any non-IDLE htrans              4           BUSY burst end, read TOKEN_TIMEOUT:
                                                                     expected 3, seen 5
size        the five write enables need a word size      8           byte read QUOTA+3: expected 11, seen 3A
hready      ``take`` without ahb_hready                  91          unmapped read behind a 1-cycle wait:
                                                                     ahb_hreadyout expected 1, seen 0
ring        no ERROR for ring_clk registers in reset     22          read STATUS: ahb_hreadyout expected 0,
                                                                     seen 1
fields      SWEEP_INTERVAL's forwarding returns all of   2           read SWEEP_INTERVAL: expected 0000FFFF,
            ahb_hwdata                                               seen FFFFFFFF
==========  ===========================================  ==========  =========================================

The size mutant also fails twice in the ring_rst_n case, where it reads
registers that its lost writes left behind. The hready mutant takes the
held unmapped address again in each cycle of its own ERROR, so the ERROR
never ends, and the group stops at its cycle limit. The existing
forwarding mutant (``make test-ahb-pipeline-bad``) still fails first on
the read of QUOTA right after its write. ``make test-ahb-cases-bad`` and
the three RTL targets together took 5 s.

For the timing runs, ``make ahb-pipeline-timing`` reruns ss with the
budgets counted from the hclk pin rather than from the clock's arrival,
so that the inputs go unknown before the registers have taken them. That
run must fail with timing-check misses listed, and it did on all three
netlists (645 misses on release 1.1, 10 on releases 2.0 and 2.1, each
with hundreds of mismatches). Three more cases were run by hand and failed
as they should: release 2.0's SDF on release 2.1's netlist (2,079 spare
cells without delays), SDFs written without the hook (6,565, 6,572 and
11,108 zero rows), and a timing run without the timing-check options.

Where the specification is silent
---------------------------------

The Registers section does not say what the bits outside a register's
fields read, nor that writing them has no effect. The test expects zeros
and no effect, as the RTL does. AHB-Lite leaves the read data of a
register to the slave, so this is allowed.

For a byte or halfword write, "acts on the whole 32-bit register" does
not say where the bits come from. The RTL takes every register bit from
its own place on ahb_hwdata, whatever the byte lane, and the test expects
the same. AHB-Lite leaves the inactive byte lanes of a narrow write
undefined, so a master that drives only the active lane writes undefined
data into the rest of the register. The bench drives whole words.

Which hclk edge first answers a ring_clk register with ERROR after
ring_rst_n falls, and the last edge after it rises, depends on the
synchronizer and is not tested.

Open
----

- the hready loop is a little tighter than the budgets at 75 MHz. The
  output is sampled 13.366 ns after the arrival and ahb_hready is made
  from it, so ahb_hready reaches the block 0.066 ns after its 13.3 ns
  input budget. At 90 MHz it arrives 4.4 ns ahead of the budget;
- the router's writer repeats the select arcs of 3,739 to 4,326 mux
  cells as two rows of the same pins, and a simulator may take only the
  later one. In every SDF of this record the two rows hold the same
  values;
- a release of hrst_n inside the synchronizer's setup window is left out,
  because hrst_n must rise synchronously to hclk;
- STATUS's fields, the boundary edges of ring_rst_n, ahb_hready held low
  by the other slave at the first edge after hrst_n, and an ERROR from
  the other slave are not checked.

Not run
-------

The tt corner, release 2.2 (level kayagum_sar_90_eco2, which has no
layout yet), CI and ``make signoff`` were not run. The timing-check
options and the hook that fills in the writer's arcs are not yet in the
tools folder. For these runs they were given on the make command line
(``SIM_FOURSTATE_TIMING``) and in a scratch copy of the hooks folder
(``FLOW_HOOKS``). reset-xcheck and its bad case ran through their runner
on the placed and final netlists and the RTL of every level, not through
make. ``ahb-pipeline-netlist`` ran through make on releases 2.0 and 2.1.
The other targets ran through make with the grade's copy made in a
scratch build folder, because the grade's copy in build/grade90 was out of date against
model files that another change was editing.

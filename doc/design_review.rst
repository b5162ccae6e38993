Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases came later from another
reading of the plan and the requirements, with nothing run. Each row gives
the failing case, its severity, the fix now in the specification and the
bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every slot arrives with a local cell and a cell is staged. A node
       that may not refill a slot it emptied inserts nothing, so it misses
       one insertion and one removal per slot.
     - serious
     - A slot emptied by removal (local or returned) may take a staged
       cell under the credit.
     - test=peak
   * - R2
     - ring_rst_n alone while the ingress FIFO holds entries. The port side
       keeps stale pointers, accepts beats nobody reads and replays stale
       entries after release. rx_rst_n alone repeats old slots.
     - serious
     - Both sides of every crossing reset when either domain does, each
       through its own synchronizer. tready, tvalid and the elastic read
       stay low until both sides are out of reset. AHB gets ERROR for
       ring_clk registers during ring_rst_n.
     - test=reset_ring, test=reset_rx, test=reset_port
   * - R3
     - A cell to an absent node, or from a node whose ID changed, circulates
       for ever, and a disabled node still removes cells.
     - serious
     - The master sets ``monitor`` on every full slot that it sends and
       empties a full slot that comes back with it set. Removal and
       insertion need ENABLE.
     - test=errors
   * - R4
     - A master reset or a slip leaves two tokens, and every node's cap
       per rotation doubles.
     - serious
     - The master measures the rotation and removes a token that arrives
       early.
     - test=errors
   * - R5
     - After a chassis reset nobody sends tx_start, and a loop of 4n+1
       words cuts a slot short every rotation.
     - serious
     - Every node frames its output on its own slot counter and aligns its
       elastic read to it, which needs up to three more words, so the
       buffer holds 16.
     - test=framing
   * - R6
     - ring_rst_n alone, then a local cell. The context RAM still says
       open with tail cell 40 while the reset free list hands out cell 40
       again.
     - serious
     - Valid bits in flip-flops for the contexts and the sequence entries,
       cleared by reset. Free lists are bitmaps that reset fills.
     - test=reset_ring, four-state reset simulation
   * - R7
     - In shift mode scan_clk drives all four trees, so the elastic read and
       the FIFO reads become same-clock paths between trees of different
       depth, which miss hold by 0.5 to 1 ns.
     - serious
     - Generated clocks scan_ring_clk, scan_hclk, scan_rx_clk and
       scan_port_clk at the mux outputs, with the paths between them
       bounded as crossings. Chains stay in one tree.
     - shift-mode timing at ff
   * - R8
     - Macros flush with the core edge have pins against it.
     - serious
     - 60 um channels to the core edges as well. West pins go between the
       arrays.
     - floorplan check, global route
   * - R9
     - Clock insertion had 0.3 ns of margin at ss against 3.5 ns, and
       scan_clk entered on the north edge.
     - serious
     - scan_clk enters by the inner corner, and the insertion budget is set
       per stage and tried on the first floorplan.
     - skew and insertion script on the first clock tree
   * - m1
     - Error counters on hclk saw word-0 events at one phase only.
     - minor
     - Counters live in ring_clk.
     - test=errors
   * - m2
     - An emptied slot kept its source field and could be taken for a
       returned cell.
     - minor
     - Empty is tested first, and an empty slot has a fixed header.
     - test=errors
   * - m3
     - The link RAM could be read and written at one address.
     - minor
     - Bypasses in the queues and the sequence service.
     - test=buffers
   * - m4
     - Stale contexts held buffer cells for good.
     - minor
     - A sweep frees contexts idle for two visits.
     - test=buffers
   * - m5
     - AHB reads straight from ring_clk counters had -0.77 ns.
     - minor
     - Read data comes from an hclk register loaded at the end of the
       address phase.
     - setup of the hclk paths at ss
   * - m6
     - met4 straps could cover macro pins.
     - minor
     - met4 straps stay off the pin spans.
     - global route
   * - m7
     - Packets under 25 bytes cannot hold the sustained rate.
     - minor
     - The specification states the range, and the workload keeps to it.
     - test=workload

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - hrst_n falls alone just before a ring_clk edge while a cell is being
       inserted. With assertion asynchronous, the hclk ENABLE register
       clears between edges and ring_clk flops disagree on it.
     - serious
     - Every reset is synchronized on assertion as well as release, so a
       domain's registers change only on its own edge.
     - test=reset_h, timing of the hclk to ring_clk paths
   * - S2
     - ring_rst_n alone while m_axis has sent four beats of ten. Withdrawing
       the offered beat breaks AXI4-Stream, and the MAC joins the next
       packet to the first four beats.
     - serious
     - The m_axis register resets on port_rst_n only. The offered beat stays
       until taken, then a closing beat with tlast and m_axis_tuser[2]
       marks the packet bad.
     - test=reset_ring
   * - S3
     - A sender's port_rst_n cuts packet A after two cells. Packet B then
       starts with the next sequence number, and the receiver chains it
       behind A.
     - serious
     - A first cell always starts a new packet at its own sequence and
       drops an open one, which is counted as cut.
     - test=reset_port, test=buffers
   * - S4
     - A reset in mid-slot sends a correct header followed by zero words,
       and the receiver delivers the packet with 32 wrong bytes.
     - serious
     - A 16-bit payload CRC in the reserved header bits, checked before the
       context update. A mismatch drops the packet and is counted.
     - test=errors, test=reset_ring
   * - S5
     - After a slip shortens the loop by one slot, every token comes back
       one slot early and the master removes it as a duplicate.
     - serious
     - One slot of tolerance, with R taken again from every accepted
       return. An early token starts 2R slots of removal and a fresh
       measurement.
     - test=framing, test=errors

Release 1.1 review
------------------

The plan of the three reset fixes of release 1.1 (plan, section Release
1.1) was given to one reviewer with the requirements, the plan and the
interface specification only. The rows below are the faults found, with
the fix now in the plan and the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The write flags take the hrst_n pin as their reset and the
       configuration registers the synchronized one. The pin falls just
       before the edge that ends a write to QUOTA, the address flags clear
       in some order, and CTRL captures ENABLE and MASTER for a cycle or two.
     - serious
     - The bus side's reset is the OR of the pin and the synchronized reset,
       so it asserts on an hclk edge with the configuration registers and
       releases with the pin.
     - test=reset_h (transfers at each of the first three edges), timing of the hrst_n paths
   * - E2
     - ring_rst_n falls. The counters clear at the second ring_clk edge,
       the hclk copy of the reset asserts one hclk cycle later, and a
       counter read in between ends OKAY with the cleared value.
     - serious
     - The ERROR decision takes the ring_clk domain's own synchronized
       reset. The hclk copy is removed.
     - test=reset_ring (counter reads at the edges after the fall and the release)
   * - E3
     - A port reset of four port_clk cycles, shortened by metastability at
       both ends, shows the FIFO in reset on the ring side for three
       cycles. A counter that needs the flag low loses the rewind, and one
       that never clears starts the next rewind on stale counts.
     - serious
     - settle_count counts on once it has started, whatever the flag
       does, and clears when no rewind is pending.
     - test=reset_port (26 port resets around first beats, sweeping the phase)
   * - E4
     - Removed flops leave their chains open, and new flops are not on
       any chain.
     - serious
     - New flops are scan flops spliced into a chain of their domain, and
       removed flops are bridged.
     - scan shift through every chain on the ECO's final netlist
   * - E5
     - A read right after a write to the same register returns the old
       value, after hrst_n too.
     - reported serious, not a fault
     - The read mux already forwards the write data of a write in its data
       phase (1.0 behaviour, now stated in the specification).
     - make ahb-pipeline (reads right after writes to the same register, also at the first edge after hrst_n) on the 90 MHz grade's RTL, and on its final netlist in make signoff
   * - E6
     - The start count can land two cycles after the live flag (one cycle
       from the crossing bound, one from a late first stage), and
       started_count adds one, so a wait of three leaves no margin.
     - minor
     - The rewind waits five cycles.
     - test=reset_port (26 port resets around first beats, sweeping the phase)
   * - E7
     - The specification promised the second edge exactly, and that no
       packet starts on m_axis while a reset pin is low, which neither a
       late first stage nor an offered first beat at ring_rst_n keeps.
     - minor
     - The specification gives the second or third edge, words the port
       rules against the logic in reset, and states the offered first beat.
     - specification only
   * - E8
     - The plan added a wait flop that the synchronized reset makes
       unneeded, cleared offer_current on a closing beat that cannot
       follow a load, and left the rewind control and the drop event out
       of its list of changed logic.
     - minor
     - The wait uses the synchronized reset, the redundant clear is gone,
       and the plan lists both. The second reset_sync of ring_rst_n on
       port_clk stays, because no ring-only reset existed there.
     - ECO figures in the run record

Release 1.2 review
------------------

The four mends of release 1.2 (plan, section Release 1.2) were given to
one reviewer who had no part in them, with the requirements, the plan,
the interface specification and the RTL patch. It worked the four faults
and the new drop count by hand and in a simulation of the ingress path at
random clock phases, and found no serious fault. The rows below are its
minor findings, all in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - port_rst_n alone for 200 ns after three packets have started on
       s_axis. The count of packets started and its ring-side copy keep
       their values through the reset, while section Resets says that
       both sides of every crossing reset, except the m_axis counts.
     - minor
     - The exception names the s_axis counts too.
     - specification only
   * - F2
     - ID read on release 1.1 and on release 1.2 returns 4B530001 in both,
       and the ID table lists release 1.1 alone.
     - minor
     - The table lists release 1.2 and says that it reads as release 1.1.
     - specification only
   * - F3
     - NODE_ID written from 5 to 6 within two ring_clk cycles of a slot
       that takes a cell. The rule names the decision, not an edge, so a
       bench cannot predict whether the cell leaves with 5 or 6.
     - minor
     - The rule names the ring_clk edge before the one that puts word 0 on
       tx_data, and the classification one edge earlier.
     - the bench's monitor checks every inserted cell's source against
       NODE_ID at its decision, in every run; no run writes NODE_ID within
       two cycles of a decision

90 MHz grade review
-------------------

The 90 MHz grade (plan and interface specification, sections 90 MHz
grade) was given to one reviewer who had no part in it, with the
requirements, the grade's sections and the plan. The rows below are its
findings and what we decided on each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's ring receive, ring transmit and AHB maximum delays
       were first scaled to keep the share of the period that they had at
       75 MHz (3.917, 4.417 and 11.083 ns). The block's own budgets were
       then easier than with
       the base figures of 4.7, 5.3 and 13.3 ns. A tx register has
       6.361 ns to the pin instead of 5.478 ns, an rx input 6.861 ns
       instead of 6.078 ns plus the rx_clk insertion, and the AHB ports
       10.472 ns instead of 8.255 ns.
     - serious, fixed in the limits
     - The grade's limits, its functional constraints, the interface
       specification and the integration notes (sections 90 MHz grade)
       now give the base figures in nanoseconds, because the neighbours
       are the same at either grade. The layout is repaired against them.
     - the sign-off sdc and slack checks of kayagum_sar_90
   * - G2
     - The plan allowed a speed patch that adds pipeline stages, although
       the specification promises release 1.1's behaviour cycle for cycle.
       Nothing checked the slot access decision in one cycle or the
       context update within one slot.
     - minor
     - No RTL change was needed, because the first layout met timing at
       sign-off (run records grade90-baseline and grade90-layout). The
       grade's RTL is release 1.1's and transit stays 3 cycles. The plan
       now also asks of any later speed patch that transit stays as it is
       unless the specification and the integration notes change with
       it, and that the decision and the context update keep their
       targets.
     - bench_transit_cycles = 3 at 90 MHz in the sign-off bench run, and
       the proof of the grade's netlist against its RTL
   * - G3
     - hrst_n's budget is not in the locked limits, since the pattern
       ahb_* does not match it.
     - minor
     - The grade's sign-off configuration gives hrst_n a func-mode input
       budget of 0 to 13.3 ns against hclk, as release 1.1's does.
     - the sign-off sdc and slack checks of kayagum_sar_90
   * - G4
     - The plan's SRAM half-cycle row left out the 0.333 ns of setup
       uncertainty, and no duty cycle was specified for ring_clk, although
       each 1% of duty error costs 0.111 ns at 90 MHz.
     - minor
     - The plan's row now gives 5.222 ns instead of 5.556 ns, which leaves
       4.694 ns after the slowest falling-edge-to-dout1 delay of the
       typical Liberty (0.529 ns). The integration notes ask for a 50%
       duty cycle and give the cost of any error.
     - the sign-off setup check at ss on the SRAM read paths (estimates,
       typical-only SRAM view)
   * - G5
     - The plan gave no IR-drop estimate for the grade.
     - minor
     - The plan quotes release 1.1's drop and the grade's sign-off figure.
     - the sign-off ir check of kayagum_sar_90
   * - G6
     - The integration notes did not say that the whole ring must run at
       one rate. A 90 MHz node fed by a 75 MHz neighbour gets 5 words in 6
       read cycles and slips continually. The SerDes runs at 128 x 90 MHz
       = 11.52 Gb/s, and the ID register reads the same in both grades.
     - minor
     - The integration notes state that every node and SerDes of a ring
       runs at the grade's rate and that the grades never share a ring.
       They also state that the ID register is the same in both grades,
       so software cannot tell them apart.
     - documentation only
   * - G7
     - Some figures of the base plan were left over from the first
       outline: the band between the arrays, the distance from the inner
       corner, the west pin count and the utilization.
     - minor
     - The first three are recomputed from the frozen outline and the
       layout and corrected in the plan. The utilization figures agree
       with the floorplan check at the freeze and stay, and the grade's
       own figure is added.
     - the floorplan check in CI

The reviewer also checked the following and found no fault: the settle
count of the port-reset counts (the crossing bound is still one ring_clk
cycle), the word timing of the elastic buffer, the recomputed figures,
the sustained rate, the SRAMs' minimum period and pulse width, shift
mode, the cell ceiling, and MTBF, which cannot be computed without
metastability data that the kit does not give.

90 MHz grade bench patch
------------------------

The grade's bench is release 1.1's with a patch of its own for the slip
run's relocks (plan, section 90 MHz grade). One reviewer who had no part
in the patch was given the locked bench, the patch, the failing case at
11.111 ns (two slots dropped in six relocks where three are asked for)
and the question of whether the patch weakens any check or stimulus. It
read the bench and the lock search rule, ran the slip run at five ring
periods, and tried lock-search mutants in scratch copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The first version of the patch always took the first offset of a
       pair that locks with the lowest fill, which changed the stimulus at
       13.333 ns too. The relock of 2 extra words at fill 9 was lost,
       where a plain word meets counter word 0 with F = 9 and
       F + 3 - w = 12, so the rule must drop one word and not a slot. A
       lock search that tests F + 3 - w on every word passed all ten runs
       at 11.111 and 13.333 ns, while the locked bench fails it at
       13.333 ns.
     - serious
     - The patch now keeps the locked bench's choice (fill - 7 at a fill
       of 8 to 10, else 3) wherever the prediction lets the pair's second
       relock drop a slot, and chooses by the prediction only where it
       would not. The stimulus at 10.0, 12.5, 13.333 and 15.0 ns is the
       locked bench's, and at 11.111 ns only the first offset changes (2
       words at fill 7 instead of 3).
     - run record grade90-bench: the slip run at five periods, and the
       mutant above caught at 11.111 and 13.333 ns with three other
       lock-search mutants
   * - B2
     - For the third pair, fills 3, 7, 11 and 15 have no first offset
       that lets the second relock drop a slot, and the first version
       then returned 3 without a message. This cannot happen while every
       earlier relock matches the prediction, so no run was weakened.
     - minor
     - A fill from which no first offset drops a slot is now a bench
       error. The run record no longer says that every fill has one.
     - reading of the patch; the error line is in the patch

The reviewer also found that the patch leaves every check as it was,
that the second relocks still drop at counter words 0, 1 and 2, and that
the prediction does not make the comparison circular, because the
measured loss and STATUS.FILL are compared with it on their own. Since
the offsets are chosen so that at least three slots drop, the bar of
three drops now fails only together with a relock that differs from the
prediction.

Release 2.1 spare-cell review
-----------------------------

The plan's section Spare cells was read against the requirements by a
reviewer who had no part in it, with the layout of the spares at hand
for recomputing figures. A second reading of the same two documents
added rows S6 and S8 and the second case of S1. The spare flop's start
state, the tie nets' load, the cover of every cell within 175 um, the
area share, the clock wire of a used spare flop and the ID change were
worked through and held. Nothing in the layout changed after the review.
Every fix below is in the plan's text, for the next metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A used spare flop was to take the clock leaf of the nearest
       register of its domain. Most registers sit behind a clock gate.
       The nearest hclk register to spare_g022_flop0 is read_data[12],
       12 um away, whose leaf clocks only on an AHB read, and the spare
       nearest the hclk reset synchronizer would take the leaf of
       cfg_sweep_interval[9], which clocks only on configuration writes,
       so a new synchronizer stage there would never release hrst_n.
     - serious
     - The plan now gives the flop a leaf of the clock gate whose enable
       it needs, or an ungated leaf for free-running state (or the gated
       leaf with mux0 feeding Q back), which keeps the clock wire at
       163 um at most.
     - a fix's equivalence proof against its patched RTL and a gate-level
       run in which the gate is off, which a fix's sign-off runs
   * - S2
     - The 175 um figure was derived for one nand2_2. Most fixes chain two
       or more spares, and xor2_1 at 175 um costs 0.890 ns alone, so such a
       fix costs 1.0 to 1.1 ns, as much as hclk's worst slack (+1.039 ns).
     - minor
     - The plan states the figure for one NAND2 or INV and gives the cost
       of each kind. A fix on a path with less slack takes a nearer group
       or the buf0 for the long wire.
     - a fix's sign-off timing. Chains and slower kinds were not timed over
       the whole block (listed as open)
   * - S3
     - The plan said that no existing net was routed again. 20 release 2.0
       nets changed, 18 of them among the 94 with met1 over a spare, by a
       met1 jog each, and net710 by a met3 jumper of 20 um.
     - minor
     - The plan's table gives the 20 nets, and the frozen goal bounds the
       rerouted nets.
     - the level's sign-off on its own extraction, and its frozen check's
       nets_rerouted figure
   * - S4
     - The antenna margin of the tie nets was taken from the whole net's
       gate area (4.45 um2). The ratio is taken per piece of metal, and a
       met1 piece on one flop input allows about 82 um.
     - minor
     - Derivation corrected. The routed tie nets have 58 um of met1 at
       most, and every fix runs the antenna check again.
     - the sign-off command's antenna check on this level and on each fix
   * - S5
     - The plan had no rule for a register that sets to 1 (267 sdfstp in
       the design). Tying RESET_B to the domain's reset would make it reset
       to 0.
     - minor
     - Such a register takes two more inverters, on D and on Q.
     - a fix's equivalence proof, which compares reset values
   * - S6
     - A used spare flop's RESET_B was to take the domain's synchronized
       reset. On hclk the synchronizer's last stage is a scan flop whose Q
       passes a scan-mode mux before any RESET_B, so a spare wired to it
       would be cleared during shift.
     - minor
     - RESET_B takes the RESET_B net of the register whose leaf and chain
       the spare joins.
     - our scan shift through every chain, on the fixed netlist
   * - S7
     - Unused spares carry 13,986 stuck-at faults, 3.4% of the block's pin
       faults, which no pattern can test.
     - minor
     - Pattern generation counts spare_g* as tied and unused (plan and
       Integration notes, section Release 2.1).
     - none, since the project makes no test patterns
   * - S8
     - spare_g103_inv1's Y pin lies under the met1 wires of four nets with
       no room for a contact.
     - minor
     - A fix that takes it moves one of those nets first. The spare check
       does not look for such pins (listed as open).
     - none

Release 2.2 review
------------------

Two reviewers who had no part in the change read it. The first read the
bench patch against the locked bench as the earlier patches leave it, and
the patched RTL against the grade's. The second read the requirements, the
plan's sections Metal-only change, release 2.2 and Spare cells and rows S1
to S8, and hunted faults in the five cases below on the layouts, with
scripts of its own. The layout changed while it read, from the first
mapping of bit 1 to the one that gates B1, and it checked both. It found
no fault in the five cases: every input of the four used spares is driven
and the tie net keeps its other pins, ``_08805_`` and ``_08878_`` were the
old D nets and net38569 equals ``word_addr == 0`` over all 1,024 values,
read_data keeps its reset and the four-state run with the new ID passes
(and fails with the old one), SCD, SCE and the chain list are unchanged,
and li1 and every layer below it are unchanged in the GDS. Its own
equivalence run told release 2.1's netlist from the patched RTL at
``ahb_hrdata[0]``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bench patch that changes more than the expected ID value, or an
       ID check that now runs against the wrong value. The patched bench
       differs from the grade's in one line (the ID constant), and the
       patched RTL in one line. The ID checks that run against 4B530002
       are the bring-up read, the read after a write to ID, the reads at
       the first three hclk edges after hrst_n and the read during
       port_rst_n. No other check uses the constant, and both patches
       apply with no offset or fuzz.
     - none found
     - none
     - the bench on the patched copy (sign-off's bench item, every run
       passes); with the grade's RTL in the same copy, exactly the seven
       ID checks fail
   * - T1
     - The first mapping of bit 1 hung the a31oi_1 ``_29571_``'s output
       on 92 um of wire to a spare. Its slew at ss was 0.724 ns by
       sign-off (0.77 ns by the flow's timer), over the constraints'
       0.5 ns, and none of the change's scripts looked at slew.
     - serious
     - Bit 1 now gates the gate's B1 input, which a buf_4 drives. The
       metal-only flow checks the slew of every pin on the change's nets
       at ss after the route, and the plan gives the rule.
     - sign-off's electrical check; ``make eco2-slew-check`` and its bad
       case, which routes the first mapping and must fail on that output
   * - T2
     - The plan's hold fallback (an inverter pair in front of read_data[0])
       would cost setup one for one, because the pin's worst hold and
       setup paths share every cell from ``_29498_`` to the pin, and the
       inverters it named are beyond the stated distance.
     - minor
     - The plan states that hold has margin (+0.654 and +0.460 ns at ff),
       that a delay would go on the hold path's own branch, and which
       spares would serve.
     - the level's sign-off hold at ff
   * - T3
     - No check in the repository showed that li1 and the layers below it
       are unchanged. The frozen table holds via4 and met5 and compares
       cells, not shapes, and the mask list had no make rule.
     - minor
     - The mask list compares the two GDS files layer by layer and fails
       if a layer below mcon changed, with a bad case that moves one li1
       shape.
     - ``make eco2-mask-check`` and ``test-eco2-mask-check`` in the
       level's own checks
   * - T4
     - The spare-cell check did not know the used spares, so it failed on
       release 2.2's layout, and its reach counted used spares as free.
       Counting free spares only, 597 cells near spare_g022 have no free
       INV within 175 um (272.3 um at worst) and 579 no free NOR2.
     - minor
     - The check reads the change's used-spare list, holds every other
       spare tied and open, and gives the reach of the free spares
       apart. The plan and the README state the loss of reach.
     - ``make eco2-spare-check`` and its bad case, a used spare left with
       a tied input
   * - T5
     - The plan said that the new gates only add delay to hold paths, but
       the decode reaches read_data[0] through one NOR2 and that path's
       hold at ff fell from +0.946 to +0.723 ns. Two figures had no source
       in the project's outputs, and the timing script's endpoints were
       fixed to the first mapping's nets.
     - minor
     - Plan text corrected, the figures taken from the flow's final
       report, and the endpoints read from the change list.
     - ``make eco2-paths``
   * - T6
     - The frozen run and a comment of the sign-off configuration were of
       the first mapping.
     - minor
     - The level's sign-off ran again on the current layout, and the
       comment names the two nets that lose a pin.
     - the level's sign-off run (frozen, goals)
   * - T7
     - The Integration notes tell pattern generation to count every cell
       named spare_g* as tied and unused, but from release 2.2 four of them
       are on the ID read path. A reference to a release 2.2 section had no
       section.
     - minor
     - Section Release 2.2 of the Integration notes lists the used spares
       as exceptions and asks for patterns from release 2.2's netlist.
     - none, since the project makes no test patterns
   * - T8
     - The requirements put an ECO's RTL and test changes in eco/, and
       release 2.2's patches were in eco2/. The bench patch is not in the
       lock, as the earlier bench patches are.
     - minor
     - The patches moved to eco/, next to release 1.1's, and the stage
       scripts stay in eco2/. The bench patch stays outside the lock,
       reviewed as row R1.
     - the lock check, the bench on the patched copy
   * - T9
     - The AHB test with delays did not run on release 2.2, although the
       change sits on the AHB read path.
     - minor
     - Release 2.2's own checks run it on releases 1.1 to 2.2 and on the
       patched RTL.
     - ``make ahb-pipeline-releases`` and ``eco2-ahb-rtl``

Kayagum-SAR implementation plan
===============================

Kayagum-SAR is one node of a slotted ring on the backplane of an
industrial chassis. Every ring_clk cycle one 128-bit word passes through
it, and four words make a slot that carries one 64-byte cell. The node
forwards slots on a fixed-latency transit path, removes the cells that
are addressed to it into a reassembly buffer, and fills empty slots with
cells cut from the packets that the MAC sends. Each line card's switch
chip carries two instances, one per counter-rotating ring.

The block is built flat, as one hardened level ``kayagum_sar`` in
sky130hd, with ten SRAM macros. What the block does at its ports and
registers is in the interface specification. This plan covers how it is
built: clocks and modes, units, memories, floorplan, power and hold.

Levels and modes
----------------

We harden one level. At about 35,000 cells and ten macros a flat layout
runs in minutes, and a partition boundary would add the hold-critical
boundary paths that the block must own. There are two modes, ``func`` and
``shift``. Scan capture is not signed off.

========  ===========  ======================================================  =====
Clock     Period (ns)  Source and use                                          Mode
========  ===========  ======================================================  =====
ring_clk  13.333       chip clock generator, main clock, all SRAMs, transmit   func
hclk      26.666       same generator, ring_clk divided by 2, edges aligned    func
rx_clk    13.333       forwarded by the deserializer, asynchronous              func
port_clk  16.0         MAC, asynchronous                                       func
scan_clk  50.0         tester, replaces all four clocks                        shift
========  ===========  ======================================================  =====

ring_clk and hclk are timed as related clocks. Every other pair is
asynchronous and every crossing between them goes through a synchronizer
or a Gray-pointer FIFO. Each functional clock passes a ``clock_mux`` at
its root, selected by ``scan_mode``. In shift mode the mux outputs carry
the generated clocks scan_ring_clk, scan_hclk, scan_rx_clk and
scan_port_clk, and the functional paths between these trees are bounded
as crossings, because the scan flops check their data pin whatever
scan_en is.

Each domain has its own active-low reset, synchronized on assertion and
on release. A domain's registers therefore change only on its own clock
edge, and a neighbouring domain that reads them directly (hclk
configuration into ring_clk logic) sees only timed changes. Both sides of
every crossing are reset while either domain is.

Units
-----

The units and their interfaces are described in the unit interfaces
document. ``NUM_DEST`` sets the number of destination queues (16 to 32).
The first synthesis at 32 gave 30,517 standard cells and 11,739
flip-flops, against the 35,000 cells that the requirements estimate.
Cutting queues would take the design further from that figure, so
``NUM_DEST`` stays at 32, and the planned size is corrected to about
31,000 cells before scan. The flip-flops are more than the plan's 7,000,
mainly from the elastic buffer (2,360), the counters (about 2,500) and
the staged cells (1,600 in insert_stage and slot_access). The transit path has three registers after the elastic-buffer
read: classify, access and transmit. The limit is five, so two stages
remain in reserve for timing.

The hardest unit is ``slot_access``, whose decision on word 0 must
resolve in one ring_clk cycle: empty bit, token, credit, staged-cell
state and the steering of the whole 128-bit word. The flags that it needs
are registered with word 0 in ``slot_classify``, and the CRC changes for
the token and monitor bits are constant XORs, because the CRC is linear.
The second hardest is ``ras_context``, which reads, updates and writes a
context within one slot, with a bypass for consecutive cells from the
same source and class.

Memories
--------

==============  =================================  =========================================
Instance        Macro                              Use
==============  =================================  =========================================
u_seg_data0..3  sky130_sram_2kbyte_1rw1r_32x512_8  segmentation buffer, 128 cells, bank i
                                                   holds bits 32i+31:32i
u_seg_link      sky130_sram_1kbyte_1rw1r_32x256_8  queue links (0 to 127), sequence numbers
                                                   by destination and class (128 to 255)
u_ras_data0..3  sky130_sram_2kbyte_1rw1r_32x512_8  reassembly buffer, same map
u_ras_context   sky130_sram_1kbyte_1rw1r_32x256_8  contexts by source and class (0 to 127),
                                                   cell links (128 to 255)
==============  =================================  =========================================

Port 0 of every macro writes and port 1 reads. Read data appears after
the falling edge, so it is registered by the macro on the next rising
edge, which leaves half a cycle for the wire. A port does one access per
cycle, so a 256x32 macro gets at most four reads and four writes per
slot. The macros have typical Liberty only, so every figure that rests on
them is an estimate. Their contents survive ring_rst_n and start unknown,
so contexts and sequence entries carry valid bits in flip-flops, and the
free lists are flip-flop bitmaps.

Floorplan
---------

The die is an L: its bounding box less the south-east quarter, which the
SerDes takes and which holds no cell, wire, pin or supply grid.
Utilization counts standard cells with taps plus macros over the L-shaped
core.

The ten macros take 2.66 mm2 (eight of 683.1 x 416.54 um and two of
479.78 x 397.5 um). With about 0.5 mm2 of standard cells at 45%, the
core is 7.0 mm2, so the first bounding box was 3,300 x 2,840 um with a
notch of 1,650 x 1,420 um. The flow derives the outline from the target
utilization, the cell area, a 30 um margin for the supply ring and a 20
um step.

The outline was frozen with the RTL (see RTL freeze below). Synthesis
gives 413,363 um2 of standard cells. The scan swap, the port buffers, the
scan_en tree and design repair bring this to 633,800 um2 on the legalized
placement, and the 58,209 taps add 72,831 um2. With the macros that
gives a bounding box of 3,500 x 3,020 um with a notch of 1,750 x 1,510
um, a 7.53 mm2 L-shaped core, and 44.8% utilization of the L after
legalization. The clock trees and the repairs raise it to 45.5% at the
end of the flow.

A 2 x 2 array with 60 um channels between its macros and to the core
edges takes 60 + 683.1 + 60 + 683.1 + 60 = 1,546 um by 60 + 416.5 + 60 +
416.5 + 60 = 1,013 um. The segmentation array sits in the south-west
corner and the reassembly array in the north-west corner. In the frozen
floorplan their macros stand 1,032 um apart, which leaves a band of 912 um
between the two arrays' channels for the port logic and the 167 west
pins.
The two 256x32 macros sit in the west half of the north-east quarter by
the inner corner, next to the queue and context logic. Macros are
allowed in R0, MX, MY and R180 only, so their met4 supply pins stay
vertical, and each is turned so that its din0 and dout1 sides face the
logic that uses them.

============================  ===============================================
Pins                          Edge
============================  ===============================================
rx_*                          horizontal notch edge
tx_*                          vertical notch edge
ring_clk, hclk, scan_clk,     vertical notch edge, by the inner corner
ring_rst_n, hrst_n
port_clk, port_rst_n,         west, in the band between the arrays
s_axis_* (lower), m_axis_*
(upper)
ahb_*, scan_*                 north
============================  ===============================================

Signals route on met1 to met4. The supply grid uses met4 vertical and
met5 horizontal straps with a core ring on met4 and met5 that follows
the L. met5 straps cross the macros and join their met4 supply pins, and
met4 straps stay clear of the macro pin spans in the channels.

Static IR drop is judged with the grid fed from the ring alone, at 5 mW
per macro, against 3% on each of VPWR and VGND.

Clocks and hold
---------------

ring_clk, hclk and scan_clk enter by the inner corner, which is the
middle of the bounding box and 1,750 + 1,510 = 3,260 um (Manhattan) from
the far corners. The 20 macro clock pins hang on the register tree at the
latency of the flops around them, because an early macro clock turns
every address and data pin into a hold repair. hclk is built to the same
latency as ring_clk, within 0.3 ns at every corner. rx_clk serves only
the input register and the write side of the elastic buffer and is kept
shallow, because the receive window is given at the pin. port_clk serves
the west band.

The targets are a skew of 0.6 ns in each domain and an insertion delay of
3.5 ns at most, and we aim at 3.2 ns. Each tree starts at its
``clock_mux``, which stands beside the functional clock pin and drives
one root inverter beside it. The tree below is built of clkinv_16 and
clkinv_8 with a slew of 0.15 ns at the registers at ss, and each clock
gate stands at the middle of its registers, with one inverter root of its
own. A tree cell whose far loads see more than 0.4 ns on the estimates
gets a twin on the same input for those loads, because such a net comes
close to the 0.5 ns slew limit once routed. On the latest ring_clk path
at ss the budget is mux 0.35 ns, root 0.3 ns, trunk and branch levels
1.45 ns, clock gate 0.4 ns, the level below the gate 0.35 ns and the leaf
0.2 ns, 3.1 ns in all.

In shift mode scan_clk drives the ring_clk mux from its pin by the inner
corner, and a clkbuf_16 beside the pin drives the hclk mux and one line
of clkbuf_16 to each of the rx_clk and port_clk muxes, one for each 1,200
um of the way. The lines add about 1.0 ns to rx_clk and 1.2 ns to
port_clk, whose functional trees are about 2.0 ns deep, and the port's
own edge adds 0.06 ns to ring_clk.

The expected hold repairs are the tx outputs (the serializer needs 0.5
ns of hold), the rx inputs, the ring_clk and hclk paths, and the macro
inputs. The budget is 8% of standard-cell area, and hold buffers are
named so that their area can be reported apart.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan. Sixteen
chains are stitched after the first global placement, each inside one
clock domain and ordered by location. No chain ends on a synchronizer's
first stage. The clock gates' test enable is scan_en.

Shift time is set by the longest chain, so the chains are shared among
the domains to make that chain as short as chains inside one domain
allow. Each domain gets one chain, and each further chain goes to the
domain whose chains are then the longest. With the flop counts of the
frozen design this gives the following.

==========  ======  ======  ================
Domain      Flops   Chains  Flops per chain
==========  ======  ======  ================
ring_clk    8,928   11      811 or 812
rx_clk      2,205   3       735
port_clk    777     1       777
hclk        78      1       78
==========  ======  ======  ================

No sharing does better. A longest chain under 812 flops needs 12 chains
for ring_clk, and the four left would give rx_clk two chains of 1,103. A
load of the chains takes 812 scan_clk cycles, 40.6 us at 20 MHz.

Flow
----

The layout is built by make in stages, each a script in
flow/kayagum_sar/ that reads the database of the stage before and saves
its own: floorplan, power grid, scan flops, global placement, chains,
legalization, clock trees, repair, global and detailed routing, the ECO
stage, and fill with the final views. A stage runs again only when the
content of its inputs changes.

The ECO stage works on the routed database. It extracts the layout with
the kit's max rules for setup and min rules for hold, and times func and
shift at ss, tt and ff. When nothing misses it passes the database on
unchanged, which is the normal case. Otherwise it repairs setup at ss,
hold at every corner with cells named hold_buffer_*, slew, capacitance,
fanout and antennas, legalizes only new and changed cells, and routes
again only the nets whose pins changed, in up to three rounds (run
record eco-hold).

RTL freeze
----------

The RTL is frozen at commit 91e974d, whose last RTL change only guarded
three assertions against the reset. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the
record of the run that shows it.

==============================  ==============================================
Measured at freeze              Value
==============================  ==============================================
Standard cells, synthesis       31,801 cells, 413,363 um2
Standard cells, legalized       633,800 um2, and 72,831 um2 of taps
Macros                          2,657,733 um2 (ten)
Outline                         3,500 x 3,020 um, notch 1,750 x 1,510 um
L-shaped core                   7.53 mm2
Utilization of the L            44.8% legalized, 45.5% at the end of the flow
==============================  ==============================================

The figures come from the flow runs of record freeze-outline in runs/.
The floorplan takes the legalized cell area from the setting
cell_area_um2, so a later netlist that moves the legalized utilization
out of the 40% to 50% band fails the floorplan check in CI.

Release 1.1
-----------

Release 1.0 is signed off and its layout is fixed. Release 1.1 fixes three
reset cases as a functional ECO on that layout. The frozen RTL, bench,
constraints and scripts stay as they are, eco/ holds the changes as
patches and a script, and make builds the patched copy and its layout
under build/eco/. The behaviour is given in the interface specification
(sections Resets and Registers). The changes are kept to the registers
that each fix needs, because the input logic of every changed register
is copied into the routed database.

A packet cut by port_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 the port side's count of packets started on m_axis was cleared by
port_rst_n. A packet whose first beat was taken in about the last two
port_clk cycles before the reset could be cleared from the count before
the ring side saw it, so its cells were kept and the packet was sent
again whole after the reset. CNT_OUT_DROP counted a FIFO reset while the
synchronized ``port_open`` flag, held for four cycles, was set, so a
packet that had just closed could be counted too.

In 1.1 the ring side learns of every start and every end before it
decides what to keep.

=====================  ========  ======================  ================================================
Register               Clock     Reset                   Change
=====================  ========  ======================  ================================================
start_count,           port_clk  ring_rst_n only, new    Kept through port_rst_n. Counts a start only
start_gray                       reset_sync on port_clk  for a beat loaded since the last FIFO reset.
end_toggle (new)       port_clk  the same                Toggles when the last beat of a packet is
                                                         taken, under the same condition.
offer_current (new)    port_clk  FIFO read side          Set when the m_axis register loads from the
                                                         FIFO, cleared by the FIFO's reset.
start sync cells,      ring_clk  ring_rst_n only         Were cleared with the FIFO. started_count now
start_seen                                               follows the port side in every cycle.
end and quiet sync     ring_clk  ring_rst_n only         Two-stage sync_cells of end_toggle and of the
cells (new)                                              FIFO read side's live flag.
settle_count (new)     ring_clk  ring_rst_n only         Counts five ring_clk cycles from the first
                                                         cycle that shows the port side's FIFO in reset
                                                         while a rewind is pending, whatever the flag
                                                         does after, and clears when none is pending.
cut_parity (new)       ring_clk  ring_rst_n only         Toggles for each packet counted as cut.
=====================  ========  ======================  ================================================

After a FIFO reset the ring side still drains the cells of packets that
had started and frees them, and the rewind still replays every packet
that had not started. The rewind now also waits for settle_count to
reach five. The port side stops starting packets when its FIFO side
enters reset, no later than the edge at which its live flag clears. The
start count, the end toggle and the live flag each cross through two
stages under the 13.333 ns bound of the crossing constraints, so they can
land two cycles apart (one from the bound, one from a first stage that
resolves late), and started_count is one register further on. The
counts are therefore final four cycles after the flag shows the reset,
and the fifth cycle is margin. The flag is seen low for at least three
cycles of a four-cycle port reset, and the counter keeps counting once it
has started, so a short reset cannot lose its rewind. No port_clk state
can change between two port resets that come before the rewind, because
nothing is written to the FIFO while a rewind is pending.

A packet is open when the parity of started_count differs from that of
the synchronized end toggle and cut_parity together. The rewind counts
it once in CNT_OUT_DROP and toggles cut_parity, so a later rewind of the
same reset does not count it again. The busy hold register, its
synchronizer and the edge detector of 1.0 go away.

A port reset now takes about eight ring_clk cycles more before the
rewind. Nothing changes in normal operation or under ring_rst_n, which
clears both counts, on the port side through a new reset_sync of
ring_rst_n alone on port_clk. It can release one port_clk cycle apart
from the FIFO's reset_sync, which does no harm, because the FIFO is empty
after a ring reset and no beat can be counted in that cycle. The rewind
control and the drop event also change their input logic, since both
take settled.

AHB transfers after hrst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 every register of the slave was reset through reset_sync, so an
address phase sampled at the first or second hclk edge after hrst_n rose
met the slave in reset and was ignored.

In 1.1 the address and data phase registers take a reset of their own,
the OR of the hrst_n pin and the synchronized reset (both active low).
It is asserted by the synchronized reset, on an hclk edge like the
configuration registers that these registers write, so an asynchronous
fall of the pin cannot glitch a write into them. It is released by the
pin. AHB asserts HRESETn asynchronously and releases it synchronously to
HCLK, so the release is timed as an AHB input against hclk (13.3 ns at
most, 0 ns at least), and these registers sample the first address
phase after it. The configuration registers and the rest of the hclk
domain keep the synchronized reset.

=====================  =====================================================
Register               Change
=====================  =====================================================
write_* (five),        Bus side reset. Hold their value while the data
error_first,           phase waits.
error_second
read_data              Bus side reset. Loaded in the address phase as
                       before.
okay_open (new)        Bus side reset. An OKAY transfer is in its data
                       phase.
=====================  =====================================================

``hreadyout`` is low while okay_open is set and the synchronized reset is
still asserted, and in the first cycle of an ERROR response as before.
The synchronized reset releases just after the second edge after the pin
rises, so a transfer sampled at the first edge waits one cycle and lands
at the third edge, and one sampled from the second edge on does not wait.
A read returns the register as loaded in its address phase, which for a
configuration register is its reset value, and the read mux already
forwards the write data of a write in its data phase to the same
register. While the hclk domain is in reset these registers are all
clear, so ``hreadyout`` is high and nothing acts.

The ERROR decision for ring_clk registers now takes the ring_clk domain's
own synchronized reset. In 1.0 it took an hclk copy of ring_rst_n that
entered reset about one hclk cycle after the counters did, so a counter
read could end OKAY with the cleared value. The clocks are related, and
the path from the ring_clk register to the hclk address phase registers
is timed with 13.333 ns. The hclk copy of ring_rst_n then has no load and
is removed.

In functional mode the reset inputs keep their 13.333 ns bound, except
hrst_n, which gets the AHB input budget. In shift mode the four resets
stay as in 1.0. The pin reaches about 40 reset pins through the OR gate,
and at the fast corner their removal checks need about 3 ns of delay, as
the other AHB inputs do.

Scan
~~~~

Every new flip-flop is a scan flop. The ECO splices it into the chain of
its own domain next to its nearest chain neighbour, and it hangs on that
neighbour's clock-tree leaf. Each removed flop's place in its chain is
bridged from its predecessor to its successor. No chain ends on a
synchronizer's first stage, and the chain lengths in section Scan change
by the flops added and removed, which the run record of the ECO gives.

Assertions
~~~~~~~~~~

The RTL's assertions are guarded so that they stay quiet until their
module's reset has been seen asserted, because a synchronizer that
starts at 1 from a random state releases a module that was never reset.

Release 1.2
-----------

Release 1.2 mends four faults of release 1.1 at the ports, as a
functional ECO on release 1.1's layout in the same way. The RTL and model
changes are eco/fix_rtl.patch and the new bench tests eco/fix_bench.patch,
applied after release 1.1's patches, and make builds the copy and its
layout under build/fix/ (level kayagum_sar_eco2). The interface
specification gives the mended rules (sections Segmentation, Token master
and Resets). The 90 MHz grade keeps release 1.1's RTL.

The source of a cell
~~~~~~~~~~~~~~~~~~~~

In 1.1 seg_writer wrote ``NODE_ID`` into the header as it finished a
cell, so a cell cut after hrst_n alone, or before software first wrote
``NODE_ID``, carried source 0 however late it was sent. In 1.2 seg_writer
writes source 0, and slot_access puts ``NODE_ID`` into the staged cell as
it captures it, which is on the decision edge of the slot that the cell
fills. The header CRC is linear, so the ID's CRC columns are XOR-ed into
the CRC field there, beside the source bits. The insertion decision and
the transmit register do not change. The returned-cell test of
slot_classify already compares source with ``NODE_ID`` as the cell comes
back. ``cfg_node_id`` is an hclk register, and the path to the staged
cell is timed with 13.333 ns like its other ring_clk loads. The staging
registers of insert_stage for the source bits lose their loads and go.

The token master
~~~~~~~~~~~~~~~~

=================  =======================================================
Signal or state    Change
=================  =======================================================
token_early        Also true in MASTER_MEASURE while rotation_valid is
                   set, that is, after a regeneration, so a return there
                   before slot R - 1 is removed and counted and starts
                   the 2R removal, as in MASTER_RUN.
token_drop         Also true in MASTER_IDLE, the first slot that the node
                   sends as master.
purge_count        Loaded with 4095 in MASTER_IDLE, so the removal
                   period, that slot included, is 4096 slots, and the new
                   token leaves on slot 4096.
=================  =======================================================

A regeneration moves MASTER_RUN to MASTER_MEASURE without clearing
rotation_valid, and only an early token or the start after a removal
period finds R unmeasured. The early window opens at every start and
closes on slot R - 2 as before, so a token that the regeneration beat by
one slot arrives in slot 1 and is removed. The counts, with the slot that
starts each as slot 0, are:

============================  ==============================  ====================
Count                         Starts on                       New token on
============================  ==============================  ====================
Removal after enable or       the first slot sent as master   slot 4096
ring_rst_n
Removal after an early token  the early token's slot          slot 2R + 1
Time-out, R measured          the last start or accepted      slot TOKEN_TIMEOUT
                              return                          times R
Time-out, R not measured      the start after a removal       slot 4096
============================  ==============================  ====================

A header CRC error in the slot of a start puts it off by one slot, as
before.

CNT_IN_DROP
~~~~~~~~~~~

In 1.1 seg_writer counted an ingress drop when the ingress reset reached
the ring side while it was inside a packet or had a beat waiting. Beats
that s_axis had taken but that were still in the FIFO, or behind its
write pointer's synchronizers, were cleared with the FIFO, and their
packet was lost without a count. In 1.2 the port side counts the packets
that it starts and the ring side those whose last beat it reads, so that
the difference after a port reset is the number of packets lost. A
packet whose last beat seg_writer has read always reaches its queue,
because the finish stage is not reset by the ingress reset.

=====================  ========  ======================  ================================================
Register               Clock     Reset                   Change
=====================  ========  ======================  ================================================
start_count,           port_clk  ring_rst_n only, the    Counts the first beat of every packet that goes
start_gray (new)                 reset_sync of release   into the FIFO, in four bits. Kept through
                                 1.1's m_axis counts     port_rst_n.
start sync cells and   ring_clk  ring_rst_n only         Two-stage sync_cells of start_gray and of
live sync (new)                                          ``fifo_up``, the port side's FIFO flag.
read_count (new)       ring_clk  ring_rst_n only         Counts the last beats that seg_writer reads.
cut_pending,           ring_clk  ring_rst_n only         Armed once per ingress reset. settle_count runs
cut_taken,                                               from the first cycle that shows ``fifo_up``
settle_count (new)                                       low, and two cycles later the difference of the
                                                         counts is taken and read_count catches up.
drop_left (new)        ring_clk  ring_rst_n only         Packets still to count, one a cycle into
                                                         CNT_IN_DROP.
=====================  ========  ======================  ================================================

At most nine packets can be started and not read, eight with a beat in
the FIFO and one whose earlier beats seg_writer has read, so four bits
carry the difference. The port side stops taking beats at the port_clk
edge that clears ``fifo_up``, and start_gray and the flag each cross two
stages under the 13.333 ns bound of the crossing constraints, so the
synchronized count is final one cycle after the flag shows the reset,
and the difference is taken one cycle later. That is at most about
100 ns after port_rst_n falls. The port side cannot take the first beat
of a new packet before the fourth port_clk edge after port_rst_n rises,
at least 112 ns after it fell, and the ring side sees that count one
cycle later, so the difference never takes in a packet of after the
reset. Under ring_rst_n both counts clear, and the FIFO is empty and
takes no beat until both sides are out of reset. The drop event of
seg_writer goes, with its beat_waiting register.

Scan and cost
~~~~~~~~~~~~~

The new flops are scan flops, spliced into their domain's chains as in
release 1.1. The patch adds 32 flops, removes 12 (the ten source bits of
insert_stage's two staging registers, beat_waiting and seg_writer's drop
event), and copies 532 cone cells, most of them the token master's
counters and the CRC columns of the staged cell (run record fix-layout).

90 MHz grade
------------

The 90 MHz grade is release 1.1's function with ring_clk and rx_clk at
90 MHz, hardened as a level of its own, ``kayagum_sar_90``. Its clocks,
port budgets and targets are in the interface specification (section 90
MHz grade). It keeps release 1.1's outline and pins, so that the chip
can take either grade in the same place, and it gets its own placement,
clock trees and routing. The frozen RTL, bench, constraints and scripts
stay as they are, and grade90/ holds the grade's patches and make rules.

Sources
~~~~~~~

make copies the frozen sources to build/grade90/ and applies there
eco/rtl.patch, eco/constraints.patch and eco/bench.patch, which give
release 1.1, and then grade90/grade.patch and grade90/bench.patch.
grade90/grade.patch sets the clocks, setup uncertainties and crossing
bounds in the functional
constraints, which keep the base grade's port budgets, and the periods and the block folder in the
design description. The shift constraints are release 1.1's.

The grade's bench is release 1.1's with grade90/bench.patch, which
changes only how the slip run picks the first offset of each pair of
relocks. The slip phases last a fixed time, so the fill that they leave
depends on the ring period (7 at 11.111 ns, 4 at 13.333 ns). The patched
bench keeps the locked bench's offset wherever its own lock-search
prediction lets the pair's second relock drop a slot, picks another by
the prediction where it would not, and stops with an error where no
offset works (run record grade90-bench). What the bench checks is
unchanged. The sign-off command
adds +period_ns=11.111 from the design description's first clock, and
the bench derives hclk and rx_clk from that period, while port_clk stays
at 16 ns. ``make grade-slip-sweep`` runs the slip test at ring periods of
10 to 15 ns.

Release 1.1's worst setup slack at ss is +1.283 ns (run record
release-1.1), and at placement the worst paths were ring_clk's (run
record place-tx-pins). The grade takes 2.222 ns from every ring_clk
cycle and gives back 0.067 ns of uncertainty, so a one-cycle ring_clk
path with that slack misses by about 0.87 ns on release 1.1's layout
(run record grade90-baseline). Synthesis and repair at the grade's
periods worked on these paths, and the grade's first layout met timing
at sign-off with no RTL change (run record grade90-layout). The grade's
RTL is therefore release 1.1's, and node transit stays at three ring_clk
cycles.

A later RTL change for speed would be a patch of its own,
grade90/rtl.patch, which make applies after the others when it exists.
It must keep the function and the following targets:

* Node transit stays at three cycles, because the specification promises
  release 1.1's behaviour cycle for cycle. A patch that spends one of the
  two stages in reserve (section Units) must change the interface
  specification and the integration notes with it.
* The slot access decision still resolves in one ring_clk cycle.
* The context update still completes within one slot.

Where every register stays, the grade's RTL is proved equivalent to
release 1.1's. Where a register moves or is added, the locked bench at 90
MHz shows the function instead, and its transit figure shows the
transit.

Synthesis
~~~~~~~~~

Synthesis runs the frozen script on the grade's copy with the grade's
functional constraints, so it maps for the 90 MHz periods. The cell count
must stay under the locked ceiling of 70,000 standard cells, against
32,076 for release 1.1. The netlist is proved equivalent to the grade's
RTL, as at the other levels.

Layout
~~~~~~

The grade has a block folder of its own, flow/kayagum_sar_90, on the flow
library in flow/lib/. Its setup runs the base grade's setup and then the grade's own
settings, and each stage runs the base grade's stage script unless the
grade has its own. The folder therefore holds only what differs, which at
the start is nothing, and the layout is built under build/grade90/flow.

The floorplan keeps release 1.1's outline, a bounding box of 3,500 x
3,020 um with the 1,750 x 1,510 um notch, and its pins. The grade leaves
cell_area_um2 at the figure of the RTL freeze, so the floorplan derives
the same outline, and the pins follow the same settings. Macro places and
channels follow the data flow as in the base grade (section Floorplan).
A netlist that grows for speed must still keep the legalized utilization
of the L inside the 40% to 50% band of the floorplan check. At 50% the
7.53 mm2 core takes 3.77 mm2, which leaves about 1.03 mm2 for standard
cells after the macros (2.66 mm2) and the taps (0.07 mm2), against 0.63
mm2 at freeze. Placement, clock trees, routing and repair are new. On the
grade's placement the floorplan check gives 44.9% of the L.

Static IR drop is judged as in the base grade, from the ring alone,
against 3% on each rail. Release 1.1 shows 0.86% on VGND and 0.77% on
VPWR at 5 mW per macro (run record release-1.1). The grade switches 20%
faster and takes 6 mW per macro, so its drop is higher. Sign-off of the
grade's layout gives 1.03% on VGND and 0.92% on VPWR.

Clocks
~~~~~~

The clock plan is the base grade's (section Clocks and hold), with the
same roots, inverter trees, clock gates and hclk delay line, and we
again aim at an insertion delay of no more than 3.2 ns. The tree builder
places and sizes the gates of the grade, its tree cells take a smaller
load, and scan_clk drives its lines without a shared buffer (section
Layout results). The ring ports show what the shorter period leaves. The
transmit budget counts from the mean ring_clk arrival at the block's
registers, so a tx register at the mean latency has the period less the
setup uncertainty and 5.3 ns from its clock pin to the pin, and a
register later than the mean loses the difference. The receive window is
given against rx_clk at the pin, so the path from the pin to its
register has the period less the setup uncertainty and 4.7 ns, plus
rx_clk's own insertion delay L_rx. L_rx helps setup there and adds as
much to the hold repair of the rx inputs.

=====================================  =================  =================
Path, before OCV                       75 MHz             90 MHz
=====================================  =================  =================
tx register clock pin to pin, setup    7.633 ns           5.478 ns
tx register clock pin to pin, hold     0.55 ns at least   0.55 ns at least
rx pin to register, setup              8.233 ns + L_rx    6.078 ns + L_rx
rx pin to register, hold               L_rx - 0.55 ns     L_rx - 0.55 ns
                                       at least           at least
SRAM read, falling edge to register    6.267 ns           5.222 ns
=====================================  =================  =================

The rx figures leave out the register's own setup and hold times. With
the base grade's rx_clk tree (1.98 ns mean at ss, Integration notes,
section Clocks) the receive path has about 8.06 ns. Hold is unchanged,
because the minimums and the hold uncertainty do not scale.

The latency does not come out of the block's own ring budgets, but we
keep the 3.2 ns aim for three reasons. OCV takes 5% of each clock path
that launch and capture do not share, up to 0.16 ns on each side at 3.2
ns, now out of a shorter period. A deeper rx_clk tree costs hold buffers
on all 129 rx inputs. The chip balances its own trees against the
block's insertion delay, so a deeper tree moves its balance points away
from those of release 1.1.

The SRAMs give read data after the falling edge, so the macro's output
delay, the wire and the setup of the register behind it share half a
cycle less the setup uncertainty, 5.556 - 0.333 = 5.222 ns at 90 MHz. The
macros' typical Liberty gives at most 0.529 ns from the falling edge to
dout1, which leaves 4.694 ns for the wire and the register, but the
figure rests on the typical view alone. The half cycle assumes a 50% duty
cycle on ring_clk, as the constraints do, and every 1% of duty error
takes 0.111 ns from it (Integration notes, section Release 2.0, the 90 MHz grade). The
macro clock pins stay on the register tree at the latency of the flops
around them.

Crossings
~~~~~~~~~

Every crossing keeps its scheme. Gray pointers and level signals pass
two-flop sync_cells, FIFO and elastic-buffer words are read only once a
synchronized pointer shows them written, and each domain's reset passes
its own reset_sync, except at the AHB slave's bus side, which leaves
reset with the hrst_n pin since release 1.1. The crossing bounds in the
functional constraints become 11.111 ns, the shorter period of each
pair, and so does the bound on the three asynchronous resets. The settle count of release 1.1 rests
on that bound being one ring_clk cycle, which still holds, so five cycles
still cover the port-reset counts. A sync_cell's first stage on ring_clk
now has about 11.1 ns instead of 13.3 ns to resolve, less its own delay
and the second stage's setup. MTBF is not computed, in either grade,
because the kit gives no metastability data for its flops.

Sign-off
~~~~~~~~

The grade is signed off as the level kayagum_sar_90, with the grade's
locked limits. Its [frozen] table starts from release 1.1's final DEF
and keeps ports, pins, pin order and outline, but not placement or clock
trees. ``make signoff`` builds and signs off the three levels in turn
(kayagum_sar, kayagum_sar_eco1 and kayagum_sar_90) and runs the
project's own checks on each final layout. For the grade it also
compares the grade's abstract with release 1.1's, which must have the
same pins, layers and shapes.

Layout results
~~~~~~~~~~~~~~

The grade's first layout met timing at sign-off with no RTL change (run
record grade90-layout). The layout of release 2.0 (run records
grade90-candidate and release-2.0) has the clock stage below and lets timing repair aim
at 0.25 ns of setup margin on the flow's timer, which reads setup at ss
about 0.23 ns worse than sign-off. Sign-off gives it a worst setup slack
of +0.443 ns at func ss, on the payload CRC path from the ingress
FIFO's read pointer into seg_writer's CRC, and a worst hold slack of
+0.125 ns at ff.

The grade's clock stage has a script of its own. The clock gates are
free while the tree is built, so that the builder places and sizes them
with the tree, and each tree cell drives at most 26% of its capacitance
limit, which keeps every trunk edge under the 0.4 ns at which the stage
splits a net. On the grade's first layout the twins of such splits ran
whole branches up to 0.3 ns early, and 103 to 152 leaf nets then needed
a clkbuf_4 delay cell. None does now. The scan_clk pin drives the lines
to the rx_clk and port_clk muxes and the hclk mux directly, without the
shared buffer of the base grade, which takes 0.15 ns off rx_clk and
port_clk in shift mode and adds 0.08 ns to ring_clk. On the routed
layout of release 2.0 the largest insertion delay is 3.097 ns
(ring_clk, shift, ss), within our aim of 3.2 ns, ring_clk's skew at ss is
0.268 ns and the ring_clk to hclk gap 0.043 ns (run records grade90-clock
and release-2.0).

Spare cells
-----------

Release 2.1 is release 2.0's routed layout of the 90 MHz grade with groups
of spare cells in its fill sites, signed off as the level
``kayagum_sar_90_eco1``. Every cell of release 2.0 keeps its place, and
the clock trees, outline, pins and function stay. A later fix can then
rewire spares in the metal and via layers alone.

Each group has a tie cell, ten gates and a scan flop, named
``spare_gNNN_<role>``. The tie cell drives the nets ``spare_gNNN_hi`` and
``spare_gNNN_lo``, which hold every input of the group, and no spare
output is connected. A group takes 103.85 um2, and the groups are spread
so that every standard cell has a spare of each kind within 175 um
(Manhattan, centre to centre).

=====  ========  ==============  ==========
Role   Cell      Inputs tied to  Area (um2)
=====  ========  ==============  ==========
tie    conb_1    (drives both)   3.75
inv0   inv_2     LO              3.75
inv1   inv_2     LO              3.75
nand0  nand2_2   HI              6.26
nand1  nand2_2   HI              6.26
nor0   nor2_2    LO              6.26
nor1   nor2_2    LO              6.26
mux0   mux2_2    HI              11.26
aoi0   a21oi_2   HI              8.76
xor0   xor2_1    HI              8.76
buf0   buf_4     LO              7.51
flop0  sdfrtp_1  LO              31.28
=====  ========  ==============  ==========

Sizing from two fixes
~~~~~~~~~~~~~~~~~~~~~

Neither fix below is planned, but we worked both through the grade's final
layout to size the groups. The smallest fix we expect is a new ID value
for the 90 MHz grade, whose ID register reads 0x4B530001 as in release 1.1
(Integration notes, section Release 2.0, the 90 MHz grade). We take
0x4B530002, the next number, which clears bit 0 and sets bit 1. 0x4B530003
would change bit 1 alone and save two cells, but both fit in one group.
The read mux feeds the D pins of ``u_ahb_regs.read_data[i]``, which load
only on a read, so each changed bit needs a gate at its D pin and a net
that is true exactly when ``word_addr`` is 0 (no counter hits there). The
grade's final netlist has that net. ``net38569`` (inv_6 ``rebuffer38569``)
depends on ``ahb_haddr[11:2]`` alone and equals the decode on all 1,024
values of those bits. Random simulation of the netlist (three seeds of
4,096 patterns, 802 ID reads) shows the old D value 1 on bit 0 and 0 on
bit 1 at every ID read (spares/plan/id_decode.py).

============  ===============  ========================  ==========
D pin         Driven by        New D                     Spares
============  ===============  ========================  ==========
read_data[0]  o41a_1 _29498_   NOR(NOT old, decode)      inv0, nor0
read_data[1]  a31oi_1 _29571_  NOT NOR(old, decode)      nor1, inv1
============  ===============  ========================  ==========

The xor0 and mux0 of a group could do the same, bit 0 as XOR(old, decode),
because old is 1 on every ID read, and bit 1 as the MUX2 with A1 left on
HI. Group spare_g022, 87 um from the AHB registers, serves the change. Its
longest new wire runs 97 um from nor0 to read_data[0]/D, and the new wires
add 432 um in all (spares/plan/id_fix.py). Timed with sign-off's SPEF at ss and each new wire as
0.153 fF/um (spares/plan/id_trial.tcl), the worst path to read_data[0] (from
ahb_haddr[4], hclk) drops from +1.606 to +0.939 ns and the one to
read_data[1] from +1.748 to +1.057 ns. Hold on both pins improves, and the
block's worst setup slack stays +0.443 ns.

Release 1.1's patch is the only functional fix so far, and a large one.
Its 167 copied cells of 35 functions and 13 new flops map onto the group's
kinds as below (spares/plan/eco1_spares.py). 80 cells are one spare each, and
the other 87 take two to six, because an OR-AND gate must be built from
NOR, INV and NAND.

======  =============  =========  =============
Kind    Spares needed  Per group  Groups' worth
======  =============  =========  =============
NAND2   105            2          52.5
INV     103            2          51.5
NOR2    91             2          45.5
AOI21   23             1          23
XOR2    15             1          15
MUX2    2              1          2
BUF     1              1          1
Flop    13             1          13
======  =============  =========  =============

The same registers exist in the grade under the same names, so we put each
needed spare at the registers that it feeds and matched spares to needs,
shortest pairs first. 103 of the 353 spares (29%) are found within 175 um
and 168 (48%) within 300 um, and the farthest is 869 um away.

=============================  ======  =============  ========
Part of the patch              Spares  Within 175 um  Farthest
=============================  ======  =============  ========
AHB slave and ahb_hreadyout    61      34             403 um
Port-reset synchronizer flops  2       2              151 um
ras_egress rewind and counts   290     67             869 um
=============================  ======  =============  ========

A fix of that size can therefore be done with spares only in part. One
group lies within 175 um of the AHB registers' centre, while their part
needs 24 NAND2. The ras_egress registers are spread over 1.2 mm of the
band at y = 1,790 to 1,950 um, and their 290 spares (42 groups' worth of
INV, with 10 of the 13 flops) would come from up to 0.9 mm away. Half of
them lie beyond 363 um, and a spare at 300 um already costs a ring_clk
path 0.73 ns on the median and up to 3.8 ns (section Distance), against
ras_egress's worst slack of +1.777 ns. About a third of the patch could be
done in metal, and the rest, mainly the rewind and keep logic of
ras_egress, needs base layers, as release 1.1 did. One to three groups lie
within 175 um of each part's centre, so the spares serve fixes of one to a
few tens of cells, such as the ID change.

The two fixes give the mix. NAND2, INV and NOR2 are used in about equal
numbers and AOI21 and XOR2 at a quarter of that or less, so a group has two
of each of the first three and one of the others. MUX2 and BUF were rare
in the patch, but one of each stays, the MUX2 for a select by a decode and
the buf_4 to drive a wire longer than the stated distance. One flop in
eleven cells is more than the patch's one in 27, but a flop is the only
way to add state in metal.

Distance
~~~~~~~~

A fix that takes a spare at distance d adds up to 2d of wire to a path, d
to the spare and d back, plus the spare's own delay. Fitted against the
routed lengths of 32,582 nets of the grade's final layout, sign-off's SPEF
at ss, extracted with the kit's max rules, gives met2 0.153 fF/um and 1.66
ohm/um (spares/plan/wire_rc.py). The flow's estimates read the same rules, not
the technology LEF's 0.078 fF/um. At 175 um the wire resistance adds about
10 ps, and the cost is mainly the 2 x 175 x 0.153 = 53 fF that the path's
driver and the spare must charge. From the ss Liberty tables, a nand2_2 at
175 um costs 0.443 ns behind a buf_4 and 0.899 ns behind a nand2_1
(spares/plan/wire_cost.py).

The grade's worst setup slack at ss is +0.443 ns, on ring_clk. Of the
8,928 ring_clk D pins that sign-off times, 55 have less than 1.0 ns and
3,473 less than 3.5 ns (spares/plan/ring_endpoints.py). We put a spare
nand2_2 in front of each of these 3,473 D pins at distances of 0 to
300 um and timed the block with sign-off's SPEF at ss
(spares/plan/trial_spacing.tcl).

========  ===========  ============  =========================
Distance  Median cost  Largest cost  D pins with slack below 0
========  ===========  ============  =========================
0 um      0.131 ns     0.582 ns      0
75 um     0.305 ns     1.543 ns      23
150 um    0.424 ns     2.192 ns      41
175 um    0.490 ns     2.518 ns      53
200 um    0.547 ns     2.820 ns      67
300 um    0.734 ns     3.764 ns      243
========  ===========  ============  =========================

At 175 um, 8,875 of the 8,928 ring_clk D pins (99.4%) keep positive slack
with a spare at the full distance. The 53 that do not are 35 in
seg_writer, 11 in seg_queues, 3 in slot_classify, 2 in dest_counters, 1 in
ras_writer and 1 in context, all with less than 2.3 ns today. The trial
puts each spare in and takes it out again, and the netlist does not come
back exactly, since a pin tried twice read up to 0.066 ns more slack the
second time, so a pin tried after another pin of its net can read
slightly off, and these counts are estimates. A shorter
distance saves few of them, 41 at 150 um for 30% more groups (section
Area) and still 23 at 75 um, so a fix on those paths needs base layers or
a repair of the path whatever the distance. hclk (+1.039 ns), port_clk
(+3.17 ns) and rx_clk (+3.91 ns) have more slack than the median cost. We
therefore state 175 um. A spare there costs 0.49 ns on the median, and
behind a drive-4 cell, such as the group's buf_4, it costs 0.443 ns, just
the worst slack.

The figure holds for one NAND2 or INV. The slower spares cost more at the
same distance. Driving 175 um of wire and a D pin (28.5 fF) from a 0.3 ns
slew, the ss Liberty gives 0.345 ns for nand2_2, 0.568 ns for nor2_2,
0.635 ns for a21oi_2, 0.794 ns for mux2_2 and 0.890 ns for xor2_1. Most
fixes also chain two or more spares, as the ID change does (inv0 then
nor0, 0.667 ns for 201 um of new wire). At 175 um an xor0, or a chain of
two spares, costs 1.0 to 1.1 ns, as much as hclk's worst slack. A fix on
a path with less slack than that takes a nearer group, or drives the long
wire with the group's buf0, and its sign-off run decides. We did not time
chains or the slower kinds over the whole block.

Area
~~~~

The groups must stay between 1% and 3% of release 2.0's standard-cell area
without taps, 695,996 um2, which allows at most 201 groups. Diamonds of
radius 150 um cover the core less the macros with at least 108 groups, and
the macros' halos, the L's edges and a group's own spread of up to 48 um
need more.

==================  ======  ==========  =====  =================
Stated distance     Groups  Area (um2)  Share  Hold-buffer share
==================  ======  ==========  =====  =================
none (release 2.0)  0       0           0      1.38%
175 um              189     19,628      2.82%  1.34%
150 um              245     25,443      3.66%  1.33%
==================  ======  ==========  =====  =================

The 175 um layout has 185 groups from a cover of radius 150 um and 4 added
where a cell was still farther than 175 um. The 150 um row comes from the
same script with a cover of radius 135 um. The hold buffers (1,599 cells,
9,623 um2) stay far under the 8% budget, and the spares add 0.26 points to
the utilization of the L.

Ties and states
~~~~~~~~~~~~~~~

The HI net reaches the NAND2, MUX2, AOI21 and XOR2 inputs and the LO net
those of the INV, NOR2, buf_4 and flop. A tie net's farthest pin is 17 to
19 um from the conb_1 on the median and 48 um at most
(spares/plan/tie_nets.py).

=====  ====  =============  ======================  =================
Net    Pins  Pin load (fF)  With wires to each pin  conb_1 limit (fF)
=====  ====  =============  ======================  =================
HI     12    47.0           104.9                   1,790
LO     12    42.0           100.5                   1,921
=====  ====  =============  ======================  =================

conb_1 has no timing arcs, so capacitance is its only limit, and every tie
net stays under 6% of it. The conb_1 pins declare no diffusion, so a tie
net's metal counts against its gates alone. The antenna ratio is taken
for each piece of metal that is joined to gates while the layer is made,
so a met1 piece on a single flop input (0.144 um2 of gate) may be about
82 um long at the kit's side-area ratio of 400. The routed tie nets have
at most 58 um of met1, and the sign-off command's antenna check passes. A
fix that cuts a tie net leaves pieces on fewer pins, so every fix runs the
antenna check again.

The flop's RESET_B is held low, so Q is 0 from the start and the
four-state reset run sees no unknown. Its CLK is held low, so it is on no
clock tree and release 2.0's latencies stand. The sign-off command takes
the 189 spare flops, which no clock reaches, and the 1,890 spare gates,
whose outputs are constant and unread, with no setting beyond the frozen
table's exception for spare_g*. Our chain and scan-shift checks take the
spare flops off the chains by name, and fail if a spare flop's clock or
scan enable leaves its tie cell.

A fix that uses a spare flop cuts its pins from the LO net. Its CLK goes
to a leaf of the clock that the new register needs, which is not always
the nearest register's leaf. Most registers sit behind a clock gate (65%
of ring_clk's and 87% of hclk's), and the nearest hclk register to
spare_g022_flop0 is read_data[12], whose leaf clocks only on an AHB read.
A new register that loads under an enable takes a leaf of the gate with
that enable, and a free-running one takes an ungated leaf of its domain
(or the gated leaf, with mux0 feeding Q back to D when the enable is off).
Chosen that way, the new clock wire is at most 163 um. The flop is spliced
into that register's chain next to it (SCD from the predecessor's Q, Q to
the successor's SCD, SCE on the neighbour's scan enable), as release 1.1
did with its new flops. RESET_B takes the RESET_B net of the register
whose leaf and chain it joins, never a synchronizer's stage output, which
is a scan flop itself and would clear the spare during shift. A register
without reset ties RESET_B to HI, and one that sets to 1 (sdfstp, 267 in
the design) uses two more inverters, on D and on Q. Every register has a
spare flop within 83 to 97 um on the median, depending on the domain, and
165 um at most (spares/plan/flop_clock.py). The clkinv_8 leaves on
sign-off's worst ring_clk path drive about 25 fF. 165 um of wire and the
pin add 27.5 fF, which makes such a leaf about 47 ps later at ss with a slew
of 0.13 ns (15 to 41 ps at ff), so hold on that leaf's other registers,
the skew and the ring_clk to hclk latency gap (0.25 ns on this layout by a
reading without OCV, 0.3 ns allowed) must be checked after the fix with
our clock-target script.

Unused spares are on no chain and drive nothing, so scan patterns cannot
test them. Their 13,986 stuck-at faults are 3.4% of the block's pin
faults, so pattern generation must count spare_g* as tied and unused, or
the coverage figure drops by that much against release 2.0. Used spares
are tested once the patterns are generated again from the fixed netlist
and chain list, and the bench and the proofs see a spare only once a fix
puts it into the netlist. Their equivalence and gate-level runs must
exercise a new flop in cycles where its clock gate is off.

Places
~~~~~~

spares/place_spares.py places the groups on release 2.0's final DEF. Group
centres are points of a 10 um grid outside the macros, their 10 um halos
and the placement blockages. The script takes the centre whose diamond of
radius 150 um holds most uncovered standard cells until every cell is
covered, and then adds a group beside any cell still farther than 175 um
from a spare of some kind. Each cell takes the free site run nearest its
centre. Fill counts as free, and each site under a met1 signal wire counts
as 5 um farther, so that few existing wires run over a spare. conb_1 keeps
one free site on each side, as the flow's placement padding gives it. The
62,229 taps stay, so every well keeps its tap within 14 um.

======================================  =========================
Result                                  Value
======================================  =========================
Cells of release 2.0 moved              0 of 120,214 (fill aside)
Spare cells on sites under met1 wires   162 of 2,268
Signal nets with met1 over a spare      94
Existing nets routed again              20, a jog or jumper each
Tie nets routed                         378
Routed length                           4,015,983 to 4,031,154 um
Farthest cell from a spare (flop0)      174.0 um
======================================  =========================

The figures come from the script's log, the layout's reports and
spares/check_spares.py on the final DEF of ``make spare-layout``. The
router moved 20 existing nets, 18 of them among the 94, each by a short
met1 jog or, on net710, a met3 jumper of 20 um, and the level's sign-off
times the layout from its own extraction. One spare output,
spare_g103_inv1's Y pin, lies under the met1 wires of four nets with no
room for a contact, so a fix that takes it must move one of them first.
The spare check does not look for such pins.

Group table
~~~~~~~~~~~

spares/spare_table.py writes the Spare-cell groups document from the final
layout's DEF (``make spare-table``), with the DEF's SHA-256 in its header.
It lists every group's centre, outline and cells in role order. The next
metal-only fix takes its groups from this table, the nearest to the
registers that it changes, as the ID change above took spare_g022. A spare
is free while all its inputs are on its own group's tie nets and its
output drives nothing, and the fix's run record names the spares that it
takes.
The scripts in spares/plan/ make every figure of this section from the
built layouts and sign-off reports of releases 1.1, 2.0 and 2.1, and
``make spare-plan-figures`` reruns them in about five minutes into
build/spares/plan/. It runs outside CI and ``make signoff``.

Metal-only change, release 2.2
------------------------------

Release 2.2 is the first fix that uses the spares. From it on, the 90 MHz
grade's ID register reads 0x4B530002, so that software can tell the two
grades apart (Interface specification, section Registers). It is release
2.1's routed layout with four spare gates of group spare_g022 rewired,
signed off as the level ``kayagum_sar_90_eco2``. Every cell, the fill, the
taps, the clock trees and the abstract stay as release 2.1 drew them. The
75 MHz grade and the earlier releases keep 0x4B530001.

The logic
~~~~~~~~~

The RTL change is one line of eco/id_rtl.patch, the ID constant of the AHB
slave, applied after the grade's patches. The read mux feeds the D pins of
``u_ahb_regs.read_data``, whose clock gate opens only on a read, so a gate
in front of a D pin changes what a read returns and nothing else. The new
value clears bit 0 and sets bit 1. Release 2.1's netlist has the decode of
``word_addr == 0`` on ``net38569`` (inv_6 ``rebuffer38569``), which depends
on ``ahb_haddr[11:2]`` alone and is true on every ID read and on no other
(section Sizing from two fixes). Elsewhere the decode is 0, so each gate
below passes the old value through unchanged on every other read.

Bit 0 is 1 at an ID read, and its D pin takes NOR(NOT old, decode) from an
inverter and a NOR2. Bit 1 is 0 at an ID read. Its D pin is driven by the
a31oi_1 ``_29571_``, Y = NOT(A1 A2 A3 + B1), and random simulation of
release 2.1's netlist (three seeds, 802 ID reads, as in section Sizing
from two fixes) shows B1 at 1 and A1 at 0 on every ID read. Gating B1 with
the decode, B1 AND NOT decode = NOR(NOT B1, decode), therefore makes Y
equal to 1 on an ID read and leaves it unchanged elsewhere. The
equivalence proof, not the simulation, shows that this holds in every
state.

=================  ============================  ===============  ===========================
Pin                New value                     Spare (kind)     Inputs
=================  ============================  ===============  ===========================
read_data[0]/D     NOR(NOT old, decode)          spare_g022_inv1  A from ``_08805_``
                                                 spare_g022_nor1  A from inv1, B from decode
_29571_/B1         NOR(NOT B1, decode)           spare_g022_inv0  A from ``net46229``
                                                 spare_g022_nor0  A from inv0, B from decode
=================  ============================  ===============  ===========================

The D pin of read_data[0] is cut from ``_08805_`` (o41a_1 ``_29498_``),
which now ends on inv1. The B1 pin of ``_29571_`` is cut from
``net46229`` (buf_4 ``rebuffer46526``), which now ends on inv0. Four nets
are new (``eco2_id0_old_n``, ``eco2_id0_d``, ``eco2_id1_b1_n``,
``eco2_id1_b1``), and the decode net gains two loads. The four spares leave
the LO tie net of their group, which keeps its other six pins.
eco2/id_change.tsv holds the change in spare kinds and eco2/choose_spares.py
makes it concrete (section The choice of spares).

Our first mapping of bit 1 put NOT NOR(old, decode) in front of the D pin,
as section Sizing from two fixes had it. It routed the a31oi_1's output
92 um to the spare, and the level's sign-off run failed the slew limit of
0.5 ns at ss on that net (0.724 ns at spare_g022_nor0/A). Every spare is
at least 69 um from ``_29571_``, so a weak gate's output cannot reach one.
The gate's B1 input is driven by a buf_4, which drives the longer wire
within the limit. Bit 0's old net is driven by an o41a_1, whose output
stage drives its 83 um at 0.377 ns. A fix must therefore check the slew of
every net that gains wire, and ``make eco2-slew-check`` does so on the
flow's timer at ss after the route, against the constraints' 0.5 ns. Its
bad case, ``make test-eco2-slew-check``, routes the first mapping again
(eco2/first_mapping.tsv) and must fail on the a31oi_1's output.

The rules of section Spare cells hold as follows. Every input of a used
spare is driven, since an inverter has one input and each NOR2 takes two
signals, so no input is left on a tie net or floating. No flop is used, so
no clock leaf, reset net or chain changes (review rows S1, S5 and S6), and
the read_data registers keep their reset to 0 and their scan paths,
because the change reaches D and never SCD or SCE. INV and NOR2 are the
kinds whose cost section Distance gives. The slower kinds (XOR2, MUX2) could
do bit 0 or bit 1 in one cell but are left for a path with more slack. The
choice script tests every pin that the change connects for a free met1
landing, so a pin with met1 over it, such as spare_g103_inv1's Y, is
passed over (review row S8).

The choice of spares
~~~~~~~~~~~~~~~~~~~~

``make eco2-choose`` runs eco2/choose_spares.py on release 2.1's final DEF.
For each cell of the change, in file order, it ranks the spares of that
kind by distance from their centre to that of the flop or gate that the
cell feeds, and it takes the nearest one that is free and whose pins can be
reached. A spare is free while its inputs are on its own tie net and its outputs drive
nothing. A pin can be reached when a contact fits on its li1 shape with the
met1 pad of the kit's L1M1_PR at met1 spacing from every other net's met1,
the cells' met1 obstructions and the power rails. The script writes why it
passes over each nearer spare. It wrote:

.. code-block:: text

   bit0_inv: spare_g022_inv1, 73.4 um from u_ahb_regs.read_data[0]$_DFF_PP0_
   bit0_nor: spare_g022_nor1, 80.8 um from u_ahb_regs.read_data[0]$_DFF_PP0_
   bit1_inv: spare_g022_inv0, 70.7 um from _29571_
     passed over spare_g022_inv1 at 69.3 um: taken by bit0_inv
   bit1_nor: spare_g022_nor0, 92.5 um from _29571_
     passed over spare_g022_nor1 at 76.7 um: taken by bit0_nor

The change takes both inverters and both NOR2 of spare_g022, so the cells
around it lose their nearest free ones. The spare check, given the change's
used-spare list, holds the other 2,264 spares tied and open and gives the
reach of the free ones apart: 658 of 57,975 cells are now farther than
175 um from a free inverter or NOR2, at most 272.3 um from an inverter and
266.6 um from a NOR2, all near the AHB slave. Every other kind keeps its
reach. The next fix there takes spare_g010 or a NAND2 or XOR2 with one
input on HI as an inverter, and its timing decides. The Spare-cell groups
table is now written from release 2.2's layout with the used spares
marked (``make eco2-spare-table``).

``make test-eco2-choose`` asks for an inverter at spare_g103_inv1 and
passes only when the script passes over it because its Y pin has no free
met1 landing. The landing test is a geometric estimate, and the router's
own access is what counts. The script also writes the used spares' pins
and nets, which the spare-cell check reads.

The masks
~~~~~~~~~

The lowest layer that the change needs is mcon, the contact from li1 to
met1. The spare outputs have never been connected, so they have no contact,
and a new contact is the only way onto a cell pin, which is drawn in li1.
Contacts on the cut tie inputs are removed or moved as well. li1 and every
layer below it stay exactly as release 2.1 drew them, and the cells' li1
pads of the new contacts lie inside the pins' li1 shapes.

The router routes the eight changed nets. A net that lost a pin is routed
anew, and the decode net, which only gains two loads, keeps its wires and
gets branches. The global route of the change stays on met1 to met3, but
the detailed router takes a met4 jog of 20 um on ``_08805_`` where met2 is
full, and ``net46229``, routed anew after losing the B1 pin, gives up its
158 um met4 run for met2. A trial route with
met3 as the router's top layer moved every net that has met4 wire (6,026
nets), so the change's detailed route keeps the grade's met1 to met4. The
change therefore uses mcon, met1, via, met2, via2, met3, via3 and met4. Only
via4 and met5, which carry the power grid alone, stay as drawn, and the
sign-off configuration holds them with the frozen table's ``layers`` key.
The mask list, a view of the level, compares the two GDS files layer by
layer. On the working build and in the release run it found 8 of 52 layers changed, mcon to
met4, with an XOR of 0.40 um2 on mcon, 13.6 um2 on met1, 73.9 um2 on met2,
15.1 um2 on met3 and 53.7 um2 on met4, and none below mcon (run records
eco2-layout and release-2.2).

Timing and hold
~~~~~~~~~~~~~~~

The new paths were timed with the flow's timer on the layout's own
extraction, one corner a session (``make eco2-paths``). Bit 0's setup
slack drops by 0.71 ns at ss, because it adds a spare pair and about 80 um
of wire each way. Bit 1's drops by 0.38 ns, since its pair sits on the B1
branch, which had more slack than the path through the gate. The worst
hold path of each pin comes from a counter or status register and gains
the spares' delay, so hold improves or stays. The decode now reaches
read_data[0] through one NOR2, and that path's hold at ff drops from
+0.946 to +0.723 ns, above the pin's worst.

=====  ======  =======  ==============  ==============  ==============  ==============
Mode   Corner  Check    read_data[0]    read_data[0]    read_data[1]    read_data[1]
                        2.1 (ns)        2.2 (ns)        2.1 (ns)        2.2 (ns)
=====  ======  =======  ==============  ==============  ==============  ==============
func   ss      setup    +1.385          +0.678          +1.519          +1.137
func   tt      setup    +4.599          +4.211          +4.682          +4.430
func   ff      setup    +5.889          +5.619          +5.925          +5.722
func   ss      hold     +1.632          +2.186          +1.461          +1.666
func   tt      hold     +0.766          +1.124          +0.769          +0.808
func   ff      hold     +0.432          +0.654          +0.432          +0.460
shift  ss      setup    +45.250         +44.748         +45.160         +44.573
shift  tt      setup    +47.623         +47.351         +47.514         +47.199
shift  ff      setup    +48.518         +48.333         +48.436         +48.234
shift  ss      hold     +1.911          +2.234          +1.904          +1.904
shift  tt      hold     +0.966          +1.164          +0.965          +0.964
shift  ff      hold     +0.582          +0.739          +0.597          +0.597
=====  ======  =======  ==============  ==============  ==============  ==============

The flow's final report gives hclk's worst setup at ss as +0.643 ns,
against +0.783 ns on release 2.1, and ring_clk's +0.247 ns stays the
block's worst in that timer. The level's sign-off run gives the figures
that count, with its own extraction (run record release-2.2).

A metal-only change cannot add a hold buffer, and none is needed, since
hold at ff keeps +0.654 and +0.460 ns on the two pins. A delay could not
simply go in front of read_data[0], because its worst hold path and its
worst setup path share every cell from ``_29498_`` to the D pin, so any
delay there costs setup one for one. It would have to go on the hold path's
own branch, from the counter registers, where a spare buf_4 (spare_g022_buf0,
91 um away) or an inverter pair would serve. Once spare_g022's inverters
are used, the nearest free ones are 187 um away (spare_g010), beyond the
stated distance, and a NAND2 or XOR2 of spare_g022 with one input left on
HI would invert in their place. Any such fix is timed like the change
itself.

Equivalence
~~~~~~~~~~~

The patched copy in build/eco2 is synthesized with the frozen script, and
the equivalence checker proves that synthesis equal to the patched RTL
(``make eco2-equiv``). ``make eco2-prove`` proves the change's final netlist
equal to the same RTL, with the patched synthesis as the reference, and
``make test-eco2-prove`` runs it on a copy whose bit 0 NOR takes its B
input from the tie net, which must fail. The sign-off command's equiv item
compares the final netlist with the patched synthesis, and its rtl item
with the patched RTL, register by register.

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

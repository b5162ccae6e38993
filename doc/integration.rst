Integration notes
=================

Kayagum-SAR is delivered as one hardened block, ``kayagum_sar``, to be
placed twice on the line card's switch chip, once for each of the two
counter-rotating rings. This page lists what the chip around it must
provide and what it can rely on. The figures come from the release run
(run record release-1.0), and every timing figure that passes through an
SRAM rests on the macros' typical-only Liberty and is an estimate.

Outline
-------

The block is an L: a bounding box of 3,500 x 3,020 um less its
south-east quarter of 1,750 x 1,510 um, which is left for the ring
SerDes. The ring receive pins line the horizontal notch edge and the
ring transmit pins the vertical notch edge, so the SerDes must sit in the
notch, by the backplane pads. Nothing of the block lies in the notch, so
the chip may place and route there freely.

Pins
----

Every signal pin is 1 um long, on met2 where it lies on a horizontal
edge and on met3 where it lies on a vertical one. The pins on the notch
edges stand 0.5 um inside the die. Buses run in index order, bit 0 first
along the direction given.

==================  ======  =====================================  ==================  ===========
Edge                Layer   Pins, in order                         Span (um)           Pitch (um)
==================  ======  =====================================  ==================  ===========
West, x = 0         met3    s_axis_tdata, tdest, tkeep, tlast,     y 1,064 to 1,500    4.76 to
                            tready, tuser, tvalid (upward)                             5.44
West, x = 0         met3    port_clk, port_rst_n                   y 1,505 and 1,511   5.44
West, x = 0         met3    m_axis_tdata, tid, tkeep, tlast,       y 1,516 to 1,957    4.76 to
                            tready, tuser, tvalid (upward)                             5.44
Notch vertical,     met3    tx_data[0] to [127], then tx_start     y 770 to 1,410      4.76 to
x = 1,749                   (upward)                                                   5.44
Notch vertical,     met3    scan_clk, ring_rst_n, ring_clk,        y 1,430 to 1,470    about 10
x = 1,749                   hrst_n, hclk (upward, by the inner
                            corner)
Notch horizontal,   met2    rx_data[0] to [63], rx_clk, rx_rst_n,  x 2,290 to 3,460    8.74 or
y = 1,511                   rx_start, rx_data[64] to [127]                             9.2
                            (eastward)
North, y = 3,020    met2    ahb_haddr, hrdata, hready,             x 1,587 to 2,941    15.64 or
                            hreadyout, hresp, hsel, hsize,                             16.1
                            htrans, hwdata, hwrite, scan_en
                            (eastward)
North, y = 3,020    met2    scan_in[0] to [15], scan_mode,         x 2,956 to 3,460    15.64 or
                            scan_out[0] to [15] (eastward)                             16.1
==================  ======  =====================================  ==================  ===========

The three rx control pins stand in the middle of the receive bus, with
36 um on either side of them, so that the rx_clk tree stays short. The
exact positions are those of the DEF and LEF views.

Supply
------

VPWR and VGND each form a ring 8 um wide just inside the die's edges,
around the core, with 2 um between the two rings: met5 along the three
horizontal edges and met4 along the three vertical ones. The ring segments are the block's supply
pins, six for each net. Inside, the grid has met1 rails, met4 straps
every 50 um and met5 straps every 60 um, and the met5 straps join the
SRAMs' met4 rails. Signals stay on met1 to met4, so met5 over the block
belongs to the block's grid.

The block's IR drop is judged fed from the ring alone, with ideal supplies
on the three met5 segments of each net. The chip's grid must therefore
join at least those segments along their whole length, for example with
met4 straps of the chip that end on them at a pitch no coarser than the
block's own 50 um. Joining the met4 segments as well can only lower the
drop. On the bench's workload the sign-off command gives the
block 122.3 mW at tt in the release run, 89.1 mW of it in the ten SRAM
macros (5 mW assumed for each, plus what their Liberty states). The
static drop is 0.86% on VGND and 0.77% on VPWR, against 3%. The chip's
own drop to the ring adds to these, and both figures are
estimates because the SRAM power is assumed.

Clocks
------

============  ===========  =================================================
Clock         Period (ns)  Requirement
============  ===========  =================================================
ring_clk      13.333       from the chip clock generator
hclk          26.666       ring_clk divided by two in the same generator,
                           rising edges aligned at the pins
rx_clk        13.333       forwarded by the deserializer with rx_data
port_clk      16.0         from the MAC
scan_clk      50.0         from the tester, used only with scan_mode high
============  ===========  =================================================

ring_clk and hclk are timed together, so the generator must keep their
edges aligned at the block's pins within the clock uncertainty of the
constraints. rx_clk and port_clk are asynchronous to ring_clk, and the
block synchronizes every crossing itself.

The chip's clock tree must balance each clock against the block's own
insertion delay, from the clock pin to the registers and SRAM clock pins.
The table gives the mean and the latest arrival in ns, from extraction
with the kit's rules for each corner (max at ss, nominal at tt, min at
ff). In shift mode every tree starts at scan_clk.

==========  =====  ==============  ==============  ==============
Clock       Mode   ss mean / max   tt mean / max   ff mean / max
==========  =====  ==============  ==============  ==============
ring_clk    func   2.953 / 3.097   1.671 / 1.742   1.152 / 1.205
hclk        func   2.956 / 2.964   1.619 / 1.661   1.091 / 1.139
rx_clk      func   1.980 / 2.030   1.103 / 1.129   0.754 / 0.774
port_clk    func   1.869 / 1.907   1.040 / 1.079   0.710 / 0.750
ring_clk    shift  3.016 / 3.160   1.705 / 1.777   1.174 / 1.227
hclk        shift  2.233 / 2.242   1.243 / 1.285   0.847 / 0.895
rx_clk      shift  2.963 / 3.013   1.661 / 1.687   1.129 / 1.149
port_clk    shift  3.068 / 3.106   1.716 / 1.755   1.161 / 1.201
==========  =====  ==============  ==============  ==============

hclk carries a line of clkbuf_4 delay cells ahead of its clock mux (five
in the release layout), so that its mean latency in func matches
ring_clk's at every corner. They sit ahead of the mux, so hclk's tree is
shorter in shift.

The receive window (0.6 to 4.7 ns after rx_clk) is given at the pin, and
the block repairs hold on the rx inputs against its own rx_clk tree. The
transmit outputs hold tx_data for the serializer's 0.5 ns after ring_clk
at the pin. Port budgets of the packet and AHB interfaces count from the
mean clock arrival at the block's port registers, as the timing models
in the hand-off views give them.

Resets
------

The four resets (ring_rst_n, hrst_n, rx_rst_n, port_rst_n) are active
low and may be asserted alone or together. ring_rst_n, rx_rst_n and
port_rst_n may be asserted and released at any time, because each is
synchronized inside the block on assertion and on release. hrst_n may
fall at any time, but as AHB requires of HRESETn it must rise
synchronously to hclk, within the AHB input budget of 13.3 ns after hclk
at most and 0 ns at least. The constraints time its release as an hclk
input, so a release from an asynchronous source is not covered by the
signed-off timing. The chip must also keep to these rules:

- the domain's clock must run while its reset is asserted;
- a reset must be held for at least four cycles of the slowest clock
  that it reaches (port_clk for port_rst_n, which also resets the ring
  side of both FIFOs, and for ring_rst_n, which reaches port_clk through
  the FIFO resets);
- the AHB master must accept a wait state right after reset.

A transfer sampled at the first rising edge of hclk after hrst_n rises
waits one cycle with ``hreadyout`` low and then completes. One that gets
ERROR there, and every transfer from the second edge on, has no such
wait. The interface specification, section Resets, gives what each reset
does alone. No port accepts a transfer while the logic behind it is in
reset.

Ring
----

Node IDs are five bits, so a ring has at most 32 nodes. Exactly one node
per ring must be the token master (CTRL.MASTER). Node transit is three
ring_clk cycles from the elastic-buffer read to the transmit pins, and
the elastic buffer holds 8 to 11 words after lock, so a ring of N nodes
rotates in about N times (3 + 1 + 8 to 11) words plus the wires.

Scan
----

Test takes three pins besides the chains. scan_mode high puts scan_clk
on all four clock trees through the clock muxes at their roots and
bypasses the reset synchronizers, so that the tester owns the four reset
pins. scan_en high selects the scan input of every flip-flop and opens
every clock gate. A load runs as follows:

#. scan_clk low, scan_mode high, the four resets high.
#. scan_en high, then 831 scan_clk cycles in release 1.2, the length of
   the longest chain. scan_in is driven between 5 and 20 ns after each
   rising edge of scan_clk, and scan_out is valid from 30 ns after a
   rising edge until the next one.
#. scan_en and scan_mode change only with scan_clk low, because their own
   timing is not checked.

There are 16 chains from scan_in[i] to scan_out[i], each inside one clock
tree, never ending on a synchronizer's first stage. Their lengths in
release 1.2 are those of the chain check in its release run (run record
release-1.2).

========  ==========  =====================================================
Chains    Domain      Flops per chain, in chain order
========  ==========  =====================================================
0 to 10   ring_clk    811, 808, 805, 811, 831, 815, 814, 812, 811, 812, 812
11        hclk        77
12 to 14  rx_clk      735
15        port_clk    789
========  ==========  =====================================================

The flow writes each chain's flops in order to scan_chains.tsv beside the
final layout, which for release 1.2 is build/fix/flow/scan_chains.tsv,
and the scan shift simulation passes through every chain on the final
netlist.

What is not timed
-----------------

Scan capture is not a mode of the specification and is not signed off.
With scan_en low and scan_mode high the functional paths run on scan_clk,
and the paths between the four trees, which the functional constraints
treat as crossings, are not timed. A capture cycle at a slow scan_clk
and patterns that ignore the crossings are needed. The Liberty models
cover the functional mode only, and the internal crossing bounds never
reach a port.

Changes in release 1.1
----------------------

Release 1.1 is an ECO on the layout of release 1.0. The outline, the
pins and their order, the placement of every cell that release 1.0 had
and the clock trees stay, so the abstract and the clock latencies that
the chip was built around still hold. Three reset cases change at the
ports, as the interface specification gives them (sections Resets and
Registers).

- A packet whose first beat m_axis took before port_rst_n fell is never
  sent again after the reset. Release 1.0 could send it again whole when
  the first beat was taken in about the last two port_clk cycles before
  the reset. The MAC sees at most one cut packet per port reset, and
  nothing after the reset that it had seen start before.
- CNT_OUT_DROP counts exactly the packets that port_rst_n cut after their
  first beat and before their last. Release 1.0 could count one more.
- An AHB transfer in the first hclk cycle after hrst_n rises is taken.
  Unless it gets ERROR, it waits one cycle with ``hreadyout`` low and then
  completes with OKAY. Transfers from the second cycle on have no wait.

The scan chains keep their count, their domains and their ports, but not
their lengths and order, because the ECO adds and removes flops in them.
Release 1.1's chains hold 77 to 813 flops, so a load takes 813 scan_clk
cycles, and test patterns must be generated again from release 1.1's
chain list, build/eco/flow/scan_chains.tsv (run record release-1.1).

The chip must meet two conditions that release 1.0 did not ask for.
hrst_n must rise synchronously to hclk, as AHB requires of HRESETn, and
within the AHB input budget (13.3 ns after hclk at most, 0 ns at least).
Its fall may still come at any time. The AHB master must accept a wait
state right after reset, which every AHB-Lite master does. The software
needs no change. An access to a ring_clk register while ring_rst_n is in
effect still ends in ERROR, now for exactly as long as the ring_clk
logic is in reset.

Changes in release 1.2
----------------------

Release 1.2 is an ECO on the layout of release 1.1, in the same way, and
is built from commit 8ceed81 and signed off by a clean-checkout run of
commit f3e5bc7, which builds the same layout (run record release-1.2).
It is the current release of the 75 MHz grade. The outline, the pins and their
order, the placement of every cell that release 1.1 kept and the clock
trees stay. Four rules change at the ports, as the interface
specification gives them (sections Segmentation, Token master and
Resets).

- A cell leaves with the node's ID as it is inserted. In release 1.1 it
  carried the ID that the node had when the cell was cut, which was 0
  for cells cut after hrst_n alone and before software wrote NODE_ID
  again, so receivers filed those packets under source 0.
- The token master holds the first return after a regeneration to the
  R - 1 rule. With ``TOKEN_TIMEOUT`` 1, release 1.1 took a token that an
  elastic slip had made one slot late as a rotation of one slot, and then
  started a token in nearly every slot until MASTER or ENABLE was
  cleared.
- In the first slot that a node sends as token master it removes an
  arriving token. Release 1.1 passed it on in that slot, with
  ``monitor`` set.
- CNT_IN_DROP counts every packet that port_rst_n drops on s_axis.
  Release 1.1 missed a packet whose beats were all still in the ingress
  FIFO, for example one cut in its first two beats.

The scan chains keep their count, their domains and their ports, but not
their lengths and order, because the ECO adds and removes flops in them
(section Scan), so test patterns must be generated again from release
1.2's chain list.

The chip needs no other change and the software none, but note that
software no longer has to write NODE_ID before the MAC sends. The 90 MHz
grade (releases 2.0 to 2.2) has release 1.1's function and keeps all
four of these faults. The ID register still reads 0x4B530001, as in
release 1.1.

Logic that can never act
------------------------

Two resets were proved to change no output of the block (run record
formal-survivors). They stay in the design, because an ECO changes only
what its fix needs.

- The reset of ``cl_returned`` in slot_classify. Every reader qualifies
  it with ``cl_start``, and it is rewritten at the first slot start after
  reset.
- The reset of ``ready_next_ok`` in ras_context. Every reader qualifies
  it with ``ready_nonempty``.

Release 2.0, the 90 MHz grade
-----------------------------

Release 2.0 is the 90 MHz grade, level ``kayagum_sar_90``: release 1.1's
node with ring_clk and rx_clk at 90 MHz, in release 1.1's outline and
pins, with a layout of its own. It is signed off from commit 2d650b3
(run record release-2.0). A chip takes one grade or the other for both
of its instances. The
interface specification (section 90 MHz grade) gives the grade's rates,
budgets and times.

Clocks
~~~~~~

============  ============  ============  =================================================
Clock         Release 2.0   Release 1.1   Requirement
============  ============  ============  =================================================
ring_clk      11.111 ns     13.333 ns     from the chip clock generator, 50% duty cycle
hclk          22.222 ns     26.666 ns     ring_clk divided by two in the same generator,
                                          rising edges aligned at the pins
rx_clk        11.111 ns     13.333 ns     forwarded by the deserializer with rx_data
port_clk      16.0 ns       16.0 ns       from the MAC
scan_clk      50.0 ns       50.0 ns       from the tester, used only with scan_mode high
============  ============  ============  =================================================

Every node and every SerDes of a ring must run at the grade's rate, so
the two grades never share a ring. A 90 MHz node fed by a 75 MHz
neighbour gets 5 words for every 6 that it reads, so its elastic buffer
runs dry and it slips continually. At 90 MHz each ring link carries 128 x
90 MHz = 11.52 Gb/s. In releases 2.0 and 2.1 the ID register reads
0x4B530001 in both grades, so software cannot tell the grades apart from
the block. From release 2.2 on the 90 MHz grade reads 0x4B530002 (section
Release 2.2, the ID value in metal).

No duty-cycle tolerance is specified, and the constraints assume exactly
50%. The SRAMs give read data after the falling edge of ring_clk, so the
read path to its register has half a cycle less the setup uncertainty,
5.222 ns, and every 1% of duty error takes 0.111 ns from it.

Port budgets
~~~~~~~~~~~~

The neighbours keep the 75 MHz figures in nanoseconds, since they are the
same deserializer, serializer, MAC and AHB fabric at either grade. They
take a larger share of the shorter period.

=====================  ========  =============================================  ============
Ports                  Clock     The neighbour must                             Either grade
=====================  ========  =============================================  ============
rx_data, rx_start      rx_clk    drive them valid at most this long after       4.7 ns
                                 rx_clk at the pin, and at least 0.6 ns
tx_data, tx_start      ring_clk  take at most this for its wire and setup,      5.3 ns
                                 and get 0.5 ns of hold
s_axis_*, m_axis_*     port_clk  drive inputs at most this long after           7.2 ns
                                 port_clk (1.0 ns at least), and take at most
                                 this for the outputs
ahb_* inputs, hrst_n   hclk      drive them valid at most this long after hclk  13.3 ns
ahb_* outputs          hclk      take at most this for its wire and setup       13.3 ns
=====================  ========  =============================================  ============

hrst_n must still rise synchronously to hclk, within the AHB input
budget.

Clock latencies
~~~~~~~~~~~~~~~

The grade's trees follow the plan of release 1.1, with three clkbuf_4
delay cells ahead of the hclk mux instead of five, and scan_clk drives
the lines to the rx_clk and port_clk muxes from its pin without a shared
buffer. The chip's clock tree must balance against the grade's own
latencies below, not release 1.1's. They are the mean and the latest
arrival at the registers and SRAM clock pins in ns, from extraction with
the kit's rules for each corner (max at ss, nominal at tt, min at ff),
without OCV derates, on the layout of the release run.

==========  =====  ==============  ==============  ==============
Clock       Mode   ss mean / max   tt mean / max   ff mean / max
==========  =====  ==============  ==============  ==============
ring_clk    func   2.823 / 2.961   1.586 / 1.649   1.086 / 1.135
hclk        func   2.805 / 2.837   1.545 / 1.557   1.044 / 1.050
rx_clk      func   2.040 / 2.096   1.133 / 1.167   0.770 / 0.791
port_clk    func   1.900 / 1.922   1.058 / 1.101   0.722 / 0.766
ring_clk    shift  2.959 / 3.097   1.664 / 1.728   1.139 / 1.188
hclk        shift  2.331 / 2.363   1.299 / 1.312   0.884 / 0.890
rx_clk      shift  2.989 / 3.045   1.673 / 1.707   1.129 / 1.149
port_clk    shift  2.956 / 2.978   1.655 / 1.698   1.117 / 1.161
==========  =====  ==============  ==============  ==============

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The supply rings, their joining rules and the grid are those of
release 1.1 (section Supply). For the IR figure each SRAM macro is taken
to draw 6 mW, the 5 mW of the 75 MHz grade scaled with the clock. On the
bench's workload the sign-off command gives the block 144.9 mW at tt.
Of this, 106.9 mW is in the ten SRAMs, as the power that their typical
Liberty gives on the workload plus the 6 mW taken for each. The static
drop is 1.03% on VGND and 0.92% on VPWR, against 3%. These figures rest on the assumed SRAM power and are
estimates.

What changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ring_clk and rx_clk run at 90 MHz and hclk at 45 MHz.
- The placement, clock trees and routing are new, so the clock
  latencies above, the Liberty models, the SPEF and the hold figures
  are the grade's own (Hold timing, section 90 MHz grade).
- The netlist is synthesized at the grade's periods and has
  32,858 standard cells, where release 1.1 has 32,076.
- The scan chains keep their count, their domains and their ports, but
  their order and lengths follow the new placement (ring_clk 811 or 812
  flops, hclk 77, rx_clk 735 and port_clk 781, so a load takes 812
  scan_clk cycles). Test patterns must be generated again from the
  grade's chain list, build/grade90/flow/scan_chains.tsv.
- Power rises with the clock, and the hold buffers number 1,599 (1.38% of the standard-cell area).

What stays the same
~~~~~~~~~~~~~~~~~~~

- The outline, every pin, the pin order, the pin layers and the supply
  rings. The grade's abstract has the same pins, layers and shapes as
  release 1.1's, and ``make signoff`` compares the two.
- The function. The RTL is release 1.1's, with the same registers,
  counters, ID value and reset rules (Resets, and the interface
  specification, sections Resets and Registers), including the wait
  after hrst_n and its synchronous rise.
- The port budgets in nanoseconds, the receive window and the
  serializer's hold.
- The scan protocol: scan_mode, scan_en and scan_clk at 20 MHz.

The grade's hand-off views are under build/grade90/views/, with the file
names of release 1.1's (Hand-off views, section 90 MHz grade).

Release 2.1, spare cells in the 90 MHz grade
--------------------------------------------

Release 2.1 is release 2.0 with 189 groups of spare cells in its free
sites, level ``kayagum_sar_90_eco1``. Every cell of release 2.0 keeps its
place, and the clock trees, the routing of every clock net, the abstract
and the function are release 2.0's. A later logic fix can then be made in
the metal and via layers alone. The plan (section Spare cells) derives the
groups, and the Spare-cell groups document lists every group with its
place and the instance names of its cells.

What changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 2,268 spare cells in 189 groups, each a conb_1 tie cell, two inv_2, two
  nand2_2, two nor2_2, a mux2_2, an a21oi_2, an xor2_1, a buf_4 and an
  sdfrtp_1 scan flop. They take 19,628 um2, 2.82% of release 2.0's
  standard-cell area, and the utilization of the L rises from 45.6% to
  45.8% with taps. Every standard cell has a spare of each kind within
  175 um.
- Every spare input is tied by its group's tie cell, and no spare output
  is connected. The spare flop is held in reset with its clock tied low,
  so its Q is 0 from power-up and it is on no clock tree and no scan
  chain. The spares draw 9.4 nW of leakage at tt by the Liberty tables,
  and no switching power.
- 378 tie nets are routed, and 20 signal nets of release 2.0 were routed
  again around the spares' pins, each by a short jog. The SPEF, Liberty
  and hold reports are therefore release 2.1's own, and the timing
  figures below moved by a few picoseconds.
- Unused spares cannot be tested by scan patterns. Pattern generation
  must count the cells named spare_g* as tied and unused, or their
  13,986 stuck-at faults (3.4% of the block's) lower the coverage figure.

The sign-off command's worst slack of each check that moved by 0.5 ps or
more, in ns, on the layouts of the release run (run record release-2.1).
Every other item of its timing report, hold included, is release 2.0's
within 0.5 ps.

============  =====  ======  ===========  ===========
Check         Mode   Corner  Release 2.0  Release 2.1
============  =====  ======  ===========  ===========
recovery      func   ss      +2.581       +2.577
setup         func   ss      +0.443       +0.442
recovery      func   tt      +5.974       +5.973
recovery      func   ff      +6.729       +6.728
output setup  shift  ss      +7.288       +7.284
recovery      shift  ss      +16.801      +16.797
setup         shift  ss      +18.266      +18.265
output setup  shift  tt      +9.402       +9.400
recovery      shift  tt      +20.423      +20.421
output setup  shift  ff      +10.248      +10.247
recovery      shift  ff      +21.962      +21.961
============  =====  ======  ===========  ===========

Our hold report, from the flow's timer, moves the tx outputs' hold from
+0.213 to +0.165 ns at ff (section Hold timing, Release 2.1), because the
ports are timed against the register nearest the mean latency, and
another register became that reference.

What stays the same
~~~~~~~~~~~~~~~~~~~

- The outline, pins, pin order, pin layers and supply rings. The
  abstract has release 2.0's pins, layers and shapes, and ``make
  signoff`` compares the two.
- The function, clock rates, port budgets and scan protocol, which are
  release 2.0's (section Release 2.0, the 90 MHz grade).
- The clock latencies. Our clock-target script gives release 2.0's
  latest sink (3.097 ns, ring_clk, shift, ss) and every mean within
  2 ps, so the table in section Release 2.0 stands for release 2.1.
- The scan chains and their chain list, and the hold buffers (1,599,
  now 1.34% of the standard-cell area with the spares and 1.38% without).

A metal-only fix
~~~~~~~~~~~~~~~~

A fix takes the spares of the group nearest the logic that it changes,
from the Spare-cell groups document. A spare is free while all of its
inputs are on its own group's tie nets and its output drives nothing. The
fix cuts the spare's inputs from the tie nets and connects them and its
output in metal and vias, so the base layers stay release 2.1's. A spare
flop takes the clock leaf of the gate whose enable the new register needs
(an ungated leaf for free-running state), the RESET_B net of the register
that it joins, and a place in that register's scan chain. The plan
(section Spare cells) works two fixes through, a new ID value for the
grade, which one group serves, and release 1.1's patch, of which only a
third could be made in metal. The fix then goes through the project's
ECO flow and its own sign-off configuration, with a frozen table that
keeps the base layers.

Release 2.2, the ID value in metal
----------------------------------

Release 2.2 is release 2.1 with the 90 MHz grade's own ID value, level
``kayagum_sar_90_eco2``. The change is made in metal and vias alone, with
four spare cells of group spare_g022, so every cell, the fill, the taps
and the clock trees are release 2.1's. The plan (section Metal-only
change, release 2.2) derives the logic, the choice of spares, the masks
and the timing.

ID values
~~~~~~~~~

============  ===============  ==========
Grade         Releases         ID
============  ===============  ==========
75 MHz        1.0, 1.1, 1.2    0x4B530001
90 MHz        2.0, 2.1         0x4B530001
90 MHz        2.2              0x4B530002
============  ===============  ==========

Software that must tell the grades apart reads ID once after hrst_n. A
90 MHz block of release 2.0 or 2.1 reads as the 75 MHz grade.

What changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ID register reads 0x4B530002. Bit 0 of the read register takes
  NOR(NOT old, decode) from spare_g022_inv1 and spare_g022_nor1, and bit
  1's last read-mux gate (``_29571_``) takes its B1 input through
  spare_g022_inv0 and spare_g022_nor0, gated by the decode of address 0.
  Every other read returns what it did.
- Eight nets are routed: four new ones, the two that each lost a pin
  (``_08805_``, ``net46229``), the decode net ``net38569``, which gained
  two loads, and the tie net spare_g022_lo, which lost six pins. No other
  net moved.
- The masks that change are mcon, met1, via, met2, via2, met3, via3 and
  met4. li1 and every layer below it, and via4 and met5, are release
  2.1's. The mask list of the level's views gives the changed area of
  each layer.
- The four used spares keep their names. Pattern generation must count
  them as used logic, unlike the other cells named spare_g*, and the
  patterns and chain list must come from release 2.2's netlist. 376 of
  the 378 inverters and 376 of the 378 NOR2 stay free, but some cells near
  the AHB slave now have their nearest free inverter and NOR2 farther than
  175 um (plan, section Metal-only change, release 2.2).

The sign-off command's figures on the two changed D pins, in ns, from the
levels' sign-off in the clean-checkout release run of commit d076170 (run
record release-2.2). Every block-wide worst
figure of its timing report is release 2.1's (setup +0.442 ns func and
+7.284 ns shift at ss, hold +0.125 ns at ff).

===========  =====  ======  ============  ============  ============  ============
Check        Mode   Corner  read_data[0]  read_data[0]  read_data[1]  read_data[1]
                            2.1           2.2           2.1           2.2
===========  =====  ======  ============  ============  ============  ============
setup        func   ss      +1.606        +0.930        +1.746        +1.373
setup        func   tt      +4.840        +4.501        +4.907        +4.685
setup        func   ff      +6.113        +5.934        +6.152        +5.992
hold         func   ss      +1.876        +2.494        +1.755        +1.938
hold         func   tt      +0.908        +1.281        +0.931        +0.945
hold         func   ff      +0.529        +0.748        +0.540        +0.554
hold         shift  ss      +2.029        +2.594        +2.245        +2.244
hold         shift  ff      +0.592        +0.813        +0.687        +0.711
===========  =====  ======  ============  ============  ============  ============

What stays the same
~~~~~~~~~~~~~~~~~~~

- The outline, pins, pin order, pin layers and supply rings, and the
  abstract, which ``make signoff`` compares with release 2.1's.
- The clock trees and every sink's latency, the scan chains and their
  chain list, and the 1,599 hold buffers.
- Every function but the ID value, the clock rates, port budgets and
  scan protocol (section Release 2.0, the 90 MHz grade).

Hand-off views
--------------

``make views`` writes the routed database and its DEF, the GDS, the LEF
abstract, Liberty at the three corners, the netlist, SPEF at the three
corners, the constraints of both modes and the hold reports under
build/views/. The Hand-off views document lists them, and the Hold timing
document gives hold by class of path at each corner and mode.

The abstract's SIZE is the bounding box, because LEF has no other
outline. Its obstructions follow the L, and its OBS ends with the L on
the OVERLAP layer, which a chip placer reads once its technology LEF
defines that layer, so that the SerDes can go in the notch.

Kayagum-SAR interface specification
===================================

Kayagum-SAR is one node of a slotted ring. Every ring_clk cycle one
128-bit word passes through it, and four words make a slot. The node
forwards slots on a fixed-latency transit path, removes the cells that
are addressed to it into a reassembly buffer, and fills empty slots with
cells cut from the packets that the MAC sends. This document gives what
is seen at the ports and registers, complete enough to verify from.

Ports
-----

All buses are little-endian in their bit numbering. Inputs are sampled on
the rising edge of the clock in the last column.

============================  ===  ======  =========================================  ========
Port                          Dir  Width   Function                                   Clock
============================  ===  ======  =========================================  ========
rx_clk                        in   1       forwarded receive clock, 75 MHz
rx_rst_n                      in   1       receive-side reset, active low
rx_data                       in   128     ring word                                  rx_clk
rx_start                      in   1       marks word 0 of a slot                     rx_clk
tx_data                       out  128     ring word                                  ring_clk
tx_start                      out  1       marks word 0 of a slot                     ring_clk
ring_clk                      in   1       main clock, 75 MHz
hclk                          in   1       ring_clk divided by 2, edges aligned
scan_clk                      in   1       scan shift clock, 20 MHz
ring_rst_n                    in   1       ring_clk domain reset, active low
hrst_n                        in   1       hclk domain reset, active low
port_clk                      in   1       MAC clock, 62.5 MHz
port_rst_n                    in   1       port_clk domain reset, active low
s_axis_tdata                  in   64      packet data, byte 0 in bits 7:0            port_clk
s_axis_tkeep                  in   8       byte enables                               port_clk
s_axis_tlast                  in   1       last beat of a packet                      port_clk
s_axis_tvalid                 in   1                                                  port_clk
s_axis_tready                 out  1                                                  port_clk
s_axis_tdest                  in   5       destination node                           port_clk
s_axis_tuser                  in   2       class                                      port_clk
m_axis_tdata                  out  64      packet data, byte 0 in bits 7:0            port_clk
m_axis_tkeep                  out  8       byte enables                               port_clk
m_axis_tlast                  out  1       last beat of a packet                      port_clk
m_axis_tvalid                 out  1                                                  port_clk
m_axis_tready                 in   1                                                  port_clk
m_axis_tid                    out  5       source node                                port_clk
m_axis_tuser                  out  3       bits 1:0 class, bit 2 packet cut           port_clk
ahb_hsel                      in   1       AHB-Lite slave select                      hclk
ahb_haddr                     in   12      byte address                               hclk
ahb_htrans                    in   2                                                  hclk
ahb_hwrite                    in   1                                                  hclk
ahb_hsize                     in   3                                                  hclk
ahb_hwdata                    in   32                                                 hclk
ahb_hready                    in   1                                                  hclk
ahb_hreadyout                 out  1                                                  hclk
ahb_hrdata                    out  32                                                 hclk
ahb_hresp                     out  1       0 OKAY, 1 ERROR                            hclk
scan_mode                     in   1       selects scan_clk onto all four trees
scan_en                       in   1       scan shift enable                          scan_clk
scan_in                       in   16      chain inputs                               scan_clk
scan_out                      out  16      chain outputs                              scan_clk
============================  ===  ======  =========================================  ========

Slot and cell format
--------------------

A slot is four words, word 0 first, marked by ``rx_start`` or ``tx_start``.
Word 0 carries the 64-bit header in bits 127:64 and payload bytes 0 to 7 in
bits 63:0. Words 1 to 3 carry payload bytes 8 to 55. Payload byte ``8k+j``
of a cell (``k`` = 0 to 6, ``j`` = 0 to 7) lies in bits ``8j+7:8j`` of the
64-bit half that holds it, where half 0 is word 0 bits 63:0, half 1 is
word 1 bits 63:0, half 2 is word 1 bits 127:64, and so on to half 6, word 3
bits 127:64. Half ``k`` is beat ``k`` of the cell on AXI4-Stream.

=========  =========  ===============================================================
Bits       Field      Meaning
=========  =========  ===============================================================
127        full       the slot carries a cell
126        token      the fairness token rides on this slot
125        monitor    set by the token master on every full slot that it forwards
124:120    source     node ID of the sender
119:115    dest       node ID of the receiver
114:113    class      traffic class, from s_axis_tuser
112:105    sequence   per source, destination and class, modulo 256
104        first      first cell of a packet
103        last       last cell of a packet
102:97     length     payload bytes in this cell, 1 to 56
96:88      reserved   sent as zero, ignored on receipt
87:72      pcrc       payload CRC
71:64      crc        header CRC
=========  =========  ===============================================================

The header CRC is CRC-8 with the polynomial x^8 + x^2 + x + 1, a start
value of zero and no final inversion, over bits 127:72, most significant
bit first. It is linear, so setting or clearing the token or monitor bit
changes it by a constant.

The payload CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1, a
start value of 16'hFFFF and no final inversion, taken over the seven
64-bit halves in the order 0 to 6, each half most significant bit first.
Bytes beyond ``length`` are sent as zero and are covered.

An empty slot has ``full`` clear. Its word 0 is fixed: every header bit is
zero except ``token``, and the CRC is filled in (8'h00 with the token
clear, 8'h45 with it set). Its words 1 to 3 are zero.

Ring receive and slot framing
-----------------------------

The node registers ``rx_data`` and ``rx_start`` at the pins on every
rx_clk edge and writes each word into a 16-entry elastic buffer. The
ring_clk side keeps its own slot counter, which runs freely in steps of
four words from ring_rst_n on. Once the buffer is locked, the node reads
one word per cycle, and it reads word 0 of each slot in the counter's
word 3, so that the read register shows it as word 0 in the next cycle.

The fill F is counted in words held from the head on, where the head is
the oldest entry not yet read or dropped, as the ring_clk side sees the
synchronized write pointer. That view trails the writes by two to three
words, so F is the synchronized count plus two, and the true fill is F or
one more. Every cycle adds the word written in it, and every word read or
dropped takes one away, so at the nominal rate F stays constant while the
buffer is locked. ``STATUS.FILL`` is taken in the counter's word 2 and
shows F as it will be in the next cycle, the one that reads word 0,
saturated at 15.

While locked, the node checks the fill and the framing at each slot
boundary:

* under 4 words: it reads nothing for four cycles and takes that gap as a
  received empty slot with the token clear;
* 13 words or more, and the slot at the read pointer is empty with the
  token clear and the next start follows four words later: it skips that
  slot;
* 15 words or more: the buffer has been overrun, and it unlocks;
* the entry due as word 0 has no ``rx_start``: it unlocks;
* a word 1 to 3 that is not yet written, or that has ``rx_start`` set:
  the rest of the slot is sent as zeros and it unlocks. A cell in that
  slot then fails its payload CRC at the receiver.

Each of these counts one elastic slip. A slot is never repeated.

Lock search
~~~~~~~~~~~

Before lock the node behaves as if it received empty slots with the
token clear on its own counter. It decides in every cycle by the head,
F and the counter's word w, and the first row that matches applies:

====================  ======================  ==========================================
Head                  Condition               Action
====================  ======================  ==========================================
``rx_start`` set      F + 3 - w > 11          the head and the three entries after it
                                              are dropped
``rx_start`` clear    F > 11                  the head and the three entries after it
                                              are dropped
``rx_start`` clear    F >= 8                  the head is dropped
``rx_start`` set      F >= 8 and w = 3        the head is read as word 0, and the
                                              buffer is locked
any                   otherwise               nothing is read or dropped
====================  ======================  ==========================================

A start that waits gains one word per cycle and reaches word 3 with
F + 3 - w words, so the buffer locks with 8 to 11 words held, and a start
that would lock with more is dropped with its whole slot. Up to three more
words can wait for the counter's phase, which is why the buffer holds 16.

Every slot whose start is dropped is lost. After an unlock at a slot
boundary, for a missing ``rx_start`` or an overrun, the search starts in
the counter's word 3 at the entry due as word 0, and at the nominal rate
with the F that ``STATUS.FILL`` showed. For example, with
``STATUS.FILL`` at 11 and three words without ``rx_start`` ahead of the
next slot, the search drops those words in words 3, 0 and 1, meets the
start in word 2 with F at 11, where it would lock with 12, and drops
that slot. It meets the next start in word 3 with F at 8 and locks, so
one slot is lost and ``STATUS.FILL`` then reads 8.

Node transit
------------

From the elastic-buffer read register, a word reaches the transmit pins
three ring_clk cycles later: the classify register, the access register
and the transmit register. ``tx_start`` marks word 0 on the counter's
framing, so the transmitted slots are framed by the node's own counter
whether or not it has locked.

Slot access decision
--------------------

The decision is taken on word 0 of every slot and applies to its four
words. "Enabled" means ``CTRL.ENABLE`` set. The cases are taken in order,
and the first that matches decides:

1. The header CRC is wrong. The slot leaves empty with the token clear, so
   a token that it carried is lost. It counts a header CRC error.
2. The slot arrives empty. It passes, or takes a staged cell.
3. The node is enabled, the slot is full, and ``dest`` equals
   ``NODE_ID``. The cell is removed into the reassembly buffer, and the
   slot may take a staged cell.
4. The node is enabled, the slot is full, ``source`` equals ``NODE_ID`` and
   ``dest`` does not. The cell has come round unclaimed and is removed. It
   counts one returned cell against its ``dest``, and the slot may take a
   staged cell.
5. The node is the enabled token master, the slot is full and ``monitor``
   is set. The cell has passed the master twice. The slot leaves empty
   with its token bit kept, and counts one unclaimed cell.
6. Anything else passes unchanged.

An empty slot passes as it was received, and only the token master
changes its token bit. A staged cell goes in when the node is enabled, a
cell is staged, the slot is empty after the decision (cases 2 to 4), and
the credit is above zero. The credit is zero after ring_rst_n, so a node
inserts nothing until the token first passes it. The credit drops by one for each cell inserted. A slot that leaves
the node with the token bit set reloads the credit from ``QUOTA``, and
that reload applies to the insertion decision of the same slot. So a node
can insert one cell and remove one cell in the same slot.

An inserted cell keeps the token bit of the slot that it fills. The token
master sets ``monitor`` on every full slot that it sends, its own cells
included, and no other node changes ``monitor``. A node that is not
enabled passes every slot unchanged except for case 1.

Token master
------------

The token master is the node with ``CTRL.MASTER`` and ``CTRL.ENABLE`` set.
There must be exactly one on the ring. It owns the token. Its counts are
in the slots that it sends, and the slot that starts a count is slot 0:

* After ring_rst_n, and whenever MASTER and ENABLE become set, it first
  removes every token that arrives during 4096 slots, from the first slot
  that it sends as master to slot 4095, because a token from before may
  still be out. It then starts a token by setting the token bit of slot
  4096, and counts slots until the token comes back.
* The first return after a start that follows a removal period sets the
  rotation length R, shown in ``STATUS.ROTATION``.
* Any other return that comes at least R - 1 slots after the last start
  or accepted return is accepted, and sets R to the new count. One slot of
  tolerance absorbs an elastic slip anywhere on the ring.
* A token that comes back earlier is removed (the slot leaves with the
  token clear) and counted. The master then removes every token that
  arrives during the next 2R slots, starts a new token on slot 2R + 1
  counted from the early token's slot, and measures R again. ROTATION
  keeps the last R until R is measured again, and the timeout is 4096
  slots until then.
* When no token has come back by slot ``TOKEN_TIMEOUT`` times R, counted
  from the last start or accepted return (slot 4096 while R is not
  measured), the master starts a new token on that slot and counts a
  regenerated token. A ``TOKEN_TIMEOUT`` of zero turns regeneration off
  once R is measured. R stays measured across a regeneration, so the
  first return after it is held to the R - 1 rule too. For example, with
  ``TOKEN_TIMEOUT`` 1 a token that an elastic slip makes one slot late
  arrives in slot 1 after the new start, and it is removed as early.
* Clearing MASTER or ENABLE clears the master's state and ROTATION.
  Setting them again starts a new token after the 4096-slot removal.

CNT_TOKEN_DROP counts each early token that starts a removal period, not
the tokens removed during it. A token start is put off by one slot when
that slot has a header CRC error.

Segmentation
------------

A packet on s_axis is the beats up to and including the one with
``tlast``. ``tdest`` and ``tuser`` are taken from the first beat. Every
beat but the last has ``tkeep`` all ones, and the last has its low ``n``
bytes enabled (``n`` from 1 to 8). A packet of ``L`` bytes becomes
``ceil(L / 56)`` cells. Cell ``k`` carries bytes ``56k`` to ``56k + 55``,
``first`` is set on cell 0 and ``last`` on the final cell, and ``length``
is the number of bytes that the cell carries. ``source`` is ``NODE_ID`` as
the slot that takes the cell is decided, that is, at the ring_clk edge
before the one that puts word 0 of the slot on ``tx_data``. The arriving
slot is classified against ``NODE_ID`` one edge earlier.

The sequence number counts cells per destination and class, starting at
0 after ring_rst_n and wrapping at 256. Cells to destination ``d`` join
queue ``d mod NUM_DEST`` and keep their order within it. The queues are
served round robin, one cell at a time. The segmentation buffer holds 128
cells. When it is full, ``s_axis_tready`` falls until a cell leaves.

A packet to the node's own ID is sent round the ring and removed by the
node itself like any other local cell.

A packet cut by port_rst_n loses the cell that was being built, and the
sequence number that it had asked for is given to the next cell of the
same destination and class. A second cut before that can leave one
number unused, and each further cut before that can leave one more.
Receivers are not affected, because the next cell of that destination
and class is a ``first`` cell.

Reassembly
----------

A removed cell is written into the reassembly buffer (128 cells) and its
payload CRC is checked. It then updates the context of its source and
class, one of 128:

* A cell that finds no free buffer is dropped and counted, and an open
  packet of its context is dropped.
* A cell with a wrong payload CRC is dropped and counted, and an open
  packet of its context is dropped.
* A ``first`` cell always starts a new packet at its own sequence number.
  If the context had an open packet, that packet is dropped and counted
  as cut.
* Any other cell needs an open packet and the sequence number that
  follows the last. Otherwise the cell and the open packet, if any, are
  dropped, and one sequence break is counted.
* A ``last`` cell that is accepted completes its packet.

Complete packets join one ready list in the order in which they complete,
and leave on m_axis in that order, so packets from one source and class
leave in the order in which they were sent. Each cell gives seven beats,
or ``ceil(length / 8)`` for the last cell, with ``tkeep`` as on s_axis.
``tid`` is the source, ``tuser[1:0]`` the class and ``tuser[2]`` zero.

A sweep visits the contexts in index order (``{source, class}``), from
context 0 after ring_rst_n, one every ``SWEEP_INTERVAL`` ring_clk cycles
(zero stops it, and 1 to 3 act as 4, because a context is visited at
most once per slot). A context whose packet is open and that has
received no cell in the last two visits of the sweep is freed at the
third, its cells are returned and one stale context is counted. A cell
without a free buffer that also fails its payload CRC counts in both
counters.

Sustained rate
--------------

At peak the node inserts one cell and removes one cell per slot. Each
port direction moves 64 bits per port_clk cycle while packets are 25
bytes or longer. A shorter packet still takes a whole cell, and at 24
bytes (three beats) cells would arrive at 20.8 M/s against 18.75 M
slots/s. The bench's workload uses packets of 25 to 200 bytes.

Resets
------

Each domain's reset is synchronized to its clock on assertion and on
release, so registers of one domain change only on its clock edge. The
synchronizers have two stages, so the logic behind a reset pin enters and
leaves reset on the second edge of its clock after the pin changes, or on
the third when the pin changes within the first stage's setup window.
Below, "in reset" means the logic behind the pin, from that edge. Both
sides of each crossing are reset while either domain is in reset, except
the counts of packets started and ended on m_axis and of packets started
and read on s_axis, which only ring_rst_n clears (see port_rst_n below). The clocks must run while their resets
are asserted, and each reset must be held for at least four cycles of
the slower clock that it reaches.

hrst_n is the exception to the synchronized release. As AHB requires of
HRESETn, it may fall at any time but must rise synchronously to hclk,
within the AHB input budget. The AHB slave's address and data phase
registers enter reset with the rest of the hclk domain and leave it with
the pin, so the slave samples an address phase at every hclk edge after
hrst_n rises, the first one included. An OKAY transfer sampled at the
first edge after hrst_n rose waits one cycle with ``hreadyout`` low,
because the configuration registers leave reset just after the second
edge, and then completes with OKAY, with the write done or the register
read. An ERROR transfer sampled there gets its two-cycle response
without the wait. A transfer sampled from the second edge on does not
wait. A read returns the register as it was at the end of the address
phase, which for a configuration register is its reset value, or the
written value when that edge ends a write to the same register. While
the hclk domain is in reset ``hreadyout`` is high, ``hresp`` is OKAY
and no transfer acts. (Release 1.0 ignored transfers sampled at the
first two edges, so a write there was lost.)

=============  ==================================================================
Reset alone    Effect
=============  ==================================================================
ring_rst_n     All ring_clk state: queues, free lists, contexts, sequence
               numbers, staged cells, token state, credit and counters. Both
               FIFOs and the read side of the elastic buffer. The transmit
               register sends zeros, with ``tx_start`` low. ``s_axis_tready``
               stays low. AHB accesses to ring_clk registers get ERROR.
               Configuration is kept.
hrst_n         The configuration registers return to their reset values, so
               the node stops inserting and removing and passes slots. Ring
               state is kept.
rx_rst_n       The receive register and both sides of the elastic buffer. The
               node unlocks and sends empty slots until it locks again. The
               slot being read when the reset arrives is finished with zero
               words, so a cell in it fails its payload CRC where it is
               removed (here, if it is local) and is counted there. It counts
               no elastic slip, unless the receive side enters reset a
               ring_clk cycle before the read side (the setup-window case
               above) and that cycle is the counter's word 2 while the node
               is locked. The receive side has then cleared the start flags,
               so the read side finds no ``rx_start`` at the slot boundary,
               unlocks and counts one slip.
port_rst_n     Both FIFOs, the s_axis and m_axis registers. A packet that
               s_axis took in part, or whole but whose cells were not all
               queued, is dropped and counted in CNT_IN_DROP, within 24
               ring_clk cycles after port_rst_n falls. A packet whose first
               beat m_axis took before the reset is never sent again. Its rest is
               dropped, its cells are freed and it is counted once in
               CNT_OUT_DROP, unless its last beat was taken too. Complete
               packets that had not started wait in the ready list and leave
               whole after the reset, in the order of the ready list.
               (Release 1.0 sent a packet again whole when its first beat was
               taken in about the last two port_clk cycles before the reset.)
=============  ==================================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low while the port side is in either port_rst_n or
ring_rst_n, and rises on the third port_clk edge after the later of the
two pins rises (the fourth when that pin changes within the first
stage's setup window); no new beat is loaded into the m_axis register
while either is in reset; AHB accesses to ring_clk registers end in
ERROR while the ring_clk logic is in reset, since the slave takes the
ring_clk domain's own synchronized reset; AHB transfers wait with
``hreadyout`` low after hrst_n as described above. (Release 1.0 took the
hclk copy of ring_rst_n, which lagged the ring_clk logic by about one
hclk cycle, so a counter read could return OKAY with the cleared value.)

A port reset takes effect on the ring side in this order. The ring side
sees the FIFO reset and then the port side's FIFO in reset. Five
ring_clk cycles later the start count and end toggle have settled, and
it drains and frees the cells of every packet that had started, and
takes the cells of every other packet again from their first.

When ring_rst_n alone cuts a packet that the MAC was sending on s_axis,
the rest of that packet is taken once both resets are released and
dropped up to its ``tlast``, so that it cannot arrive as a packet of its
own. The MAC is not reset, so it still sends it.

A packet that was partly sent on m_axis when ring_rst_n was asserted is
closed without resetting the port side: the beat on offer stays offered
until it is taken, and one more beat follows with ``tid`` and
``tuser[1:0]`` of the packet, ``tuser[2]`` set, ``tlast`` set, ``tkeep``
8'h01 and ``tdata`` zero. The MAC drops the packet on ``tuser[2]``.
port_rst_n clears the m_axis register, since the MAC is reset with it.
The beat on offer can be a packet's first beat, because AXI4-Stream does
not let ``tvalid`` fall before the beat is taken, so such a packet
starts and closes while the ring side is in reset.

Registers
---------

The slave has zero wait states, except after hrst_n (section Resets). A
read returns data from an hclk register loaded at the end of the address
phase. Every access acts on the whole 32-bit register at
``haddr[11:2]``, whatever ``hsize`` says. Writes to read-only registers
are ignored. Bits outside the fields read as zero, and writes to them
are ignored. Unmapped addresses and accesses to ring_clk registers while
ring_rst_n is asserted get a two-cycle ERROR response. While hrst_n is
asserted ``hreadyout`` is high and transfers have no effect.

==========  ===============  ====  ========  =================================================
Address     Name             Type  Reset     Fields
==========  ===============  ====  ========  =================================================
0x000       ID               RO    see text  identifier of the grade and release
0x004       CTRL             RW    0         bit 0 ENABLE, bit 1 MASTER
0x008       NODE_ID          RW    0         bits 4:0
0x00C       QUOTA            RW    4         bits 7:0, cells per token visit
0x010       TOKEN_TIMEOUT    RW    4         bits 3:0, rotations
0x014       SWEEP_INTERVAL   RW    256       bits 15:0, ring_clk cycles per sweep step
0x018       STATUS           RO    0         bit 0 LOCKED, bit 1 TOKEN_SEEN, bits 7:4 FILL,
                                             bits 31:16 ROTATION (slots, master only)
0x100       CNT_HDR_CRC      RO    0         header CRC errors
0x104       CNT_PAYLOAD_CRC  RO    0         payload CRC errors
0x108       CNT_UNCLAIMED    RO    0         cells emptied by the master's monitor
0x10C       CNT_NO_BUFFER    RO    0         local cells dropped for lack of a buffer
0x110       CNT_SEQ_BREAK    RO    0         sequence breaks
0x114       CNT_STALE        RO    0         stale contexts freed
0x118       CNT_CUT          RO    0         open packets cut by a first cell
0x11C       CNT_TOKEN_DROP   RO    0         early tokens removed
0x120       CNT_TOKEN_NEW    RO    0         tokens regenerated
0x124       CNT_SLIP         RO    0         elastic slips
0x128       CNT_IN_DROP      RO    0         s_axis packets dropped by port_rst_n
0x12C       CNT_OUT_DROP     RO    0         m_axis packets cut by port_rst_n
0x130       CNT_LOCAL        RO    0         local cells removed
0x400+4d    SENT[d]          RO    0         cells inserted for destination d (0 to 31)
0x500+4d    RETURNED[d]      RO    0         returned cells of destination d
==========  ===============  ====  ========  =================================================

ID is fixed by the grade and the release, so that software can tell the
grades apart from release 2.2 on. Release 1.2 reads as release 1.1.

=============  ======================  ==========
Grade          Releases                ID
=============  ======================  ==========
75 MHz         1.0, 1.1, 1.2           4B530001
90 MHz         2.0, 2.1                4B530001
90 MHz         2.2                     4B530002
=============  ======================  ==========

STATUS and the counters are ring_clk registers. The counters count
events, wrap at 2^32 and clear on ring_rst_n only. CNT_OUT_DROP counts
exactly the packets that port_rst_n cut on m_axis, after their first
beat and before their last beat was taken. A packet whose last beat was
taken before the reset is not counted, however close to it. A packet
that ring_rst_n cuts is closed on m_axis as described in section Resets
and not counted, because the reset clears the counter. (Release 1.0
could count a packet that had closed in the four ring_clk cycles before
the reset.) TOKEN_SEEN is set when a slot has left the node with the
token bit set since ring_rst_n.

90 MHz grade
------------

The 90 MHz grade is release 1.1's node with ring_clk and rx_clk at 90 MHz
instead of 75 MHz. It is hardened as a level of its own,
``kayagum_sar_90``, and this section calls the 75 MHz level the base
grade. Everything above holds for the grade, except the clock rates, the
port budgets and the times that follow from them, which are given here,
and four rules that the grade keeps as release 1.1 had them (section
Behaviour below).

Clocks
~~~~~~

========  =========  ===========  =============================================
Clock     Frequency  Period (ns)  Source
========  =========  ===========  =============================================
ring_clk  90 MHz     11.111       chip clock generator
hclk      45 MHz     22.222       ring_clk divided by 2, rising edges aligned
rx_clk    90 MHz     11.111       forwarded by the deserializer
port_clk  62.5 MHz   16.0         MAC, as in the base grade
scan_clk  20 MHz     50.0         tester, as in the base grade
========  =========  ===========  =============================================

The grade has the same two modes, func and shift, the same 16 scan
chains, and clock gating in every domain.

Port budgets
~~~~~~~~~~~~

The receive window is given against the forwarded rx_clk at the pin. The
other budgets count from the mean clock arrival at the block's port
registers, as in the base grade. The table gives the input and output
delays in ns in func mode.

=====================  ========  ==============  ==============
Ports                  Clock     In max, min     Out max, min
=====================  ========  ==============  ==============
rx_data, rx_start      rx_clk    4.7, 0.6
tx_data, tx_start      ring_clk                  5.3, -0.5
s_axis_*, m_axis_*     port_clk  7.2, 1.0        7.2, 0.0
ahb_*, hrst_n          hclk      13.3, 0.0       13.3, 0.0
=====================  ========  ==============  ==============

These are the base grade's figures in nanoseconds. The neighbours are the
same deserializer, serializer, MAC and AHB fabric at either grade, so
their delays do not shrink with this block's clock, and at 90 MHz they
take a larger share of the period. hrst_n rises synchronously to hclk, as required
since release 1.1, and has the AHB input budget. In shift mode the port
budgets are those of the base grade, because scan_clk runs at 20 MHz in
both grades.

Other targets
~~~~~~~~~~~~~

The other targets are those of release 1.0.

==================================  ==================================================
Target                              Limit
==================================  ==================================================
Setup at ss, 5% OCV                 slack >= 0, with 3% of each period as setup
                                    uncertainty (0.333 ns on ring_clk and rx_clk,
                                    0.667 ns on hclk, 0.48 ns on port_clk)
Hold at ss, tt and ff, both modes   slack >= 0, with 50 ps of uncertainty
Hold buffers                        under 8% of standard-cell area
Clock skew                          0.6 ns in each domain
Insertion delay                     3.5 ns at most
ring_clk against hclk latency       within 0.3 ns
Static IR drop                      under 3% on each rail, at 6 mW per SRAM macro
Node transit                        5 ring_clk cycles at most
Sustained rate                      64 bits per port_clk cycle each way
Slot access decision                one ring_clk cycle
Context update                      within one slot
==================================  ==================================================

The 6 mW per macro is the base grade's 5 mW scaled with the clock.

Outline and pins
~~~~~~~~~~~~~~~~

The outline, the ports, the pins and their order are those of release
1.1 (Integration notes, sections Outline and Pins), so the chip can take
either grade's abstract in the same place. The grade has its own
placement and clock trees, so its clock latencies and Liberty views
differ from release 1.1's. The chip must balance its trees against the
grade's own latencies, which come with the grade's hand-off views.

Behaviour
~~~~~~~~~

At the ports the grade behaves as release 1.1 does, cycle for cycle,
because its RTL is release 1.1's. So four rules above do not hold for the
grade:

* ``source`` is ``NODE_ID`` as the cell is cut, not as it is inserted.
* The first return after a regeneration sets R whenever it comes, so with
  ``TOKEN_TIMEOUT`` 1 a token that is one slot late makes R one slot.
* In the first slot that the node sends as token master an arriving token
  passes, and the removal period of 4096 slots starts in the next slot.
* CNT_IN_DROP misses a packet whose beats were all still in the ingress
  FIFO or behind its pointer synchronizers when port_rst_n fell.

Times
~~~~~

Every count in this specification stays the same count in the grade, so
an interval that is counted in ring_clk cycles or slots lasts 75/90 of
its time in the base grade. A slot is four ring_clk cycles, 44.444 ns,
and the ring carries 22.5 M slots/s instead of 18.75 M. The table gives
the longer intervals at the reset values of TOKEN_TIMEOUT (4) and
SWEEP_INTERVAL (256).

==========================================  ======================  ==========  ==========
Interval                                    Count                   75 MHz      90 MHz
==========================================  ======================  ==========  ==========
Token removal after ring_rst_n or enable    4096 slots              218.4 us    182.0 us
Token timeout before R is measured          4096 slots              218.4 us    182.0 us
Token timeout once R is measured            4 x R slots             R x 213 ns  R x 178 ns
Token removal after an early token          2 x R slots             R x 107 ns  R x 89 ns
Sweep step                                  256 ring_clk cycles     3.413 us    2.844 us
Sweep of all 128 contexts                   32,768 ring_clk cycles  436.9 us    364.1 us
==========================================  ======================  ==========  ==========

The same applies to the other counts in ring_clk or hclk cycles, such as
the reset widths and the wait of an AHB transfer after hrst_n (section
Resets). Counts in port_clk cycles keep their times. The slot rate is now
above the 20.8 M cells/s of 24-byte packets, but the sustained rate is
still given for packets of 25 bytes or longer, which the bench's workload
uses (section Sustained rate).

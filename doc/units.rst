Units and their interfaces
==========================

This is the block's inside: what each unit does and what passes between
units. The top ``kayagum_sar`` only connects them, and its port list is
the reference for every name below. Unless a signal says otherwise, it is
a ring_clk signal, and a valid and ready pair moves one item on each
rising edge where both are high.

Clocks and resets
-----------------

``clock_reset`` holds the four ``clock_mux`` roots (functional clock, or
scan_clk when ``scan_mode`` is high) and the ``reset_sync`` instances.
Every reset below is active low, synchronized on assertion and release to
the clock that it names, and bypassed to its raw input in scan mode.

=================  ========  =============================================
Reset              Clock     Asserted while
=================  ========  =============================================
rst_ring_n         ring_clk  ring_rst_n
rst_h_n            hclk      hrst_n
rst_h_ring_n       hclk      ring_rst_n (tells ahb_regs to answer ERROR)
rst_rx_n           rx_clk    rx_rst_n or ring_rst_n
rst_ring_rx_n      ring_clk  rx_rst_n or ring_rst_n
rst_port_n         port_clk  port_rst_n
rst_port_x_n       port_clk  port_rst_n or ring_rst_n
rst_ring_port_n    ring_clk  port_rst_n or ring_rst_n
=================  ========  =============================================

Memories
--------

``sram_512x32`` and ``sram_256x32`` wrap the macros. Port 0 only writes
(``wr_en``, ``wr_addr``, ``wr_data``, whole words) and port 1 only reads.
A read requested in cycle ``t`` (``rd_en`` and ``rd_addr`` sampled at the
edge that ends ``t``) shows ``rd_data`` from the edge that ends ``t + 1``
until the next read lands, so data is used in cycle ``t + 2``. Reading an
address in the cycle that writes it gives an undefined word, so every unit
must bypass instead. The data buffers are four banks, bank ``i`` holding
bits ``32i+31:32i`` of a word, at address ``{cell[6:0], word[1:0]}``.

Ring path
---------

``ring_rx_buffer`` (rx_clk and ring_clk). Input register at the pins,
16-entry elastic buffer of 129 bits in flip-flops, Gray-coded pointers
through ``sync_cell``. The ring_clk side owns the slot counter, which
resets on ``frame_rst_n`` (``rst_ring_n``) alone, so that rx_rst_n does
not move the transmitted framing. Its outputs are always framed: ``eb_start`` is high on word 0 of every slot,
every fourth cycle, and ``eb_data`` is a registered word. ``eb_live`` is
low on filler words (before lock and in an inserted slip slot), which
carry an empty slot with the token clear. ``st_locked``, ``st_fill`` and
``ev_slip`` are as the interface specification states.

``slot_classify``. Registers every word (stage 1) as ``cl_data``,
``cl_start``, ``cl_word``. On word 0 it checks the header CRC and
registers the flags, which hold for the whole slot: ``cl_full``,
``cl_token``, ``cl_monitor``, ``cl_crc_ok``, ``cl_src``, ``cl_dst``,
``cl_local`` (full, CRC good, dest equals ``cfg_node_id``) and
``cl_returned`` (full, CRC good, source equals ``cfg_node_id``, dest
does not).

``slot_access``. Takes the decision on word 0 (stage 2 register) and
steers all four words into the transmit register (stage 3), which drives
``tx_data`` and ``tx_start``. It owns the credit and the token master.
When a staged cell goes in it pulses ``ins_take`` for one cycle during
word 0's decision. ``rm_valid`` is high for the four stage-2 words of a
removed local cell (case 3 only, not returned cells), with ``rm_start`` on
word 0 and ``rm_data`` the word as received. Event pulses last one cycle:
``ev_sent`` with ``ev_sent_dest`` per inserted cell, ``ev_returned`` with
``ev_returned_dest``, ``ev_crc_error``, ``ev_unclaimed``, ``ev_local``
(per removed local cell), ``ev_token_removed``, ``ev_token_regenerated``.

``insert_stage``. Holds two staged cells in flip-flops. It takes the next
cell from ``seg_queues`` (``q_valid``, ``q_cell``, ``q_dest``, ``q_take``),
reads its four words from the segmentation buffer's port 1, and then
frees the cell (``free_valid``, ``free_cell``, one cycle). The oldest
staged cell is offered as ``ins_data`` (word ``k`` in bits
``128k+127:128k``, word 0 complete with both CRCs as written, token and
monitor clear) and ``ins_dest``; ``ins_valid`` is high while one is
staged, and ``ins_take`` removes it.

Segmentation
------------

``seg_ingress`` (port_clk and ring_clk). The s_axis slave and an
asynchronous FIFO of beats. It keeps the MAC's packet state on
``mac_rst_n`` (``rst_port_n``), so that after a ring reset alone it takes
and drops the rest of the packet that was entering. ``ig_valid``, ``ig_data``, ``ig_keep``,
``ig_last``, ``ig_dest``, ``ig_class`` and ``ig_ready`` present the beats
on ring_clk. ``s_axis_tready`` is low while ``port_rst_n`` (the
``rst_port_x_n`` reset) is asserted and while the FIFO is full.

``seg_writer``. Cuts packets into cells. It takes a free cell from
``seg_queues`` (``alloc_valid``, ``alloc_cell``, ``alloc_take``), writes
each beat to its half of the word (``seg_wr_en`` per bank, one address),
and asks ``seg_queues`` for the cell's sequence number (``seq_req`` with
``seq_index = {dest, class}``, answered by ``seq_ack`` and ``seq_value``
one or more cycles later; the service stores the value plus one). After
the last beat of a cell it writes the header half of word 0 with both
CRCs, and then queues the cell (``enq_valid``, ``enq_cell``, ``enq_dest``,
``enq_ready``). While ``ingress_rst_n`` is low it drops the cell in
progress, keeps its buffer for the next one and counts one
``ev_ingress_drop`` if a packet was open.

``seg_queues``. ``NUM_DEST`` queues with head, tail and count in
flip-flops, the free list of 128 cells as a bitmap that reset fills,
links at link RAM addresses 0 to 127 and sequence numbers at 128 to 255
(``128 + {dest, class}``) with valid bits in flip-flops and a bypass for
a read of a word just written. The round-robin choice presents the head
of the next non-empty queue as ``q_cell`` and ``q_dest``. ``free_valid``
returns a cell to the free list.

Reassembly
----------

``ras_writer``. For each removed local cell (descriptors come at least
four cycles apart) it takes a free cell
(``alloc_valid``, ``alloc_cell``, ``alloc_take`` from ``ras_context``),
writes the four words, and checks the payload CRC. One cycle after word 3
it reports the cell (``cd_valid`` for one cycle) with ``cd_has_cell``
(low when there was no free cell), ``cd_cell``, ``cd_src``, ``cd_class``,
``cd_seq``, ``cd_first``, ``cd_last`` and ``cd_crc_ok``. It pulses
``ev_payload_crc_error`` and ``ev_no_buffer``.

``ras_context``. The 128 contexts at context RAM addresses 0 to 127
(``{source, class}``) and cell links at 128 to 255 (``128 + cell``), with
valid bits in flip-flops that reset clears, and the free list of the
reassembly buffer as a bitmap. It reads, updates and writes a context
within one slot, bypassing a context that it has just written, keeps the
ready list, and sweeps stale contexts. A dropped packet's cells go back
to the free list. It offers the cells of complete packets in order as
``out_valid``, ``out_cell``, ``out_ready``. ``free_valid`` and
``free_cell`` from ``ras_egress`` return delivered cells.

``ras_egress`` (ring_clk and port_clk). Takes cells in order, reads each
cell's words through the reassembly buffer's port 1 (word 0's header
gives ``length``, ``last``, source and class), and sends beats through an
asynchronous FIFO to the m_axis register. A taken cell stays on a
16-entry keep list and is freed once its reads are requested and its
packet has started on m_axis (first beat accepted), which the port side
reports through a Gray-coded count of started packets. When
``fifo_rst_n`` (``rst_ring_port_n``) falls, beats are dropped and the rest
of a started packet is still read and freed. Once the pipeline is empty,
the cells of every packet that had not started are taken again from the
keep list, so a complete packet that was waiting leaves whole after the
reset. One ``ev_egress_drop`` is counted when a started packet had not
ended. The m_axis register and the in-packet flag reset on
``port_rst_n`` only, and the FIFO's port side on ``port_fifo_rst_n``.

Counters and control
--------------------

``dest_counters``. 32-bit counters: SENT and RETURNED for the 32
destination IDs, and the event counters. ``cnt_data`` is the counter at
``cnt_index``: 0 to 31 SENT, 32 to 63 RETURNED, 64 to 76 the event
counters in the order of the register map (CNT_HDR_CRC at 64 to
CNT_LOCAL at 76), and zero elsewhere. It is read combinationally from
hclk logic, a timed path between related clocks.

``ahb_regs`` (hclk). The AHB-Lite slave. It holds the configuration
registers, whose outputs ring_clk logic reads directly, and loads the
read register at the end of each address phase, from ``cnt_data`` for
counter addresses and from the status inputs for STATUS.

Clock gates
-----------

``clock_gate`` wraps the kit's gate with test enable. Its ``test_enable``
is ``scan_en``. Each domain has gates on its wide registers: elastic
buffer entries (rx_clk), FIFO entries (port_clk and ring_clk), staging
registers and counters (ring_clk), and configuration registers (hclk).

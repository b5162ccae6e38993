Integration notes
=================

Kayagum-SAR is delivered as one hardened block, ``kayagum_sar``, to be
placed twice on the line card's switch chip, once for each of the two
counter-rotating rings. This page lists what the chip around it must
provide and what it can rely on.

Outline and pins
----------------

The block is an L: its bounding box less the south-east quarter, which
is left for the ring SerDes. The ring receive pins line the horizontal
notch edge and the ring transmit pins the vertical notch edge, so the
SerDes must sit in the notch, by the backplane pads. The clock and reset
pins of ring_clk, hclk and scan_clk stand on the vertical notch edge by
the inner corner. The packet port and its clock and reset are on the west
edge between the two SRAM arrays, and AHB-Lite and the scan ports are on
the north edge. Nothing of the block lies in the notch, so the chip may
route and place there freely.

Signals use met1 to met4. The supply ring on met4 and met5 follows the L,
and its segments are the block's VPWR and VGND pins. The chip's grid
should join the ring on met5 along its length, because the block's IR
drop is judged fed from the ring alone.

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

Resets
------

The four resets (ring_rst_n, hrst_n, rx_rst_n, port_rst_n) are active low
and may be asserted and released at any time, alone or together. Each is
synchronized inside the block on assertion and on release, so:

- the domain's clock must run while its reset is asserted;
- a reset must be held for at least four cycles of the slowest clock
  that it reaches (port_clk for port_rst_n, which also resets the ring
  side of both FIFOs);
- the AHB master must not start a transfer before the third rising edge
  of hclk after hrst_n rises.

The interface specification, section Resets, gives what each reset does
alone.

Ring
----

Node IDs are five bits, so a ring has at most 32 nodes. Exactly one node
per ring must be the token master (CTRL.MASTER). Node transit is three
ring_clk cycles from the elastic-buffer read to the transmit pins, and
the elastic buffer holds 8 to 11 words after lock, so a ring of N nodes
rotates in about N times (3 + 1 + 8 to 11) words plus the wires.

The serializer samples tx_data with 0.5 ns of hold after ring_clk at the
pin. The receive window is 0.6 to 4.7 ns after rx_clk at the pin.

Scan
----

With scan_mode high, scan_clk drives all four clock trees through the
clock muxes at their roots, and the reset synchronizers are bypassed so
that the tester owns the four reset pins, which must stay high during
shift. scan_en selects the scan input of every flip-flop and opens every
clock gate. There are 16 chains from scan_in[i] to scan_out[i], each
inside one clock tree. Their lengths are written by the flow in
build/flow/scan_chains.tsv, and the scan shift simulation checks them.
Scan capture is not timed.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty at the three corners, the
netlist, SPEF and the constraints of both modes under build/views/. The
SRAM macros have typical Liberty only, so every timing figure of the
block that passes through them is an estimate.

Each Liberty model is written in a session of its own with only its
corner loaded, from the functional constraints without their driving
cells, so the fast model carries the fast clock-to-output. The models
cover the functional mode only, and they leave out the block's internal
crossing bounds, which never reach a port. Their input hold figures
include the clock trees' insertion (at ss up to about 1.2 ns on the AHB
inputs), which the chip must meet at the pins.

The abstract's obstructions follow the L, but its SIZE is the bounding
box, because LEF has no other outline. A chip-level placer therefore
sees the notch as taken, so the SerDes is placed there by hand. The
notch pins stand 0.5 um inside the die, and the obstructions stop at
their outer ends.

Known limitations
-----------------

These were found by reading the RTL, and no bench run shows them.

- port_rst_n that falls within about two cycles after a packet's first
  beat was taken on m_axis can reach the ring side before the start count
  does. The packet then counts as not started and is sent again whole
  after the reset. The MAC, which was reset with the port, receives it
  once more.
- CNT_OUT_DROP counts a reset that catches a packet open on m_axis, and
  holds the open flag for four ring_clk cycles so that a port-side reset
  that comes first is still seen. A packet that closed in those four
  cycles is therefore counted as dropped too, so the counter can read one
  more than the packets that were cut.
- The AHB slave ignores transfers in the first two hclk cycles after hrst_n
  rises (section Resets above), which an AHB master that starts at once
  does not expect.

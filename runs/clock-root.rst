clock-root: ring_clk's insertion in shift mode, and the mux's edge
===================================================================

The first SIGNOFF PASS (run record signoff-freeze, first run) left one of
our own targets missed: ring_clk reached 3.532 ns in shift mode at ss.
Shift mode added 0.136 ns to the func figure, all of it ahead of the
tree:

::

   func:   ring_clk (in)  0.04   u_ring_clk_mux/X  0.56
   shift:  scan_clk (in)  0.13   u_ring_clk_mux/X  0.60

scan_clk's pin drove four loads (the ring_clk and hclk muxes and the first
buffers of the lines to the rx_clk and port_clk muxes), so the port's own
edge was slow. The clock stage now leaves the ring_clk mux alone on the
port and hangs the other three loads on one clkbuf_16 at the pin. A trial
build read 3.484 ns.

The full run on that flow then failed electrical, which had passed before:

::

   fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_1_0_0__00652_/A 0.5275 ns (at most 0.5),
        clkbuf_1_1_0__00652_/A 0.5262 ns (at most 0.5)

The tree builder had hung both trunk branches of ring_clk straight on the
mux2_8 (0.17 pF), where on the earlier layout it had put a root buffer
between them. After the tree, a mux whose output has more than one branch
now gets a clkbuf_16 beside it, which here took ring_clk and rx_clk. The
buffer sharpens the edge into the trunk more than it adds, so the
insertion fell slightly.

======================================  ==========  ==========  ==========
Figure (ss, extracted, own script)      First run   scan_clk    root buffer
======================================  ==========  ==========  ==========
ring_clk insertion, func                3.396 ns    3.423 ns    3.405 ns
ring_clk insertion, shift               3.532 ns    3.484 ns    3.469 ns
rx_clk insertion, shift                 3.181 ns    3.444 ns    3.371 ns
largest skew                            0.253 ns    0.257 ns    0.240 ns
ring_clk mux output slew (sign-off)     passed      0.528 ns    passed
======================================  ==========  ==========  ==========

The margin on insertion in shift mode is 31 ps, which is thin: a change
of placement moved it by up to 0.17 ns between layouts of this session.
The trial of the root buffer passed sign-off's electrical, slack (setup
+1.167 ns, hold +0.131 ns) and clocks checks; the full run follows in
the run record signoff-freeze.

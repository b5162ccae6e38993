clock-insertion: ring_clk from 3.98 to 2.95 ns at ss
====================================================

The first routed layout met setup and hold, but its ring_clk tree missed
the 3.5 ns insertion limit at ss. The clock target script read, on the
routed database extracted with the kit's max rules:

::

   func   ss     ring_clk    8729   3.583   3.830   3.984   0.401
     func/ss/ring_clk insertion 3.984 ns
   FAIL clock targets: insertion 3.984 ns (limit 3.5), skew 0.401 ns (limit 0.6), ring_clk to hclk gap 0.106 ns (limit 0.3), 2 modes x 3 corners

The tree builder had reported 3.56 to 3.80 ns for the same tree, so the
first question was why the estimates read low.

Wire estimates
--------------

The flow estimated wires with the values that set_wire_rc works out from
the LEF (met2 for signals, met3 for clocks). On one routed database, at ss
and with nominal rules, ring_clk came out as follows:

==========================================  =====================
Parasitics                                  ring_clk at ss
==========================================  =====================
set_wire_rc from the LEF                    3.45 to 3.61 ns
Estimates from the kit's extraction rules   4.33 to 4.64 ns
Extraction, read back as SPEF               4.26 to 4.55 ns
==========================================  =====================

The tree had been built on estimates that missed by 0.9 ns. The router's
own estimates follow the kit's rules once they are read, so a hook does
that after the constraints in every stage, and the tree is built on wire
values within 0.1 ns of extraction. The same comparison showed that an
extraction which is not read back as SPEF leaves the timer without wires
(48,097 unannotated drivers), and the final stage reported slacks without
wires until it wrote and read the SPEF.

Tree
----

The worst ring_clk path then had nine stages after the port, and three
of them did not belong to the tree:

::

     1    0.102    0.448    0.323    0.323 ^ ring_clk (in)
     1    0.016    0.122    0.492    0.815 ^ u_clock_reset.u_ring_clk_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)
     2    0.160    0.262    0.402    1.217 ^ clkbuf_0__00652_/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder had moved the ring_clk mux 400 um from its pin and made
eight copies of the rx_clk mux, repair had shrunk the muxes, and a root
buffer stood on every clock port. The clock stage now places each clock
mux beside its pin as mux2_8 and keeps it there with dont_touch, and takes
the buffer off each port. We then widened the sink clusters and built the
tree from clock inverters, whose stages are shorter than a clkbuf's at
ss. Each step below used the same placement, with estimates from the
kit's nominal rules at ss.

=================================================  ===============  ========
Tree                                               ring_clk at ss   Levels
=================================================  ===============  ========
Buffers, clusters of 30 within 100 um              3.93 to 4.13 ns  9 to 12
Muxes beside their pins, mux2_8, dont_touch        3.85 to 4.05 ns  9 to 12
Clusters within 200 um                             3.43 to 3.71 ns  8 to 10
No buffer on the clock ports                       3.29 to 3.57 ns  8 to 10
Inverters, 0.15 ns slew at the sinks               3.11 to 3.32 ns  14 to 18
=================================================  ===============  ========

These did not help, and were dropped: a global placement density of 0.5
or 0.6 (3.70 to 3.97 ns and 3.81 to 4.14 ns, with ring_clk setup at
placement down to +0.29 and -0.37 ns), a non-default rule on every level
(no change), clusters of 48 (no change), copies of the clock gates (3.90
to 4.21 ns), 600 um between tree buffers (4.17 to 4.59 ns), no root buffer
behind the clock gates (3.29 to 3.93 ns), and inverters mixed with
buffers (2.89 to 3.30 ns, with 0.41 ns of skew).

Shift mode
----------

With ring_clk fixed, the shift mode failed instead (hclk 3.80 ns and
rx_clk 3.67 ns at ss). Repair had buffered scan_clk as one chain of
buffers and inverters, which reached the hclk mux next to the scan_clk pin
by way of x = 2,280 um. The clock stage now removes that chain and hangs
the ring_clk and hclk muxes on the port. The rx_clk and port_clk muxes,
1,250 and 1,700 um away, each get a line of clkbuf_16 that starts at the
pin. Buffers every 700 um, behind one shared buffer at the pin, left
rx_clk at 3.72 ns in shift, and one for each 1,200 um or part of it, with
no shared buffer, brought it to 3.13 ns.

Result
------

hclk gets clkbuf_4 delay cells between its pin and its mux until its mean
latency is within 0.15 ns of ring_clk's, two of them in the last run. The
leaves that drive the SRAM clock pins in the array channels had edges of
149 ps at tt against sign-off's 150 ps, and are now set to clkinv_16,
which gave 124 ps. The table gives the largest insertion delay per mode at
ss, and the skew and the gap at the corner where each is largest, from
extraction with the kit's rules for each corner.

==================================  ==============  ==============  =======
Figure                              Buffer tree     Final           Limit
==================================  ==============  ==============  =======
ring_clk insertion, func, ss        3.98 ns         2.95 ns         3.5 ns
Largest insertion, shift, ss        3.84 ns         3.14 ns         3.5 ns
Largest skew in a domain            0.40 ns         0.25 ns         0.6 ns
ring_clk to hclk mean gap           0.11 ns         0.08 ns         0.3 ns
Largest clock-pin slew at tt        not read        124 ps          150 ps
Hold buffers                        730, 1.08%      1,247, 1.25%    8%
==================================  ==============  ==============  =======

The final run also repairs hold to 0.15 ns in place of 0.1 (hold-margin).
The first inverter-tree run, at the smaller margin, had 1,683 hold
buffers, and later runs had 896 to 1,248 as the netlist and the scan_clk
lines changed. We did not trace where they went. The figures rest on the
SRAMs' typical view and are estimates.

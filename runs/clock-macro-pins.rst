clock-macro-pins: SRAM clock pins stay on the ring_clk tree
===========================================================

The first clock stage took the 20 SRAM clock pins off ring_clk before the
tree was built and hung each one afterwards on the nearest leaf net below
the ring_clk mux that passes no clock gate. Most flops sit behind a clock
gate, so few such leaves exist, and for several macros the nearest one was
driven from far away:

::

   u_ras_context.u_macro            clk1  on clknet_leaf_387__00652_        1120 um from its driver
   u_seg_data0.u_macro              clk0  on clknet_leaf_51__00652_          954 um from its driver
   u_seg_link.u_macro               clk1  on clknet_leaf_387__00652_        1054 um from its driver

Those pins came out up to 0.5 ns later than the flops around them. We
then left the pins on the net and let the tree builder take them as
sinks. It balanced them with the flops, so the clock stage keeps them
attached and the hanging procedure was dropped.

Both runs used the same placement. Latencies are at ss, nominal, from
placement estimates with the flow's wire values of the time (which read
low, see clock-insertion).

===============================  ====================  ====================
ring_clk at ss                   Hung on leaf nets     Left on the tree
===============================  ====================  ====================
Flops                            3.44 to 3.63 ns       3.64 to 3.86 ns
SRAM clock pins                  3.61 to 4.13 ns       3.66 to 3.75 ns
Domain skew                      0.69 ns               0.23 ns
===============================  ====================  ====================

Hold into the SRAM inputs was not judged here. The routed runs that
followed hold every corner with the pins on the tree (clock-insertion).

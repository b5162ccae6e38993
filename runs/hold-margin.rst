hold-margin: 0.15 ns of hold margin in repair
=============================================

Repair after the tree and again on the global routes aims at 0.1 ns of
hold slack at every corner, on estimates from the kit's nominal rules.
The final stage times hold on an extraction with the kit's min rules, as
sign-off does at the fast corner, and there the margin shrank by up to
0.09 ns. In one run hclk held +0.139 ns at ff after repair on the global
routes and +0.053 ns once extracted. The next run ended at +0.014 ns:

::

   hclk       ff          9.391      0.014
   ring_clk   ff          4.857      0.040

A few picoseconds of any later change would turn that into a miss, so
repair now aims at 0.15 ns. The two runs below differ only in that
setting and in the spacing of the scan_clk lines, which does not reach
the functional paths.

=========================  ==========  ==========
Worst slack, extracted     0.10 ns     0.15 ns
=========================  ==========  ==========
hclk hold at ff            +0.014 ns   +0.076 ns
ring_clk hold at ff        +0.040 ns   +0.073 ns
rx_clk hold at ff          +0.061 ns   +0.105 ns
ring_clk setup at ss       +1.105 ns   +0.978 ns
Hold buffers               896         1,248
Hold-buffer area           1.11%       1.24%
=========================  ==========  ==========

The shift mode's own hold is not timed by the flow, which repairs with
scan_en free under the functional clocks, and was left to sign-off.

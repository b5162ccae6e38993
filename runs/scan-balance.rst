scan-balance: sharing the 16 chains among the four domains
==========================================================

The 16 scan chains run from 78 to 812 flops, and a load of the chains
takes as many scan_clk cycles as the longest one. Every chain stays
inside one clock tree, so the question was whether another sharing of
the 16 chains among the domains gives a shorter longest chain.

The chains were shared in proportion to each domain's flops, by the
largest remainder, with one chain at least for each domain. The chain
stage now gives each domain one chain and every further chain to the
domain whose chains are then the longest, which makes the longest chain
as short as chains inside one domain allow. On the frozen design both
rules give the same sharing:

==========  ======  ======  ================
Domain      Flops   Chains  Flops per chain
==========  ======  ======  ================
ring_clk    8,928   11      811 or 812
rx_clk      2,205   3       735
port_clk    777     1       777
hclk        78      1       78
==========  ======  ======  ================

No sharing does better. A longest chain under 812 flops needs 12 chains
for ring_clk (8,928 / 11 is 811.6), and the four chains left would give
rx_clk two chains of 1,103. The hclk chain stays short because hclk has
only 78 flops and may not share a chain with another tree.

The release run's chain list (build/flow/scan_chains.tsv of the
release-1.0 run) has exactly these lengths, and the scan shift
simulation passed through all 16 chains on its final netlist:

::

   PASS chains: 16 chains: ring_clk 811+812+811+812+812+811+812+812+811+812+812, hclk 78, rx_clk 735+735+735, port_clk 777
   scan-shift: build/flow/final.v, 11988 flops, 1.0 s, log in build/checks/scan_shift/sim.log
   SCAN SHIFT PASS: 16 chains, lengths 78 to 812

The sharing rule was also run on its own on two small cases (two
domains of 100 flops and 3 chains, and 3 domains with 2 chains, which
must stop with an error), and gave 2 and 1 chains and the error.

Hold timing
===========

Kayagum-SAR is timed for hold at ss, tt and ff in both modes, func and
shift, with 50 ps of hold uncertainty on every clock. The hard cases are
known from the plan: the tx outputs, which the serializer samples with
0.5 ns of hold, the rx inputs, whose window is given at the pin, the
paths between ring_clk and hclk, the SRAM inputs and the scan chains.
Hold repair after the clock trees aims at 0.15 ns at every corner, and
the buffers that it adds are named hold_buffer_* so that their area can
be told apart from the rest of the netlist. The specification allows 8%
of standard-cell area for them.

The verdict on hold stays with the sign-off command, which extracts its
own parasitics. The figures below are a report, for the chip team and
for us, of where the hold margin of the final layout lies and what it
cost.

How the figures are made
------------------------

``make hold-report`` (also part of ``make views``) runs one timer session
for each mode and corner in the place-and-route tool, on the final
database. Each session loads one corner alone, because with several
corners loaded a generated clock's latency mixes them and the fast
corner gets slow delays, which hides hold misses there. The parasitics
are those of the hand-off views: the SPEF from the kit's max rules for
setup and the one from its min rules for hold. The SRAMs have their
typical view at every corner, with the 10% derate of the constraints.

Every hold endpoint is put in the class of its worst hold path in that
session, in this order of precedence:

=================  ==========================================================
Class              Paths
=================  ==========================================================
rx inputs          from rx_data and rx_start
tx outputs         to tx_data and tx_start
AXI4-Stream        from or to s_axis_* and m_axis_*
AHB                from or to ahb_*
scan chains        from scan_in, to scan_out, and into a scan data pin (SCD)
                   of a flop that build/flow/scan_chains.tsv lists
into the SRAMs     into a pin of an SRAM macro
out of the SRAMs   from an SRAM's read data into a register
ring_clk to hclk   launched by ring_clk and captured by hclk, and the reverse
inside a domain    launched and captured by one clock (ring_clk, hclk,
                   rx_clk, port_clk, or its scan_* clock in shift)
=================  ==========================================================

The scan data pin is the one that the cell's Liberty marks as
test_scan_in. The sky130 scan flops check hold on it whatever scan_en is,
so the chains show up in func too. An endpoint that fits no class, such
as a crossing between asynchronous domains whose hold exception has gone
missing, stops the report with an error. ``make test-hold-report`` shows
this on a small bad case.

Each session reads the final database and the SPEF views from build/
and the project's own func or shift constraints. The SRAM pins, scan
data pins and chain members are found by query, so the report runs on
whatever final database the flow leaves.

Hold slack
----------

The tables below come from ``make hold-report`` of 2026-12-22 22:23 UTC
on the final layout made by the flow at commit 1b3f238, the layout of
the last run in the signoff-freeze record. The report scripts are those
of commit 18c8627. These tables will be replaced by those of the release
run. Endpoints are counted at ff. No class has a negative slack in any
mode or corner, so the total negative slack is zero everywhere. The last
column counts endpoints with less than 0.1 ns of hold slack at ff (none
at ss or tt). Rows marked (est.) rest on the SRAMs' typical-only Liberty
and are estimates.

Functional mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           18         +0.675    +0.345    +0.216    0
hclk to ring_clk           35         +1.043    +0.396    +0.168    0
into the SRAMs (est.)      516        +0.446    +0.186    +0.093    8
out of the SRAMs (est.)    290        +7.325    +7.036    +6.929    0
scan chains                11,988     +0.415    +0.168    +0.064    101
rx inputs                  129        +0.610    +0.389    +0.391    0
tx outputs                 129        +1.286    +0.356    +0.065    1
AXI4-Stream                723        +0.756    +0.396    +0.254    0
AHB                        90         +0.398    +0.144    +0.046    22
inside ring_clk            14,297     +0.506    +0.230    +0.091    1
inside hclk                78         +0.443    +0.242    +0.160    0
inside rx_clk              2,118      +0.522    +0.269    +0.153    0
inside port_clk            266        +0.514    +0.250    +0.150    0
=========================  =========  ========  ========  ========  =========

Shift mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           0          excepted  excepted  excepted  0
hclk to ring_clk           0          excepted  excepted  excepted  0
into the SRAMs (est.)      516        +0.446    +0.186    +0.093    8
out of the SRAMs (est.)    290        +25.621   +25.351   +25.252   0
scan chains                12,004     +0.415    +0.168    +0.064    101
rx inputs                  129        +2.564    +1.497    +1.161    0
tx outputs                 129        +1.286    +0.356    +0.065    1
AXI4-Stream                723        +0.756    +0.396    +0.254    0
AHB                        108        +0.404    +0.147    +0.047    22
inside ring_clk            9,869      +0.506    +0.230    +0.091    1
inside hclk                4          +0.712    +0.309    +0.165    0
inside rx_clk              2,091      +0.522    +0.269    +0.153    0
inside port_clk            133        +0.733    +0.323    +0.176    0
=========================  =========  ========  ========  ========  =========

In shift the four trees hang on scan_clk, and hold between them is
excepted because no shift data crosses from one tree to another. The
trees below the clock muxes are the same in both modes, so the chains,
SRAM inputs and in-domain paths have the same slack in both. An endpoint
that has both in-domain paths and paths from another tree counts only
in-domain in shift, which is why inside hclk falls from 78 endpoints to 4.
The rx inputs gain 0.8 ns at ff and 2.0 ns at ss in shift, because there they count from
the mean arrival of the rx tree, while in func the receive window is
given against rx_clk at the pin. The SRAM read data comes after the
falling edge, so the paths out of the SRAMs have half a period to spare.

The report gives the worst path of every class. At ff in func the three
tightest are:

::

   AHB          +0.046  ahb_hwdata[10] -> u_ahb_regs.cfg_sweep_interval[10]/D
   scan chains  +0.064  u_ras_egress.g_entry[2].stored[15]/Q -> u_ras_egress.u_beat_fifo.g_entry[4].stored[63]/SCD
   tx outputs   +0.065  u_slot_access.tx_data[35]/Q -> tx_data[35]

Hold buffers
------------

Each cell named hold_buffer_* is followed forward from its output,
through any buffers and logic, to the endpoints that it reaches. It is
counted in the class of the reached endpoint with the least hold slack
over both modes and all three corners. The share is of the 692,050 um2
of standard cells (fill, taps and macros left out).

=========================  =======  ==========  =========  ===========================
Class                      Buffers  Area (um2)  Share (%)  Least slack at
=========================  =======  ==========  =========  ===========================
rx inputs                  365      3,595       0.519      ff (359), tt (6), func
scan chains                763      2,974       0.430      ff, both modes
tx outputs                 287      2,487       0.359      ff, both modes
inside ring_clk            6        28          0.004      ff
inside hclk                3        13          0.002      ff, func
into the SRAMs (est.)      3        11          0.002      ff, both modes
AHB                        2        8           0.001      ff, both modes
inside port_clk            1        8           0.001      ff, func
inside rx_clk              1        4           0.001      ff, func
All hold buffers           1,431    9,126       1.32       budget 8%
=========================  =======  ==========  =========  ===========================

No hold buffer serves the crossings between ring_clk and hclk, the AXI4-Stream
ports or the paths out of the SRAMs. No buffer reaches only endpoints
without a hold check.

What drives the repairs
-----------------------

**rx inputs.** The receive window is given against rx_clk at the pin,
0.6 ns minimum, so the capture register's whole insertion delay, less
those 0.6 ns, has to be made up by delay on the data path. For
rx_data[5] the register's clock arrives at 1.01 ns at ff and 2.37 ns at
ss. Two delay cells (dlygate4sd3_1, about 0.35 ns at ff and 1.0 ns at ss)
cover both corners. Because the cells scale with the tree, every corner
needs about the same count, and the least slack that is left lands at ff
(+0.391 ns). This is the largest class by area, at about 2.8 cells an
input.

**Scan chains.** A chain link runs from one flop's Q to the next flop's
SCD with no logic between, so at ff the clock-to-Q (about 0.21 ns) barely
exceeds the skew between two leaves, the uncertainty and the library
hold. Chains are stitched by location, so a link often joins flops
behind different clock gates. The worst link at ff runs from
u_ras_egress.g_entry[2] (clock at 1.24 ns) to u_beat_fifo.g_entry[4]
(1.44 ns). The repair binds at ff, alike in both modes, and 101 links
are still within 0.1 ns there.

**tx outputs.** The serializer needs 0.5 ns of hold after ring_clk, and
the output delay counts from the register nearest the mean ring_clk
arrival. On tx_data[35] at ff the launching register is clocked 0.21 ns
before that reference, so the path needs about 0.71 ns, and clock-to-Q
and two buffers give 0.43 ns. One delay cell makes up the rest. Over all
outputs that took 287 cells (2.2 an output), and the class binds at ff
(+0.065 ns on tx_data[35]).

**AHB.** The AHB inputs have a minimum input delay of zero against the
mean hclk arrival. Only two buffers were needed, but this class holds the
least slack of the block, +0.046 ns at ff, and 22 of its endpoints are
within 0.1 ns.

**SRAM inputs.** The macro clock pins hang on the register tree at the
latency of the flops around them, so the address and data pins need
little repair: three buffers, and +0.093 ns at ff on din0 of
u_seg_data3. These figures are estimates, because the SRAM hold times
come from the typical view at every corner.

**ring_clk and hclk.** hclk is built to the latency of ring_clk within
0.3 ns, and the paths between them keep +0.168 ns at ff without a buffer.

Comparison and open points
--------------------------

The flow's own final report, which loads the three corners in one
session, gives the same worst hold per clock at ff (hclk +0.046 ns,
ring_clk +0.064 ns). The signoff-freeze record lists +0.131 ns as the
worst hold in func at ff, on u_seg_queues.g_queue[0].head_cell[1]/SCD.
This report finds less on other pins: +0.064 ns on a scan data pin and
+0.046 ns on an AHB input. OpenROAD, reading the final DEF with the same
SPEF files and the ff Liberty, gave +0.065 ns and +0.046 ns on those two
and +0.077 ns on the pin that sign-off names. The timers agree, so the
gap lies in what the sign-off command does on its own (its extraction at
least), which was not looked into here.

On tx_data[35] OpenROAD gave +0.238 ns where the place-and-route tool's
timer gives +0.065 ns. Both count the output delay from the register
nearest the mean ring_clk arrival, but they pick different registers
(1.22 ns and 1.44 ns of latency at ff, about 0.11 ns either side of the
mean of 1.33 ns). The port hold figures here therefore carry about
0.1 ns of uncertainty in either direction, and the lower one is shown.

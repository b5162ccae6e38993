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

The tables below come from ``make hold-report`` in the release run
(run record release-1.0): the final layout that the flow made at commit
3ffcf56 from a clean checkout, reported at 2026-12-23 00:01 UTC.
Endpoints are counted at ff. No class has a negative slack in any mode
or corner, so the total negative slack is zero everywhere. The last
column counts endpoints with less than 0.1 ns of hold slack at ff (none
at ss or tt). Rows marked (est.) rest on the SRAMs' typical-only Liberty
and are estimates.

Functional mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           19         +0.620    +0.359    +0.235    0
hclk to ring_clk           33         +1.137    +0.404    +0.157    0
into the SRAMs (est.)      516        +0.641    +0.290    +0.159    0
out of the SRAMs (est.)    290        +7.476    +7.149    +7.014    0
scan chains                11,988     +0.297    +0.117    +0.055    147
rx inputs                  129        +0.341    +0.289    +0.326    0
tx outputs                 129        +1.436    +0.435    +0.093    1
AXI4-Stream                723        +0.853    +0.452    +0.296    0
AHB                        89         +0.523    +0.230    +0.090    1
inside ring_clk            14,299     +0.423    +0.175    +0.076    11
inside hclk                78         +0.416    +0.245    +0.155    0
inside rx_clk              2,118      +0.513    +0.265    +0.152    0
inside port_clk            266        +0.515    +0.253    +0.143    0
=========================  =========  ========  ========  ========  =========

Shift mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           0          excepted  excepted  excepted  0
hclk to ring_clk           0          excepted  excepted  excepted  0
into the SRAMs (est.)      516        +0.641    +0.290    +0.159    0
out of the SRAMs (est.)    290        +25.772   +25.464   +25.337   0
scan chains                12,004     +0.297    +0.117    +0.055    147
rx inputs                  129        +2.016    +1.229    +0.978    0
tx outputs                 129        +1.436    +0.435    +0.093    1
AXI4-Stream                723        +0.853    +0.452    +0.296    0
AHB                        108        +0.596    +0.268    +0.115    0
inside ring_clk            9,869      +0.423    +0.175    +0.076    11
inside hclk                4          +0.726    +0.318    +0.173    0
inside rx_clk              2,091      +0.513    +0.265    +0.152    0
inside port_clk            133        +0.651    +0.278    +0.143    0
=========================  =========  ========  ========  ========  =========

In shift the four trees hang on scan_clk, and hold between them is
excepted because no shift data crosses from one tree to another. The
trees below the clock muxes are the same in both modes, so the chains,
SRAM inputs and in-domain paths have the same slack in both. An endpoint
that has both in-domain paths and paths from another tree counts only
in-domain in shift, which is why inside hclk falls from 78 endpoints to
4. The rx inputs gain 0.65 ns at ff and 1.7 ns at ss in shift, because
there they count from the mean arrival of the rx tree, while in func the
receive window is given against rx_clk at the pin. The SRAM read data
comes after the falling edge, so the paths out of the SRAMs have half a
period to spare.

The report gives the worst path of every class. At ff in func the
tightest are:

::

   scan chains      +0.055  u_slot_access.tx_data[51]/Q -> u_slot_access.hold_cell[358]/SCD
   inside ring_clk  +0.076  u_ras_data0.rd_data[22]/Q -> u_ras_egress.g_slot[1].stored_low[22]/D
   AHB              +0.090  ahb_hsel -> u_ahb_regs.error_first/D
   tx outputs       +0.093  u_slot_access.tx_data[70]/Q -> tx_data[70]

Hold buffers
------------

Each cell named hold_buffer_* is followed forward from its output,
through any buffers and logic, to the endpoints that it reaches. It is
counted in the class of the reached endpoint with the least hold slack
over both modes and all three corners. The share is of the 679,103 um2
of standard cells (fill, taps and macros left out).

=========================  =======  ==========  =========  ===========================
Class                      Buffers  Area (um2)  Share (%)  Least slack at
=========================  =======  ==========  =========  ===========================
scan chains                674      2,749       0.405      ff, both modes
rx inputs                  307      2,731       0.402      ff (300), tt (7), func
tx outputs                 267      2,566       0.378      ff, both modes
inside ring_clk            10       38          0.006      ff
AHB                        2        8           0.001      ff, func
inside port_clk            1        8           0.001      ff, func
inside hclk                1        4           0.001      ff, func
inside rx_clk              1        4           0.001      ff, func
All hold buffers           1,263    8,107       1.19       budget 8%
=========================  =======  ==========  =========  ===========================

No hold buffer serves the crossings between ring_clk and hclk, the SRAM
pins, the AXI4-Stream ports or the paths out of the SRAMs. No buffer
reaches only endpoints without a hold check.

What drives the repairs
-----------------------

**rx inputs.** The receive window is given against rx_clk at the pin,
0.6 ns minimum, so the capture register's whole insertion delay, less
those 0.6 ns, has to be made up by delay on the data path. The rx_clk
tree reaches its registers at about 0.75 ns at ff and 2.0 ns at ss, and
delay cells (dlygate4sd3_1, about 0.35 ns at ff and 1.0 ns at ss) cover
both corners. Because the cells scale with the tree, every corner needs
about the same count, and the least slack that is left lands at tt
(+0.289 ns), with +0.326 ns at ff. This class took 2.4 cells an input.

**Scan chains.** A chain link runs from one flop's Q to the next flop's
SCD with no logic between, so at ff the clock-to-Q (about 0.21 ns) barely
exceeds the skew between two leaves, the uncertainty and the library
hold. Chains are stitched by location, so a link often joins flops
behind different clock gates. The repair binds at ff, alike in both
modes, and 147 links are still within 0.1 ns there in this report.

**tx outputs.** The serializer needs 0.5 ns of hold after ring_clk, and
the output delay counts from the register nearest the mean ring_clk
arrival. A launching register clocked earlier than that reference needs
the difference on top of the 0.5 ns, which clock-to-Q and the output
buffers do not give, so delay cells make up the rest. Over all outputs
that took 267 cells (2.1 an output), and the class binds at ff.

**AHB.** The AHB inputs have a minimum input delay of zero against the
mean hclk arrival. Two buffers were needed, and the least slack is
+0.090 ns at ff on ahb_hsel.

**SRAM inputs.** The macro clock pins hang on the register tree at the
latency of the flops around them, so the address and data pins needed no
repair, and keep +0.159 ns at ff on din0 of u_seg_link. These figures
are estimates, because the SRAM hold times come from the typical view at
every corner.

**ring_clk and hclk.** hclk is built to the latency of ring_clk within
0.3 ns (0.06 ns in the release layout), and the paths between them keep
+0.157 ns at ff without a buffer.

Comparison and open points
--------------------------

The sign-off command's worst hold in the release run is +0.124 ns at ff
in both modes, on the same scan link that this report puts at +0.055 ns
(u_slot_access.tx_data[51] to hold_cell[358]/SCD), and its worst output
hold is +0.271 ns on tx_data[70], where this report gives +0.093 ns. This
report, which uses the place-and-route tool's timer on the flow's own
extraction, is therefore the more pessimistic one here by about 0.07 ns
on internal paths. On the layout of the signoff-freeze record, OpenROAD
reading the final DEF with the same SPEF files and the ff Liberty agreed
with this report's timer within 1 ps on internal paths, so the gap lies
in what the sign-off command does on its own (its extraction at least),
which was not looked into further.

On the tx outputs the timers differ more. Both count the output delay
from the register nearest the mean ring_clk arrival, but they can pick
different registers, about 0.1 ns apart in latency at ff. The port hold
figures here therefore carry about 0.1 ns of uncertainty in either
direction, and the lower one is shown.

Release 1.1
-----------

The ECO of release 1.1 added no hold buffer and removed one that only
served a removed gate, so 1,262 remain (1.19%). Sign-off reads hold at
ff as +0.119 ns, 5 ps below release 1.0, on the scan link from the new
flop u_ras_egress.u_quiet_sync.stage1 into the beat FIFO (run record
release-1.1). ``make eco-views`` writes release 1.1's two hold reports
under build/eco/views/, by the same classes. The class AHB now includes
the hrst_n pin, whose release is timed as an AHB input.

90 MHz grade
------------

The 90 MHz grade has its own placement, clock trees and hold repair, and
its two hold reports are written by the same script and classes under
build/grade90/views/. The tables below are release 2.0's, from the
reports that ``make signoff`` wrote in the clean checkout of commit
2d650b3 (layout of 20:52 UTC, reported at 20:54 UTC on 2026-12-23, run
record release-2.0). That layout is byte for byte the one of run record
grade90-candidate. Endpoints are counted at ff, and the last column counts
endpoints under 0.1 ns at ff (none at ss or tt). No class has a negative
slack.

Functional mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           23         +0.798    +0.423    +0.253    0
hclk to ring_clk           22         +0.904    +0.310    +0.115    0
into the SRAMs (est.)      516        +0.506    +0.230    +0.123    0
out of the SRAMs (est.)    290        +6.218    +5.926    +5.825    0
scan chains                11,993     +0.389    +0.150    +0.060    372
rx inputs                  129        +0.460    +0.354    +0.367    0
tx outputs                 129        +1.698    +0.571    +0.213    0
AXI4-Stream                723        +0.926    +0.420    +0.264    0
AHB                        87         +0.435    +0.168    +0.055    7
inside ring_clk            14,313     +0.398    +0.175    +0.067    230
inside hclk                78         +0.550    +0.317    +0.186    0
inside rx_clk              2,118      +0.379    +0.193    +0.126    0
inside port_clk            271        +0.641    +0.315    +0.173    0
=========================  =========  ========  ========  ========  =========

Shift mode:

=========================  =========  ========  ========  ========  =========
Class                      Endpoints  ss (ns)   tt (ns)   ff (ns)   Under 0.1
=========================  =========  ========  ========  ========  =========
ring_clk to hclk           0          excepted  excepted  excepted  0
hclk to ring_clk           0          excepted  excepted  excepted  0
into the SRAMs (est.)      516        +0.506    +0.230    +0.123    0
out of the SRAMs (est.)    290        +25.592   +25.330   +25.243   0
scan chains                12,009     +0.389    +0.150    +0.060    372
rx inputs                  129        +2.155    +1.301    +1.018    0
tx outputs                 129        +1.698    +0.571    +0.213    0
AXI4-Stream                723        +0.926    +0.420    +0.264    0
AHB                        107        +0.483    +0.192    +0.070    6
inside ring_clk            9,870      +0.398    +0.175    +0.067    230
inside hclk                5          +0.759    +0.340    +0.186    0
inside rx_clk              2,091      +0.460    +0.217    +0.126    0
inside port_clk            136        +0.726    +0.319    +0.173    0
=========================  =========  ========  ========  ========  =========

At ff the tightest paths are in the AHB class (+0.055 ns, ahb_hwdata[15]
into u_ahb_regs.cfg_sweep_interval[15]), the scan link into
u_seg_queues.g_queue[15].head_cell[0] (+0.060 ns) and inside ring_clk
(+0.067 ns, from u_insert_stage into u_slot_access.hold_cell[137]).
Sign-off reads hold at ff as +0.125 ns in both modes, from
u_insert_stage.free_cell[3] (run record release-2.0). The flow's timer, which these reports use, reads
hold about 0.07 ns more pessimistic than sign-off.

The hold buffers are counted as in section Hold buffers:

=========================  =======  ==========  =========  ===============================
Class                      Buffers  Area (um2)  Share (%)  Least slack at
=========================  =======  ==========  =========  ===============================
scan chains                667      3,127       0.449      ff, both modes
tx outputs                 307      2,399       0.345      ff, both modes
rx inputs                  299      2,715       0.390      ff (293), tt (6), func
inside ring_clk            319      1,348       0.194      ff, both modes (318) or func (1)
AHB                        5        23          0.003      ff, func
inside rx_clk              1        9           0.001      ff, func
inside port_clk            1        4           0.001      ff, func
All hold buffers           1,599    9,623       1.38       budget 8%
=========================  =======  ==========  =========  ===============================

The share is of the grade's 695,996 um2 of standard cells, against 1.19%
for release 1.1. The grade needs more buffers on the scan links and
inside ring_clk than release 1.1 (319 against 10 in release 1.0), and
none on the SRAM inputs.

At the shorter period a hold buffer must not eat into a path's setup
margin. The buffers report counts the buffers on paths with under 10% of
the period as setup slack at ss, and at func ss that is 0 of the 1,599
(0 in shift as well). The hold buffers sit on port, scan and short
ring_clk paths, all with plenty of setup slack.

Release 2.1
-----------

Release 2.1 adds spare cells to release 2.0's layout and no hold
buffer, and its hold reports under build/spares/views/ come from the
same script and classes. The figures here are from the reports that
``make signoff`` wrote in the clean checkout of commit df76535 (layout of
03:27 UTC, reported at 03:29 UTC on 2026-12-24, run record release-2.1). Every class keeps release 2.0's slack within
2 ps at every corner and mode, with one exception. The tx outputs' hold
moved from +0.213 to +0.165 ns at ff (from +1.698 to +1.601 ns at ss),
because the constraints time the ports against the register nearest the
mean latency, and the layout's few picoseconds of latency change made
another register the reference. The scan-chain class has 373 endpoints
under 0.1 ns at ff against 372. Sign-off reads hold as +0.467, +0.228
and +0.125 ns at ss, tt and ff in func (run record release-2.1). The
1,599 hold buffers are release 2.0's, and their share is 1.34% of the
standard-cell area with the spares and 1.38% without.

Release 2.2
-----------

Release 2.2 rewires four spare cells of release 2.1 and adds no hold
buffer, and its hold reports under build/eco2/views/ come from the same
script and classes. The figures here are from the report that the
clean-checkout release run of commit d076170 wrote (layout of 14:50 UTC,
reported at 14:52 UTC on 2026-12-24, run record release-2.2), which has
every figure of the working build's report of run record eco2-layout.
Every class keeps
release 2.1's worst slack within 1 ps at every corner and mode, with one
exception. The tx outputs' hold at ss moved from +1.601 to +1.697 ns in
both modes (+0.500 to +0.502 ns at tt in shift), because the ports are
timed against the register nearest the mean latency and another register
became that reference. At ff it stays +0.165 ns. One endpoint joined the
AHB class at each corner, from the class ring_clk to hclk at ss and from
inside hclk at tt and ff, since its worst hold path now starts at another
register or input. The changed D pins keep +0.748 and
+0.554 ns of hold at ff by sign-off (Integration notes, section Release
2.2).

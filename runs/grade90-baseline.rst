grade90-baseline: release 1.1's layout timed at 90 MHz
======================================================

The 90 MHz grade (level kayagum_sar_90) runs ring_clk and rx_clk at 11.111
ns and hclk at 22.222 ns, with 3% setup uncertainty and the port budgets
and crossing bounds scaled to the new period. port_clk stays at 16 ns and
the shift constraints are release 1.1's. Before the grade got a layout of
its own, we timed release 1.1's routed layout (build/eco/flow, final DEF
021e7011...) with the grade's constraints at every corner in both modes:

::

   signoff run signoff/kayagum_sar_90.toml --only corners,parasitics,slack,clocks -D layout=build/eco/flow -j 4 --out build/signoff-grade90-baseline

::

   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  corners      12 of 12 items passed, 286 s
   FAIL  slack        44 of 45 items passed, 286 s
           fail setup/func/ss_100C_1v60: -0.87178 ns (at least 0), u_seg_ingress.u_fifo.rd_bin[1]$_DFF_PP0_/Q to u_seg_writer.fin_crc[12]$_DFFE_PP_/D; 57 of 25773 endpoints miss, by 21.19 ns in all

Only setup in func mode at ss fails. The 57 endpoints fall into four
groups of one-cycle ring_clk paths, and every one of them is logic depth.
On the worst path of each group the wires add at most 0.050 ns, and the
clock tree costs at most 0.113 ns once reconvergence pessimism is
credited. Hold does not change with the period, and it matches release
1.1's on this layout at every corner.

How the paths were classed
--------------------------

The sign-off's setup.rpt and hold.rpt hold only the five worst paths of
each group, but its sta.tsv lists every endpoint with its slack and start
point, and the 57 failing endpoints were taken from there. To class the
paths by clock and to read the worst ones in full, we ran the sign-off's
own timing script (timing/MODE/CORNER/sta.tcl) again in a scratch folder
outside the build, at four threads, with its report step replaced by a
loop that writes the worst path of every endpoint and path group with its
start point and both clocks, and by full path reports with input pins.
It reads the same layout, SPEF and constraints, and it gave the sign-off's
worst setup and hold slack at all six modes and corners.

A reg2reg path is classed by the first name in the hierarchy of its start
and end points. Paths from an SRAM's dout pins, to any SRAM pin, to or
from the ports, the crossings bounded by set_max_delay, the recovery and
removal checks with the reset inputs, and all of shift mode make their own
classes. The paths between hclk and ring_clk are timed together and stay
in reg2reg.

==============================================  =======  =======  ======  ========================
Class                                           Failing  Setup,   Worst   Lever
                                                         func ss  hold
==============================================  =======  =======  ======  ========================
u_seg_ingress to u_seg_writer (crc, fin_crc)    31       -0.872   +0.386  synthesis
u_seg_queues to u_seg_writer (seg_wr_data)      5        -0.757   +0.277  synthesis, then RTL
u_ring_rx_buffer to u_slot_classify             3        -0.336   +0.169  synthesis
u_ring_rx_buffer to itself (eb_data)            18       -0.253   +0.139  synthesis, then RTL
u_seg_queues to itself                          0        +0.020   +0.143  synthesis
u_dest_counters to itself                       0        +0.170   +0.149  synthesis
u_ras_egress to u_context                       0        +0.210   +0.147  synthesis
u_slot_access to u_ras_writer                   0        +0.213   +0.164  synthesis
u_ras_egress to itself                          0        +0.508   +0.119  none
u_ahb_regs to u_slot_access (hclk to ring_clk)  0        +0.568   +0.124  none
u_insert_stage to itself                        0        +0.873   +0.129  none
u_seg_ingress to itself                         0        +1.989   +0.148  none
SRAM wrapper units                              0        +6.950   +0.142  none
u_ras_egress to u_clock_reset                   0        +8.627   +0.155  none
u_ahb_regs to itself (hclk)                     0        +17.284  +0.182  none
SRAM read data (dout1 to rd_data)               0        +1.207   +6.000  placement
SRAM inputs                                     0        +6.063   +0.194  none
Ring receive inputs (rx_data, rx_start)         0        +4.527   +0.304  none
Ring transmit outputs (tx_data, tx_start)       0        +2.425   +0.271  none
AHB ports (ahb_*, hrst_n)                       0        +0.677   +0.159  clock latency, if needed
AXI ports (s_axis_*, m_axis_*)                  0        +3.387   +0.355  none
Crossings (set_max_delay 11.111 ns)             0        +0.040   n/a     synthesis, with the CRC
Resets (recovery, removal, reset inputs)        0        +3.506   +0.118  none
scan_out in func mode                           0        +3.725   +0.585  none
Scan, shift mode (shift ss, shift ff)           0        +9.109   +0.119  none
==============================================  =======  =======  ======  ========================

Slacks are in ns. A unit row gives the worst path into that unit, from
the start unit that the row names. The failing seg_wr_data bits are 65 to
69, the header CRC. The SRAM wrapper units are u_seg_data0 to 3,
u_ras_data0 to 3, u_seg_link and u_ras_context, and their worst path
ends on a read register's enable. Hold is the worst of ss, tt and ff and
falls at ff in every class but the ring receive inputs (tt). Hold on the
crossings is a false path. The crossings are port_clk to ring_clk
(+0.040, the FIFO words into fin_crc), rx_clk to ring_clk (+2.281) and
ring_clk to port_clk (+7.242). The reset class holds the recovery checks
(+3.506 on the dest_counters resets), the reset inputs against their
11.111 ns bound (+8.187), and the block's worst hold, the removal check
of u_ras_egress.offer_current at ff (+0.118), which is release 1.1's.

The four failing groups
-----------------------

**Payload CRC from the ingress FIFO.** The running crc and fin_crc of
seg_writer take crc_next, the CRC-16 step over a 64-bit beat that comes
straight out of the ingress FIFO's read mux. The worst path starts at the
read pointer rd_bin[1] and has 38 cells after the flop: the read mux
(and3, a22oi, and4, a31o and three inverters) until 5.773 ns, then 14
XOR/XNOR cells in series (four of them xnor3) until 13.360 ns, with
inverters and buffers between them, and an o21a at the D pin. Cells take
10.719 ns of the 10.735 ns from clock pin to D, wires 0.017 ns. The
endpoint is an enable scan flop (sedfxtp_4) with a 0.883 ns setup time.
Launch latency is 3.116 ns and capture 2.802 ns, and reconvergence
pessimism gives back 0.283 ns of the difference.

**Header CRC of word 0.** seg_wr_data[69:65] are bits of the header CRC
that seg_writer computes over word 0, which holds the sequence number
that seg_queues returns in the same cycle. From seq_slot[1], the 128-entry
seq_valid select and the zero gate take the path until 7.703 ns, 3.652
ns after seq_slot's output switched. A mux (a22o) follows at 8.167 ns,
and then 10 XOR/XNOR cells in series until 13.941 ns. There are 37
cells, 10.939 ns in cells and 0.029 ns in wires, and the endpoint
(sdfxtp_1) needs 0.455 ns of setup. Launch latency is
3.141 ns, capture 2.818 ns and pessimism 0.210 ns.

**Slot CRC check.** slot_classify's cl_crc_ok, cl_local and cl_returned
compare the CRC-8 of the registered eb_data with its header field. From
eb_data[121] there are 35 cells: 13 XOR/XNOR in series until 11.663 ns,
then the 8-bit compare and the enable mux until 13.542 ns. Cells take
10.393 ns, wires 0.015 ns, and the endpoint (sdfstp_1) needs 0.654 ns.
Launch latency is 3.135 ns, capture 2.831 ns and pessimism 0.251 ns.

**Elastic buffer read.** The 18 eb_data bits start at the synchronized
write pointer bit g_sync[3].u_sync.stage2. The path is the lock search's
fill arithmetic, not the Gray compare that guards words 1 to 3. The XNOR
cells of the Gray to binary conversion, the subtraction (two full adders)
and the fill compare decide the read (read_word) at 9.980 ns. A tree of
six buffers and inverters takes that decision to the 128 bits by 11.527
ns, and it
enters the 16-entry read mux at its first level (a222oi, nand3, a21oi,
nand3), which takes until 13.438 ns. There are 38 cells, 10.253 ns in
cells and 0.050 ns in wires, and the endpoint (sdfrtp_2) needs 0.683 ns.
Launch latency is 3.135 ns, capture 2.868 ns and pessimism 0.221 ns.

The worst path, from the sign-off's setup.rpt at func ss (the read mux,
most of the XOR chain and the clock tree are left out):

::

   Startpoint: u_seg_ingress.u_fifo.rd_bin[1]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: u_seg_writer.fin_crc[12]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by ring_clk)
                       0.0820    0.0010    3.1164 ^ u_seg_ingress.u_fifo.rd_bin[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        3   11.4596    0.1532    0.7816    3.8980 v u_seg_ingress.u_fifo.rd_bin[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        2   12.6320    0.0785    0.4316    5.7731 v _20861_/X (sky130_fd_sc_hd__a31o_4)
        1    2.4933    0.1059    0.6948    6.4679 v _20890_/X (sky130_fd_sc_hd__xnor3_1)
        1    4.4911    0.0899    0.2767    6.9720 v _20891_/X (sky130_fd_sc_hd__xor2_2)
        3   13.1613    0.1690    0.6609   13.0458 v _36433_/X (sky130_fd_sc_hd__xnor3_2)
        1    2.5643    0.0951    0.3143   13.3601 v _36517_/X (sky130_fd_sc_hd__xor2_1)
        1    2.2462    0.0601    0.3023   13.8515 v _36519_/X (sky130_fd_sc_hd__o21a_1)
                       0.0601    0.0001   13.8515 v u_seg_writer.fin_crc[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
                       0.0747    0.0004   13.9128 ^ u_seg_writer.fin_crc[12]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
                                -0.3330   13.5798   clock uncertainty
                                 0.2825   13.8623   clock reconvergence pessimism
                                -0.8826   12.9797   library setup time
                                          -0.8718   slack (VIOLATED)

Against release 1.1's constraints
---------------------------------

The 75 MHz column is the sign-off command's slack check of level
kayagum_sar_eco1 on the same final DEF (build/signoff-eco1-check).

=====  ======  ================  ================  =======  ==========
Mode   Corner  Setup at 75 MHz   Setup at 90 MHz   Failing  Hold, both
=====  ======  ================  ================  =======  ==========
func   ss      +1.283            -0.872            57       +0.345
func   tt      +3.949            +2.905            0        +0.202
func   ff      +4.675            +3.631            0        +0.118
shift  ss      +9.109            +9.109            0        +0.466
shift  tt      +10.318           +10.318           0        +0.213
shift  ff      +10.821           +10.821           0        +0.119
=====  ======  ================  ================  =======  ==========

Slacks are in ns. The worst path at func ss is the same endpoint at both
periods, and it lost 2.155 ns, the 2.222 ns of period less the 0.067 ns
of uncertainty given back, as the implementation plan (section 90 MHz
grade) foresaw. At tt and ff the worst path is the SRAM read of
u_seg_data0 (dout1[26] to rd_data[26]) at both periods. It is a
half-cycle path, so it lost 1.044 ns, half the period's change less the
same uncertainty. Hold is the same to the last digit in both runs.

Against the estimate
--------------------

Before the run we expected three failing groups and two margins:

===================  ================================  ==============  ========================================
Group                Expected                          Timer           Verdict
===================  ================================  ==============  ========================================
Payload CRC          fin_crc from the FIFO read        -0.872 ns,      right on the 14 XOR/XNOR after the read
                     pointer, 14 XOR/XNOR, 0.88 ns     31 endpoints    mux and on the 0.883 ns setup, but the
                     setup                                             running crc (15 bits) fails as well
Slot CRC check       cl_crc_ok from eb_data            -0.336 ns,      right, and cl_local and cl_returned
                                                       3 endpoints     share the path
Elastic buffer read  eb_data from the write            -0.253 ns,      right on the start point, but the path
                     pointer's synchronizer            18 endpoints    is the lock search's subtraction and
                                                                       the read mux, not a plain compare
Header CRC           not expected                      -0.757 ns,      missed, a fourth group
                                                       5 endpoints
AHB reads            about +0.7 ns                     +0.677 ns       right
SRAM read data       about +1.2 ns                     +1.207 ns       right
===================  ================================  ==============  ========================================

The estimate did not show how close two passing classes are: the
port_clk crossing into fin_crc (+0.040 ns), which runs through the same
XOR chain, and u_seg_queues (+0.020 ns).

Levers
------

The worst path of every failing group spends more than 99% of its delay
in cells, and the clock tree costs it 0.032 to 0.113 ns after pessimism,
so neither placement nor clock latency can recover 0.25 to 0.87 ns there.

The three CRC groups need synthesis to restructure their XOR logic at the
tighter period. Each bit of the payload CRC step is the parity of 29 to
47 of its 80 inputs, and each bit of the header CRC of 26 to 32 of its
56, so a balanced tree of two-input XOR gates would be six levels deep at
most, against the 10 to 14 XOR cells in series on these paths. The same
restructuring clears the port_clk crossing into fin_crc. The header CRC
also waits for the sequence number, which comes 3.652 ns after
seq_slot's output. If synthesis cannot put those late bits near the top
of the tree, the RTL can add the sequence number's share last, because
the CRC is linear, and every register stays where it is.

The elastic buffer read needs synthesis to gate eb_data after the read
mux rather than at its first level, so that the mux works in parallel with
the pointer arithmetic. If that is not enough, the RTL change would be to
decide the lock search from a fill registered a cycle earlier. That leaves
the locked path (the Gray compare) as it is, but it adds a register, so the
locked bench at 90 MHz must show the function.

The near misses are logic depth as well. u_seg_queues (+0.020 ns) has 31
cells of AND/OR logic with no XOR, and u_dest_counters (+0.170 ns) a
ripple of nine NAND2 and inverter pairs in a counter increment. The paths
into u_context and u_ras_writer (+0.210 and +0.213 ns) were not read in
full. Synthesis at 11.111 ns is the lever for all four.

The SRAM read (+1.207 ns) spends 2.134 ns of its half cycle in six buf_4
repeaters between the macro's dout1 pin and the rd_data register, so
placement of that register is its lever if it ever tightens. The AHB
read passes 31 cells of address decode, and its capture clock comes
through u_ahb_regs.u_read_gate at 2.839 ns, while the input budget counts
from an hclk arrival of 3.138 ns. Clock latency would be its lever.

The grade's own synthesis at 11.111 ns and its first layout with the
grade's flow already exist. After routing and extraction the flow's timer
read +0.060 ns of setup at func ss and +0.058 ns of hold at ff on that
layout, in these lines of its ECO stage's log:

::

   mode   corner setup (ns)  misses  hold (ns)  misses
   func   ss          0.060       0      0.329       0
   func   ff          3.669       0      0.058       0

So the grade's first layout met the flow's own timer without an RTL
change.

Not checked here
----------------

Every path through an SRAM rests on its typical view with a 10% derate,
so the SRAM classes, and the worst setup at tt and ff, are estimates. The
run asked for the clocks check, but the console shows no verdict for it,
so the clock targets were not judged at 90 MHz. Electrical limits, the
crossing structure and the bench at 90 MHz were not part of this run. The
levers are read from the paths and were not tried on this layout.

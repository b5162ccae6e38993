signoff-snapshot: first full sign-off run on a routed layout
============================================================

We ran the whole sign-off command once on a snapshot of the routed
database (final.def, final.gds and the synthesized netlist copied to
build/snap1 at 07:18, with a copy of the configuration pointing at them)
to see every class of violation. The RTL in the working tree then already
held the ras_egress keep-list change that the layout did not, so the
bench, coverage and mutants results belong to the newer RTL. The run took
48 minutes, most of it in DRC (24 minutes).

::

   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  structure    22 unread inputs not listed under [[allow]]
   FAIL  crossings    6 crossings with no [[crossing]] entry: u_ras_egress.port_open ... start_gray
   FAIL  antenna      4 nets break an antenna rule: scan_in[8] on met4 (ratio 5001.99, at most 2773.88) ...
   FAIL  drc          1 of 'npc.2' at (1724.16, 2642.35)
   FAIL  electrical   slew/func/ss_100C_1v60: 18 pins over; worst load_slew39460/A 0.9921 ns (at most 0.5)
                      port_buffers: 14 ports meet logic with no buffer or pad between
   FAIL  gatesim      0 of 20 items passed (STATUS reset value reads 00000083 from all ones)
   FAIL  mutants      73.333 % (at least 85), 22 of 30 caught
   ERROR record       runs/signoff.csv has no row for kayagum_sar

=========================  ==================  ==============================================================
Figure                     Value               Limit
=========================  ==================  ==============================================================
setup slack, func, ss      +1.162 ns           0
hold slack, func, ff       +0.121 ns           0
hold slack, shift, ff      +0.125 ns           0
hold slack, func, tt / ss  +0.231 / +0.413 ns  0
clock skew                 0.244 ns            0.6 ns
clock latency              3.142 ns            3.5 ns
IR drop                    0.80%               3%
power                      117.4 mW            (89.1 mW of it the ten macros at 5 mW assumed plus their pins)
synthesized cells          31,801              70,000 ceiling
=========================  ==================  ==============================================================

The structure and crossings failures were settings: the AHB inputs that
the register map never reads (haddr[1:0], hsize, htrans[0],
hwdata[31:16]) are now listed with their reason, and the egress unit's new
start count and open level have their synchronizer entry. The bench row
in signoff/pending was stale and is gone. The antenna, DRC and slew misses
belong to the layout flow, gatesim to the bench or the design (not yet
settled), and mutants to the bench. All of these stand in signoff/pending.
Nothing of this run has been repeated on the layout of the final commit.

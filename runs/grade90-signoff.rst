grade90-signoff: three levels from a clean checkout, the 90 MHz grade open on the bench
=======================================================================================

``make signoff RECORD=1`` ran in a fresh clone of commit 2b522ab, with an
empty build folder and HOME, on 8 cores. It built release 1.0, release
1.1's ECO and the 90 MHz grade from synthesis to GDS and views, ran the
sign-off command on each level and our own scripts on each final layout,
and took 104 minutes. The verdict lines:

::

   SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kayagum_sar_90 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Every own script passed on all three layouts: floorplan, clock targets,
hold buffers, scan shift through 16 chains, reset from an unknown state
on the netlist and the RTL, hold report and LEF read-back, and for the
grade the comparison of its abstract with release 1.1's
(``ABSTRACT COMPARE PASS``). The make target failed only because the
grade's verdict is OPEN. Release 1.0's and 1.1's final DEF and netlist
came out with the SHA-256 of their releases (d70218cf..., 75aba3a7...,
021e7011..., e0854112...), and the grade's final DEF equalled that of the
working build (457d59ea...). runs/signoff.csv gained the grade's rows.

The grade is not signed off, and release 2.0 is not made. What stays open
is one fault of the locked bench: its slip run asks for three dropped
slots in six relocks and sees two at 90 MHz, although every relock drops
exactly what the bench's own prediction gives. Coverage and mutants
cannot run while that run fails, and the gate-level runs fail on it
alone. signoff/pending gives each row with its figure. ``signoff run
signoff/kayagum_sar_90.toml --release`` was not run, because the release
bars allow nothing open.

Grade against release 1.1
-------------------------

Release 1.1's figures are those of run record release-1.1 (the same
layout, rebuilt here byte for byte). (S) is the sign-off command, (O) our
own scripts, (B) the bench.

=========================================  ======================  ======================
Figure                                     Release 1.1, 75 MHz     90 MHz grade
=========================================  ======================  ======================
Setup at ss, func / shift (S)              +1.283 / +15.042 ns     +0.376 / +7.615 ns
Hold at ss / tt / ff, func (S)             +0.345 / +0.213 /       +0.341 / +0.247 /
                                           +0.119 ns               +0.120 ns
Hold at ss / tt / ff, shift (S)            +0.466 / +0.213 /       +0.514 / +0.250 /
                                           +0.119 ns               +0.120 ns
Hold buffers (O)                           1,262, 1.19%            1,266, 1.45%
Hold buffers fighting setup at ss (O)      0                       0
Largest insertion (O)                      3.220 ns                3.332 ns
Largest skew (O)                           0.322 ns                0.543 ns
ring_clk to hclk gap (O)                   0.061 ns                0.101 ns
Cells, synthesis (S)                       32,076                  32,411
Standard-cell area (S)                     679,641 um2             692,190 um2
Utilization of the L, legalized (O)        45.4%                   44.9%
Power at tt, bench workload (S)            122.3 mW                146.3 mW
Static IR drop, worst rail (S)             0.86%                   1.03%
DRC markers, LVS (S)                       0, clean                0, clean
Mutants caught (S)                         27 of 30, 19 of 20      open; 26 of 30, 18 of
                                                                   20 without the slip run
Coverage, lines / branches (S)             99.6% / 98.0%           open; 99.3% / 97.5%
                                                                   without the slip run
Transit, rate each way (B)                 3 cycles, 64 / 64       3 cycles, 64 / 64
=========================================  ======================  ======================

The figures without the slip run come from a run outside the project's
configuration (run record grade90-layout). Figures through the SRAMs,
power and IR drop rest on the SRAMs' typical view and are estimates.

The grade's largest insertion, 3.332 ns, is inside the specification's
3.5 ns and over our own aim of 3.2 ns, behind the clock gates that hang
on the lowest level of the ring_clk tree (run record grade90-layout). It
stays open as a miss of the aim.

A fresh-clone ``.ci/run`` of commit 5ae499f, run beside this sign-off,
passed 24 of 24 steps in 12 minutes 53 seconds, with the grade's bench
(SIGNOFF PARTIAL, open on the slip run), synthesis, proof and early
check.

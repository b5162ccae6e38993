release-1.0: the clean-checkout sign-off and the release run
============================================================

Release 1.0 is the layout that the flow of commit 3ffcf56 builds, with
the new clock trees, the ECO stage and the chain sharing of this round.
Two runs make it.

1. ``make signoff RECORD=1`` in a fresh clone of 3ffcf56, with no build
   folder and an empty HOME. It synthesized, ran the flow to the GDS,
   wrote the hand-off views, ran the sign-off command with ``--record``
   on 8 cores, and then our own scripts: check-floorplan, clock-targets,
   hold-buffers, scan-shift and reset-xcheck on the final netlist,
   hold-report and lef-readback. It took 37 minutes and ended with exit
   status 0. Its runs/signoff.csv was committed as 09b39f4.
2. ``signoff run signoff/kayagum_sar.toml --release -j 8`` in a clone of
   09b39f4, on the build folder of the first run. 09b39f4 differs from
   3ffcf56 only in runs/signoff.csv and in documents, so no input of the
   flow or of the checks changed.

Commit eca375c, after the release, moved five lines that the ECO stage
repeated into one proc of the flow. Its flow built a final DEF and
netlist byte for byte equal to those of the release run, so the release
figures hold for it too. A fresh-clone run of .ci/run on eca375c passed
15 of 15 steps in about six minutes.

The lock check had no locked copy to compare against beside the first
clone and was not applicable there. The release run compared it and
passed.

Sign-off
--------

The first run's verdict, with the check lines:

::

   PASS  bench        17 of 17 items passed, 133 s
   PASS  gatesim      20 of 20 items passed, 368 s
   PASS  slack        45 of 45 items passed, 367 s
   PASS  clocks       28 of 28 items passed, 595 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  lvs          11 of 11 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kayagum_sar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release run:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kayagum_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report.json gives the verdict PASS with release true and no check
left out. It took 33 minutes on 8 cores.

Our own scripts in the first run:

::

   check_floorplan: PASS
   PASS clock targets: insertion 3.160 ns (limit 3.5), skew 0.321 ns (limit 0.6), ring_clk to hclk gap 0.060 ns (limit 0.3), 2 modes x 3 corners
   PASS hold buffers: 1263 cells named hold_buffer_*, 8107 um2, 1.19% of 679103 um2 of standard cells (limit 8.0%)
   SCAN SHIFT PASS: 16 chains, lengths 78 to 812
   RESET XCHECK PASS: netlist
   RESET XCHECK PASS: RTL
   hold report: 6 sessions, 30693 endpoints classified, 1263 hold buffers (1.19% of standard cells)
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L

The ECO stage found nothing to repair on the routed layout and passed it
on unchanged:

::

   Misses: setup 0, hold 0, slew 0, capacitance 0, fanout 0, antenna 0
   ECO: the routed layout meets every check, nothing changed

Against the frozen design's sign-off
------------------------------------

==============================  ===================  ===================
Figure                          signoff-freeze 2     release-1.0
==============================  ===================  ===================
Setup slack, func, ss           +1.167 ns            +1.283 ns
Hold slack, ff, both modes      +0.131 ns            +0.124 ns
Hold slack, func, ss / tt       +0.466 / +0.216 ns   +0.345 / +0.221 ns
Largest insertion delay, ss     3.469 ns             3.160 ns
Largest skew in a domain        0.240 ns             0.321 ns
ring_clk to hclk gap            0.094 ns             0.060 ns
Hold buffers                    1,431, 1.32%         1,263, 1.19%
Standard-cell area              692,050 um2          679,103 um2
Power at tt                     123.3 mW             122.3 mW
IR drop, VGND / VPWR            0.87% / 0.77%        0.86% / 0.77%
Mutants, all / control          26 of 30, 18 of 20   27 of 30, 19 of 20
Coverage, lines / branches      98.9% / 97.3%        98.9% / 97.3%
DRC markers, LVS                0, clean             0, clean
==============================  ===================  ===================

Every slack, the power and the IR drop rest on the SRAMs' typical view
and are estimates.

What stays open
---------------

Hold slack at ff is 7 ps below the frozen design's, on the scan link
from u_slot_access.tx_data[51] to hold_cell[358], with 168 fewer hold
buffers. Two routings of one clock tree read +0.133 and +0.125 ns, and a
repair margin of 0.16 ns gave +0.137 ns for 1,722 hold buffers (run
record clock-structure), so the margin stays at 0.15 ns. ring_clk's
insertion delay in shift mode has 40 ps to spare against our own aim of
3.2 ns, and 340 ps against the specification's 3.5 ns. Four mutants
survive (16, 25, 27 and 93), and the run record bench-relock gives why.

Not run: a chip-level placement with the abstract. The bench's bound
state checks run only on the RTL (``make sim``), because the modules that
they bind to do not exist in a flat netlist. The relock count is part of
the slip run, so sign-off's gatesim ran it on both netlists.

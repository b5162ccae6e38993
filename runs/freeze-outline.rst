freeze-outline: the frozen outline and the first full sign-off of the committed flow
=====================================================================================

This session began with an empty build folder, so the committed flow ran
from synthesis to GDS as it stood (commit 457330c). The whole flow takes
about two and a half minutes on 8 threads, most of it in the clock, repair
and final stages, so sign-off (about 50 minutes, half of it DRC) sets the
pace of every round.

Run 1: the committed flow
-------------------------

A sign-off run of electrical, antenna and slack on that layout (3,440 x
2,960 um) gave:

::

   FAIL  antenna      nothing fails under the pending row kayagum_sar:antenna
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_...
   OPEN  electrical   slew/func/ss_100C_1v60: 8 pins over; worst load_slew45618/A 0.8288 ns,
                      _23239_/S 0.7903 ns (at most 0.5)
   PASS  slack        setup +1.044 ns, hold +0.127 ns

The 0.79 ns edge came from an inv_8 driving 0.34 pF over 1.9 mm on the
scan_mode tree, which fans out to the reset and clock bypass muxes. The
functional constraints hold scan_mode and scan_in at 0, so the timer gave
those nets no slew and design repair never looked at them, while sign-off
measures them in both modes. Design repair now runs with the two port
groups free. The antenna check had also skipped the SRAM inputs, because
it read the kit's LEFs, which give them no gate area. It now reads the
flow's copies, which do.

Run 2: the frozen outline
-------------------------

With the RTL settled, the floorplan takes the legalized cell area of run 1
without taps, 633,800 um2, in place of the plan's 500,000 um2. That gives
3,500 x 3,020 um and 44.8% of the L after legalization (implementation plan,
section RTL freeze). The full sign-off of this layout, with the bench
changes of that time in the working tree, gave:

::

   FAIL  routing      1 shorts: VGND to VPWR on met4 at 1729.750 1531.240 um
   FAIL  lvs          1 shorts: VPWR [ANTENNA_1/VPB ...] with VGND [ANTENNA_1/VNB ...]
   OPEN  drc          2 of 'm5.2' at (1735.25, 1530.64), (1735.94, 1530.64)
                      2 of 'npc.2' at (2311.12, 2680.43), (399.82, 1889.17)
   OPEN  electrical   slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_536__00652_/A 0.5111 ns
   OPEN  mutants      22 of 30 caught
   PASS  slack, corners, clocks, ir, grid, power, placement, equiv, rtl, crossings, coverage, gatesim

- The short and the m5.2 markers sat at the notch's inner corner. The new
  outline put a VGND met4 strap 1.4 um from the inner vertical segment of
  the VPWR ring, and carrying the strap down to its own ring laid it over
  the VPWR segment. Strap ends are now left out where they would come
  within the ring spacing of the other net's ring on the same layer. LVS
  reported the same short at the first cell that it found on the merged
  net.
- Both npc.2 markers were an and2_0 with a buf_1 abutting its left side.
  and2_0 now gets the tie cell's placement padding of one site a side.
- The clock slew came from the leaves at the SRAM clock pins, which the
  clock stage had set to clkinv_16. Five of them hung on one level-9
  inverter, whose net then carried 0.43 pF. The leaves now stay as the
  tree builder sizes them.

Run 3: the trial of these fixes
-------------------------------

The trial build (in a scratch folder) showed two more faults: design
repair at a 20% slew margin left two scan_in buffers at 0.52 ns after
detailed routing, and setup repair had removed the input buffer of
scan_in[10], which the port-buffer item of the electrical check fails. The
margin is now 35%, and every port buffer but those of the clock ports is
held with dont_touch. Sign-off of that build passed antenna (the SRAM
inputs included), electrical, routing and clocks. The build also showed a
fault in the content signatures: a change to a shared flow procedure left
the stages after the floorplan as they were, because the floorplan came out
the same. Every stage's signature now holds the shared scripts and the
constraints.

=====================  ==============  =============  ==============
Figure                 Run 1           Run 2          Run 3 (trial)
=====================  ==============  =============  ==============
Outline (um)           3,440 x 2,960   3,500 x 3,020  3,500 x 3,020
L utilization, final   45.5%           45.5%          45.5%
Setup slack, ss        +1.044 ns       +1.246 ns      not run
Hold slack, worst      +0.127 ns       +0.127 ns      not run
Slew misses at ss      8               7              0
Shorts                 not run         1              0
DRC markers            not run         4              not run
=====================  ==============  =============  ==============

DRC, LVS and slack were not run on the trial build. The full sign-off of
the committed scripts follows in the run table.

spares-layout: spare-cell groups on release 2.0's routed layout
================================================================

Release 2.1 adds groups of spare cells to release 2.0's routed layout
(plan, section Spare cells). spares/place_spares.py chooses the places
from release 2.0's final DEF, and three short stages on release 2.0's
final database put them in (spares/spares.mk):

=============  =====================================================  ====
Stage          What it does                                           Time
=============  =====================================================  ====
spares         removes fill, creates the groups at the table's        4 s
               places, ties their inputs, checks that no cell of
               release 2.0 moved, and routes the tie nets globally
spares_route   detailed route of the tie nets and of every net that   6 s
               a spare's pins block, antenna check
final          the grade's final stage: fill, checks, views           11 s
=============  =====================================================  ====

The flow's ECO stage, which repairs timing, is left out, because a spare
loads no path and a repair would add or resize cells, which the frozen
check forbids. The placement script takes about two minutes, most of it
reading the 124 MB DEF.

Choosing the places
-------------------

The first script set groups of 13 cells (with an OAI21) on a diamond
lattice and added groups beside every cell still farther than the
distance. Lattice points that fell on a macro were either dropped or
moved to the halo's edge, and both left too many groups. A greedy cover
then took, on a 10 um grid, the centre whose diamond held most of the
cells not yet served, which needed far fewer.

======================================  ========  ======  ==========  =====
Script and settings                     Distance  Groups  Area (um2)  Share
======================================  ========  ======  ==========  =====
lattice 130 um, macro points dropped    150 um    224     25,224      3.62%
lattice 130 um, macro points moved      150 um    324     36,485      5.24%
cover of radius 115 um                  150 um    291     32,769      4.71%
cover of radius 125 um                  150 um    252     28,377      4.08%
cover of radius 135 um                  150 um    244     27,476      3.95%
cover of radius 145 um                  175 um    201     22,634      3.25%
cover of radius 150 um                  175 um    188     21,170      3.04%
cover of radius 150 um, 12 cells        175 um    189     19,628      2.82%
======================================  ========  ======  ==========  =====

Every row but the last has 13 cells a group (112.6 um2). At 150 um no
setting came under 3%, because the L's edges, the channels between the
macros and each group's own spread of up to 48 um need more groups than
an open area would. The plan derives 175 um from what a spare costs a
ring_clk path at ss, and the last row, without the OAI21, is the layout
of release 2.1: 185 groups from the cover and 4 added where a cell was
still beyond 175 um (174.0 um at worst, to a flop0).

The layout
----------

The router reported no violation and no antenna fault. It routed the 378
tie nets and moved 20 nets of release 2.0 by a short met1 jog each, and
net710 by a met3 jumper of 20 um. Of the 2,268 spare cells, 162 sit
under met1 wires of 94 nets.

The sign-off command on the layout, in the working build, passed every
check but the record, which had no row for the new level yet, since a
run without ``--record`` cannot write one:

::

   PASS  frozen       8 of 8 items passed, 292 s
           note: clock_tree: frozen.except allows 189 changes
           note: logic: frozen.except allows 189 changes
   PASS  gatesim      20 of 20 items passed, 305 s
   PASS  lvs          11 of 11 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1808 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kayagum_sar_90_eco1: run once with --record, and commit it

The frozen figures were 2,268 cells added, none removed, resized or
moved, and 398 nets rerouted (378 tie nets and the 20), against the
goals of 2,268, 0, 0, 0 and 566. The frozen check counts the 189 spare
flops as changes of the clock tree and of the logic, which the exception
for spare_g* takes. The equivalence and RTL checks passed with the spare
flops and gates in the netlist, and no setting was needed for them.

Our own scripts first failed in two places. The floorplan check and the
scan-shift check found 189 scan flops on no chain. Both now take the
spare flops off the chains by name, and the floorplan check fails if a
spare flop's clock or scan enable leaves its tie cell (its bad case cuts
spare_g001_flop0's clock pin). The spare check at first still expected
the OAI21 and the 150 um distance. Then every own script passed.

Timing against release 2.0
--------------------------

Sign-off's figures moved by 4 ps at most (run record release-2.1 gives
the release run's). Our clock-target script gives the same latest sink
(3.097 ns) and every sink within 2.2 ps of release 2.0's, because the
extraction sees the new cells and wires. In our hold report the tx
outputs moved from +0.213 to +0.165 ns at ff. The constraints time the
ports against the register nearest the mean latency, and the shift of a
few picoseconds made another register the reference. Sign-off's port
figures did not move by more than its other figures.

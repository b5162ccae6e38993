eco2-layout: the ID change in metal on release 2.1's routed layout
====================================================================

Release 2.2 makes the 90 MHz grade's ID register read 0x4B530002 with four
spare cells of release 2.1 (plan, section Metal-only change, release 2.2).
eco2/choose_spares.py maps the change in spare kinds (eco2/id_change.tsv)
onto the nearest free spares of release 2.1's final DEF, and two short
stages on release 2.1's final database put it in (eco2/eco2.mk):

=======  ======================================================  ====
Stage    What it does                                            Time
=======  ======================================================  ====
eco2     moves the listed pins to their nets, checks that no     7 s
         cell changed, takes the wires off every net that lost
         a pin, routes the changed nets globally on met1 to
         met3 and in detail on the grade's layers, antenna check
final    the grade's final stage: its fill finds no free site,   14 s
         then checks, extraction and views
=======  ======================================================  ====

All runs here were on the working build, 8 threads for the router. The
layout repeats exactly, and a rebuild of release 2.1's layout in the same
session gave its released DEF and netlist byte for byte.

The router's top layer
----------------------

The first route used met1 to met4 for both the global and the detailed
route, and the decode net, rerouted whole, changed its met4 jog. Keeping
that net's wires and adding branches, since it only gained loads, left
its met4 as drawn. A trial with met3 as the detailed router's top layer
then moved every net that has met4 wire (6,026 nets), because the router
routes such nets anew, and routing with every other net held by
dont_touch left 712 violations. The change therefore routes globally on
met1 to met3 and in detail on met1 to met4. The detailed router still
takes a met4 jog of 20 um on ``_08805_`` where met2 is full, and
``net46229``, routed anew, loses its 158 um met4 run, so met4 and via3
change, and via4 and met5 do not.

The mask list (``make eco2-views``, 233 s on 3 threads) compared release
2.1's GDS with this one:

.. code-block:: text

   mcon.drawing         67/44   mcon       yes   0.404600    158,383.07    158,383.18
   met1.drawing         68/20   met1       yes  13.571150  1,628,050.64  1,628,059.16
   via.drawing          68/44   via        yes   0.472500     25,782.84     25,783.04
   met2.drawing         69/20   met2       yes  73.893400    792,068.74    792,128.54
   via2.drawing         69/44   via2       yes   0.400000      8,600.08      8,600.32
   met3.drawing         70/20   met3       yes  15.066400    402,890.68    402,903.32
   via3.drawing         70/44   via3       yes   0.160000      7,128.68      7,128.68
   met4.drawing         71/20   met4       yes  53.685600    600,858.31    600,816.69
   52 layers compared, 8 changed, 0 changed below mcon, the lowest level allowed to change.
   MASK LIST PASS

Its bad case, one li1 shape of a cell placed once moved by 0.3 um, failed
on li1 alone, and release 2.1 against itself passed with no layer changed.

The first mapping of bit 1
--------------------------

The first mapping put NOT NOR(old, decode) in front of read_data[1]'s D
pin, as the plan's sizing had it. The level's sign-off run on that layout
passed every check but one:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 533 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst spare_g022_nor0/A 0.7243 ns (at most 0.5), _29571_/Y 0.7243 ns (at most 0.5)

The old D net is driven by the a31oi_1 ``_29571_``, which now drove 92 um
of wire to the spare. Every spare is at least 69 um from that gate. A
random simulation of release 2.1's netlist showed the gate's B1 input at
1 and its A1 input at 0 on every ID read, so bit 1 now gates B1 with the
decode, and B1's driver, a buf_4, drives the long wire. The equivalence
proofs of the final netlist against the patched RTL pass on both
mappings. ``make eco2-slew-check`` now checks the slew of every pin on
the change's nets at ss, and its bad case routes the first mapping again
and fails on ``_29571_/Y`` at 0.768 ns by the flow's timer.

===================================  =============  ==============
Figure                               First mapping  Gated B1
===================================  =============  ==============
Sign-off electrical check            FAIL (0.724)   PASS
Worst slew on the changed nets (ns)  0.768          0.377
read_data[1] setup at ss (ns)        +0.663         +1.137
read_data[1] hold at ff (ns)         +0.604         +0.460
Nets routed                          8              8
===================================  =============  ==============

The slews and slacks of this table are the flow's timer on each layout's
own extraction (``make eco2-paths``, eco2/slew.tcl), and the electrical
verdicts are the sign-off command's.

Sign-off on the working build
-----------------------------

``signoff run signoff/kayagum_sar_90_eco2.toml`` on the working build of
commit 4ff9b57 (layout of 07:28 UTC) passed 30 checks and failed only
``record``, since runs/signoff.csv has no row for the level until the
release run writes one. Frozen: 0 cells added, removed, resized or moved,
8 nets rerouted (goal 16), via4 and met5 unchanged. DRC took 1,711 s. The
block-wide worst slacks are release 2.1's (setup +0.442 ns func at ss,
hold +0.125 ns at ff), and the two changed D pins read +0.930 and +1.373
ns of setup at ss and +0.748 and +0.554 ns of hold at ff.

Every own script of the level ran on the same layout and passed: the
floorplan check with the fill left out (45.8%), clock targets (insertion
3.097 ns, skew 0.266 ns, gap 0.043 ns), every sink's latency within
0.7 ps of release 2.1's, hold buffers (1,599, 1.34%), scan shift through
all 16 chains, the reset run on the netlist and the patched RTL with ID
4B530002, the AHB test on the netlist, the patched RTL and, with delays at
ss and ff, on releases 1.1 to 2.2, LEF read-back, the abstract against
release 2.1's, the slew check, the spare check with the used-spare list
(and its bad case: the list fails on release 2.1 and on a copy with a used
input back on its tie net), the mask list, the final netlist's proof and
the choice script's bad case. The floorplan check first failed at 97.0%, because the
layout holds release 2.1's fill, and now leaves the fill cells out.

``make signoff-kayagum_sar_90_eco2`` then ran the sign-off command and all
of the level's own checks through make on the same build, on commit
ae7021f: the same 30 checks passed, only ``record`` failed, and every one
of the 22 own checks passed.

CI ran on a fresh clone of ae7021f with an empty build folder and HOME,
alone on the machine: 31 of 31 steps passed in 975 s (16 min 15 s),
under the 20-minute aim, with the new level's steps eco2-synth (10 s),
eco2-equiv (12 s) and eco2-early (43 s) and the AHB mutants (4 s).

Not run here: the release run from a clean checkout and ``--release``.

Hand-off views
==============

Kayagum-SAR goes to chip integration as one hardened block,
``kayagum_sar``, placed twice on the switch chip. Everything that the
chip team needs to place, route, time and verify it is written into
build/views/ by ``make views``. The Integration notes give the block's
outline, pins, clocks and resets.

Views
-----

The views below are those of the release run (run record release-1.0).
``make signoff`` from a clean checkout of commit 3ffcf56 built the
layout and then the views with the same commit's scripts. The views
were written at 23:31 UTC on 2026-12-22 and the hold reports at 00:01
UTC, after the sign-off command. The LEF read-back of the release run
passed on them.

============================  ================================  ================  =========================
File (build/views/)           Contents                          Corners, modes    Estimates
============================  ================================  ================  =========================
kayagum_sar.odb               routed database of the final      none              none
                              stage, with fill
kayagum_sar.def               the same layout as DEF: L-shaped  none              none
                              die area, pins, cells, wires
kayagum_sar.gds               layout merged with the kit's      none              none
                              cells and the SRAM layouts
kayagum_sar.lef               abstract: pins, obstructions on   none              none
                              every layer over the L, the L as
                              OVERLAP geometry
kayagum_sar.v                 netlist of the final layout,      none              none
                              without fill cells
kayagum_sar_CORNER.spef       extracted parasitics              ss (max rules),   none
                                                                tt (nominal),
                                                                ff (min rules)
kayagum_sar_CORNER.lib        timing model of the block         ss, tt, ff;       every arc through an SRAM
                                                                func only         pin, at every corner
kayagum_sar_MODE.sdc          constraints as read on the final  func, shift       none
                              layout, port delays against a
                              reference register
kayagum_sar_hold.rpt          hold slack by class of path:      ss, tt, ff;       classes into and out of
                              worst, total negative, endpoints  func, shift       the SRAMs
                              under 0.1 ns
kayagum_sar_hold_buffers.rpt  hold buffers by the class of the  least slack over  the SRAM inputs class
                              endpoint that each serves,        all six
                              against the 8% budget
============================  ================================  ================  =========================

The SRAM macros come with typical Liberty only, so every figure that
passes through an SRAM pin rests on that view at every corner, with the
10% derate of the constraints, and is an estimate. Each Liberty model
says so in its first line, and the hold reports mark those classes.

Notes on the views
------------------

The ODB is the place-and-route tool's own database. OpenROAD 26Q2 does
not read it (``incompatible database schema revision 0.139 > 0.129``), so
any other tool should start from the DEF with the kit's LEFs and the
flow's copies of the SRAM LEFs.

The abstract ends its OBS with the block's outline on the OVERLAP layer,
so that a placer can put the ring SerDes in the notch. The kit's
technology LEF defines no OVERLAP layer. OpenROAD then warns (ODB-0176)
and drops the outline but keeps the routing obstructions, because the
outline comes last. A chip team that wants the outline read must add an
OVERLAP layer to its technology first. The read-back is recorded in the
lef-readback run.

Each Liberty model is written in a session that loads its own corner
alone, from the functional constraints without their driving cells, so
the fast model carries the fast clock-to-output. The hold reports use
one session a mode and corner for the same reason. The Hold timing
document gives their tables and what drives the repairs.

Building the views
------------------

``make views`` builds every file above from the final layout, and
``make hold-report`` builds only the two hold reports (about a minute).
``make lef-readback`` reads the abstract back in OpenROAD with the kit's
technology LEF and compares it with the DEF, and
``make test-hold-report`` and ``make test-lef-readback`` show both
scripts failing on bad inputs. Each session of the views and of the hold
report loads the whole layout, so they run one at a time with the
THREADS of the place-and-route tool (``make views THREADS=2``).

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's layout (Integration notes, section
Changes in release 1.1), and its views are the same set under
build/eco/views/, with the same file names. ``make eco-views`` builds
the ECO's layout (``make eco-layout``) and its views, with the same view
scripts and the patched copy's constraints, once ``make gds`` has built
release 1.0's layout. Release 1.0's views stay under build/views/.
The abstract and the pins are those of release 1.0, since the ECO keeps
the outline, every pin and the clock trees. The clock latencies move only
where new flops load a leaf of a tree, by up to 0.114 ns on one port_clk leaf (run record
eco1-layout).

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1's layout (Integration notes, section
Changes in release 1.2), and its views are the same set under
build/fix/views/. ``make fix-views`` builds them, once ``make gds eco-gds``
has built releases 1.0 and 1.1. The abstract and the pins are those of
release 1.1. The clock latencies move where new flops load a leaf and on
the port_clk leaf that the ECO resizes, whose nine sinks, the latest of
port_clk, arrive 26 ps earlier in shift mode at ss (run record
fix-layout).

The release views are those of the release run (run record
release-1.2, run 7). ``make signoff`` from a clean checkout of commit
f3e5bc7 built releases 1.0 and 1.1 and then release 1.2's layout and
views, from the same final DEF and netlist, byte for byte, as commit
8ceed81 builds, and the LEF read-back passed on them.

Release 2.0, the 90 MHz grade
-----------------------------

Release 2.0 is the 90 MHz grade, level ``kayagum_sar_90``, release 1.1's
function on a layout of its own (Integration notes, section Release 2.0,
the 90 MHz grade). Its views are the same set under build/grade90/views/,
with the same file names: kayagum_sar.odb, .def, .gds, .lef and .v,
Liberty and SPEF at ss, tt and ff, the SDC of func and shift, and the two
hold reports. ``make grade-views`` builds them. It copies the frozen
sources to build/grade90/ with release 1.1's patches and the grade's own,
synthesizes them at the grade's periods, lays the grade out under
build/grade90/flow and writes the views with the same view scripts and
the grade's constraints.

The release views are those of the release run (run record
release-2.0). ``make signoff`` from a clean checkout of commit 2d650b3
built the layout and then the views with the same commit's scripts, and
the LEF read-back and the abstract comparison passed on them. The
hold-buffer report gives the hold buffers' area by class and, on a row
of its own, the rest of the standard-cell area, so the hold-buffer area
stands apart from the rest of the netlist.

The grade keeps release 1.1's outline and pins, so its abstract has the
same pins, layers and shapes as release 1.1's. ``make
grade-compare-abstract`` compares the two abstracts, and ``make signoff``
runs it with the grade's other checks. The placement and the clock trees
are new, so the clock latencies, the Liberty models and the scan chain
order differ from release 1.1's. The Integration notes give the grade's
latencies, and the Hold timing document (section 90 MHz grade) its hold
reports.

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0's layout with 189 groups of spare cells
(Integration notes, section Release 2.1). Its views are the same set
under build/spares/views/, with the same file names, and one more,
kayagum_sar_spare_cells.rpt, which gives the spares' area apart from the
hold buffers and the rest of the standard cells. ``make spare-views``
builds release 2.0's layout first if needed, then the spares' layout
under build/spares/flow and the views, with the same view scripts and
the grade's constraints. The hold-buffer report counts the hold buffers
by class against the standard-cell area with the spares, and the spare
report gives both shares, with and without them.

The abstract is release 2.0's in every pin, layer and shape, and ``make
signoff`` compares the two. The clock latencies are release 2.0's within
2.2 ps at every sink (``make spare-compare-latencies``). The Liberty
models, SPEF and hold reports are release 2.1's own, since the
extraction sees the spares, their tie nets and the 20 nets that the
router moved.

Release 2.2, the ID value in metal
----------------------------------

Release 2.2 is release 2.1 with four spares rewired for the grade's own
ID value (Integration notes, section Release 2.2). Its views are the same
set under build/eco2/views/, with three of their own:

=============================  =================================================
File                           Content
=============================  =================================================
kayagum_sar_masks.rpt          the mask list: each GDS layer against release
                               2.1's, changed or not, the XOR area and the area
                               before and after; fails if a layer below mcon
                               changed
kayagum_sar_change.rpt         the used spares with their pins and nets, and
                               every changed net with its pins, length and layers
kayagum_sar_spare_cells.rpt    the spare check with the used spares, the free
                               spares' reach and the area shares
=============================  =================================================

``make eco2-views`` builds release 2.1's layout first if needed, then the
change's layout under build/eco2/flow and the views, with the patched
copy's constraints. kayagum_sar_hold.rpt gives hold per class at every
corner and mode, as at the earlier releases. The abstract is release
2.1's in every pin, layer and shape, and the clock latencies are release
2.1's within 1 ps at every sink.

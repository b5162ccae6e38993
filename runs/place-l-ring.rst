place-l-ring: the core ring on the L
====================================

The first power grid on the L-shaped floorplan (3,440 x 2,960 um, notch
1,720 x 1,480 um) used the ring command on the polygon core. The stage
stopped at the grid check, and the ring is now drawn by the flow's own
script.

Cause
-----

The ring command builds its rectangle and cuts it at the notch. Reading the
database back gave four of the six edges for each net, none along the
notch:

::

   VGND met5 RING 10.36 12.64 1681.16 20.64
   VGND met4 RING 3421.98 1531.04 3429.98 2949.44
   VPWR met4 STRIPE 1704.56 22.64 1706.16 2939.44

The VGND ring stopped at x = 1,681 and restarted at y = 1,531, so it was
open around the notch. VPWR got only straps (1.6 um on met4, 3.2 um on
met5) where the notch edges should be, and the met4 one ran through the
place that VGND's notch edge needs. The grid generator also left straps in
the margin between the core and the notch edges. No supply pin existed, so
the grid check stopped at ``PSM-0025 VPWR does not contain any terminals``.

Fix
---

The stage now builds rails, straps and the SRAM joins with the grid
generator, clips every strap to the L, draws the six ring edges of each
net (met5 horizontal, met4 vertical, 8 um wide, VPWR inside), carries strap
ends on to their own net's ring, and lets a second pass of the generator
place the vias. The ring segments become the block's supply pins. A first
try of the clip cut one VGND strap lengthwise into a 0.46 um sliver:

::

   [WARNING PSM-0038] Unconnected shape on net VGND at (10.360um, 32.640um) - (1531.160um, 33.100um), layer: met5.
   [ERROR PSM-0069] Check connectivity failed on VGND.

so a strap that the clip would narrow is now dropped whole.

======================  ==============================  ==========================
                        Ring command                    Scripted ring
======================  ==============================  ==========================
Ring edges per net      4 of 6, none on the notch       6 of 6
VGND ring               open at the notch               closed
Supply pins             none                            the ring segments
check_power_grid        stopped (no terminals)          both nets connected
======================  ==============================  ==========================

Not checked
-----------

Static IR drop was not run, so the 8 um ring and the strap pitches (met4
50 um, met5 60 um) are not yet held to the 3% limit. Because met4 straps
stay out of the channels in front of the SRAM pin faces, the rails there
run about 600 um without a via up (``PDN-0257``, beside each of the ten
macros), and two met5 straps end on the tip of a u_ras_context rail
without a via (``PDN-0110``). Both matter for the drop in the channels,
where only buffers are placed.

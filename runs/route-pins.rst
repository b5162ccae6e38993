route-pins: block pins on the routing grid and clear of the notch
=================================================================

The first detailed route ended with 1,824 violations, all at the block
pins, after the core itself had routed clean:

::

   [WARNING DRT-9950] 265 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: hclk). No wire mends them.
   Violations left: 1002 Off Grid on met2, 556 Off Grid on met3, 134 Short on met3, 131 Short on met2, 1 Metal Spacing on met2.

Cause
-----

The pins were spread evenly along each edge, so their pitch came out at
odd values (5.002 um on the west edge, 8.767 um on the horizontal notch
edge) and their shapes fell off the tracks and off the 5 nm manufacturing
grid, for example ``s_axis_tdata[1]`` at y = 1069.252 um. Every wire that
reached such a pin was off grid too.

The pins on the two notch edges ended exactly on the notch. The router
takes the SerDes quarter for an obstruction, so each of them shorted to
it over 2 nm (``tx_data[0]`` at x = 1719.999 to 1720.001 um).

Fix
---

Each pin now sits on the nearest track of its layer (``snap_to_track`` in
the floorplan procedures), and the pins on the notch edges stop 0.5 um
short of the notch (``notch_pin_inset_um``). The floorplan check accepts
that inset on the notch edges.

=======================  ===================  ===================
                         Spread pins          On tracks, inset
=======================  ===================  ===================
Router violations        1,824                0
Off grid                 1,558                0
Shorts to the notch      265                  0
Antenna nets             1,096                0
=======================  ===================  ===================

The antenna check after the first route found 1,096 nets and after the
second none. We did not look into the first count, because that route had
not closed. The SerDes side must meet the notch pins 0.5 um inside the
block outline, which the integration notes should state.

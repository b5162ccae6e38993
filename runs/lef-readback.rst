lef-readback: the abstract read back in OpenROAD
================================================

The block's abstract LEF now carries its L-shaped outline on the OVERLAP
layer, as the last layer of its OBS, so that a chip placer can put the
SerDes in the notch. The routing obstructions were already cut back to
the L, 0.5 um short of the notch edges where the notch pins stand. We read
the abstract back in OpenROAD 26Q2 with the kit's technology LEF
(sky130_fd_sc_hd__nom.tlef) and compared every pin with the final DEF,
with ``make lef-readback``. The layout is the one made by the flow at
commit 1b3f238 (the last run of the signoff-freeze record), and the
abstract was written and read by the scripts of commit 9345814.

Pins
----

All 554 pins of the DEF are in the abstract and no others, each with the
same layer and the same shapes, and so on the same side of the L:

::

   Final DEF: 554 pins, abstract: 554 pins
   Pin shapes by side and layer, alike in both:
     north              met2   120
     notch_horizontal   met2   131
     notch_vertical     met3   134
     supply_ring        met4     6
     supply_ring        met5     6
     west               met3   167
   LEF READBACK PASS: 554 pins alike in name, layer, shape and side, every routing layer blocked over the L

The 131 pins on the horizontal notch edge are the rx pins with rx_clk and
rx_rst_n. The 134 on the vertical edge are the tx pins with ring_clk,
hclk, scan_clk, ring_rst_n and hrst_n by the inner corner. The supply
pins are the six segments of each ring.

OVERLAP and the kit's technology LEF
------------------------------------

The kit's technology LEF defines no OVERLAP layer, and OpenROAD's reader
then stops reading the OBS at that layer:

::

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

With the outline as the first layer of the OBS, OpenROAD read no
obstruction at all, so a chip router would have been free to route over
the whole block. The pin comparison alone still passed. We therefore put
the outline last in the OBS, and the read-back now also fails unless
every routing layer is blocked over the L.

=====================================  ==================  ==================
Abstract read with the kit's LEF       OVERLAP first       OVERLAP last
=====================================  ==================  ==================
Pins alike with the DEF                554                 554
Obstruction boxes read                 none                16, on 8 layers
OVERLAP outline read                   no                  no
Read-back                              FAIL, 6 layers      PASS
=====================================  ==================  ==================

With the OVERLAP outline last, OpenROAD keeps every routing obstruction
and loses only the outline. A chip team whose technology LEF has no
OVERLAP layer can add one before it reads the abstract
(``odb::dbTechLayer_create`` in OpenROAD, as ``READBACK_OVERLAP_LAYER=1``
does). OpenROAD then read the outline as two boxes of 7,927,500 um2 in
all, the L. The place-and-route tool also warned and dropped the outline,
but kept the routing obstructions.

Not checked
-----------

No chip-level placer was tried on the abstract, so it is not shown that
any placer uses the OVERLAP outline to put a macro in the notch. The
SIZE of the macro is still the bounding box, because LEF has no other
outline. The antenna values of the pins and the GDS were not compared
with the abstract.

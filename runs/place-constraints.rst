place-constraints: unconstrained endpoints at placement
=======================================================

The flow reads the functional constraints as sign-off reads them and stops
on any endpoint that they leave untimed. The first run that reached this
check stopped with 24 endpoints:

::

   Warning: There are 24 unconstrained endpoints.
     scan_out[0]
     ...
     u_clock_reset.u_h_ring_rst.stage1$_DFF_P_/D
     u_clock_reset.u_h_rst.stage1$_DFF_P_/D

Cause and fix
-------------

The eight reset synchronizer inputs are timed after all. Only a
``set_max_delay`` covers them, which the timer's own list counts as
unconstrained, but a timing report finds the path (hrst_n to
``u_h_rst.stage1``, 13.333 ns bound, 12.66 ns of slack), and the early
sign-off run names them as "timed by set_max_delay alone" without failing.
The check now passes an endpoint that has a timed path, so it agrees with
sign-off.

The 16 scan outputs are not timed in the functional mode: the constraints
give them a false path and no output delay. The early sign-off run fails
on the same ports (``output_delay/func: 16 outputs have no
set_output_delay``) and also reports the false path at line 75 of the
functional constraints as matching no path. The flow therefore fails on
the committed constraints until scan_out gets an output delay in that
mode.

The placement figures in the other records come from a local copy of the
functional constraints that adds ``set_output_delay 0 -clock ring_clk`` on
scan_out. It also adds input delays on the reset ports, which the check
no longer needs.

============================  =======================  ==================
Constraints                   Unconstrained endpoints  Flow
============================  =======================  ==================
as committed, first check     24                       stops
as committed, present check   16 (scan_out)            stops
local copy                    0                        reaches placement
============================  =======================  ==================

The check runs on the constraints as written. Placement and repair then
clear the case analysis on scan_en, so that its net is buffered like any
other: the placed design has 1,397 buffers and inverters between scan_en
and 11,901 scan enable pins, with a largest fanout of 21.

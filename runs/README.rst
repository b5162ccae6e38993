Runs
====

Each row is a run of the Kayagum-SAR flow that decided something, and each
has a short record beside this file. Setup slack is at the slow corner (ss,
1.60 V, 100 C) with the SRAMs' typical view, so every slack here is an
estimate. Hold is judged only once the clock trees are built, and design
rules only after detailed routing.

==================  ==============================  ========  ========  =====  ==========  =====  ==================================
Run                 Stage reached                   WNS (ns)  TNS (ns)  Hold   Overflow    DRC    Area
==================  ==============================  ========  ========  =====  ==========  =====  ==================================
place-l-ring        power grid, VGND open           n/a       n/a       n/a    n/a         n/a    n/a
place-constraints   placement, constraint check     n/a       n/a       n/a    n/a         n/a    n/a
place-tx-pins (1)   placement, legalized            +0.906    0.00      n/a    0           n/a    625,765 um2 with taps (45.3%)
place-tx-pins (2)   placement, legalized            +1.025    0.00      n/a    0           n/a    625,429 um2 with taps (45.3%)
==================  ==============================  ========  ========  =====  ==========  =====  ==================================

Overflow is that of a global route on met1 to met4 after placement, which
the flow runs as a congestion estimate. Area counts standard cells with
taps, and the percentage adds the macros over the L-shaped core.

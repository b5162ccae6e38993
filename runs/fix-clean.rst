fix-clean: a clean-checkout make signoff of the three 75 MHz levels with release 1.2
=====================================================================================

A fresh clone of commit 6d4a836 under /work, with an empty build folder
under /var/cache and an empty HOME, ran ``make signoff LEVEL="kayagum_sar
kayagum_sar_eco1 kayagum_sar_eco2" RECORD=1 SIGNOFF_CORES=13``. It took
123 min 28 s and exited 0, with CI running beside it for its first 21
minutes.

::

    SIGNOFF PASS kayagum_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kayagum_sar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS kayagum_sar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own script passed on the three layouts (floorplan, clock targets,
hold buffers, scan shift, reset from an unknown state on the netlist and
the RTL, hold report, LEF read-back), and the log has no failed check.
On release 1.2 the scripts gave insertion 3.194 ns, skew 0.319 ns, a
ring_clk to hclk gap of 0.063 ns, 1,261 hold buffers (1.19%) and 16
chains of 77 to 831 flops, as in run record fix-layout.

The final DEF and netlist came out with these SHA-256 sums. Releases 1.0
and 1.1 equal their releases, and release 1.2 equals the working build's
layout 4 of run record fix-layout.

=======  =====================  =====================
Release  final DEF              final netlist
=======  =====================  =====================
1.0      d70218cf9348d3e3c8a0…  75aba3a7e5c8fe9e61c6…
1.1      021e701193813e35dd84…  e085411243cc570bbda2…
1.2      33e2fc8d28e5b5ad697b…  65f69ccb0acec8b69f19…
=======  =====================  =====================

The run wrote level kayagum_sar_eco2's rows of runs/signoff.csv, which
are committed (56a65b6), and left the other levels' rows as they were.
The same clone, pulled to 56a65b6, then ran ``signoff run
signoff/kayagum_sar_eco2.toml --release -j 13`` on that build, into a
folder of its own. It took 28 min 33 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kayagum_sar_eco2: 31 passed; not applicable: rebuilt, levels, faults

and its report.json has verdict PASS, release true and nothing not run.
The commits between 6d4a836 and 56a65b6 change the build lists of two
levels in the Makefile, documents and records only.

This is not the release run of release 1.2. A release needs one ``make
signoff`` of every level, and the three 90 MHz levels did not run here,
because the six levels take about four hours, which did not fit in the
time left. The 90 MHz levels share no changed script with
release 1.2 but the Makefile and flow/kayagum_sar/eco.tcl, whose new
setting is off unless a level asks for it.

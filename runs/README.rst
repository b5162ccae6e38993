Runs
====

Each row is a run of the Kayagum-SAR flow that decided something, and each
has a short record beside this file. Setup slack is at the slow corner (ss,
1.60 V, 100 C) with the SRAMs' typical view, so every slack here is an
estimate. Hold is judged only once the clock trees are built, and design
rules only after detailed routing.

=================  =============================  ========  ========  =========  ========  =====  =============================
Run                Stage reached                  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area
=================  =============================  ========  ========  =========  ========  =====  =============================
place-l-ring       power grid, VGND open          n/a       n/a       n/a        n/a       n/a    n/a
place-constraints  placement, constraint check    n/a       n/a       n/a        n/a       n/a    n/a
place-tx-pins (1)  placement, legalized           +0.906    0.00      n/a        0         n/a    625,765 um2 with taps (45.3%)
place-tx-pins (2)  placement, legalized           +1.025    0.00      n/a        0         n/a    625,429 um2 with taps (45.3%)
clock-macro-pins   clock tree, estimates          +1.561    0.00      n/a        n/a       n/a    625,429 um2 with taps (45.3%)
route-pins (1)     detailed route, pins off grid  n/a       n/a       n/a        0         1,824  n/a
route-pins (2)     final, GDS                     +0.893    0.00      +0.086     0         0      702,571 um2 with taps (46.4%)
hold-margin (1)    final, GDS                     +1.105    0.00      +0.014     0         0      738,281 um2 with taps (46.9%)
hold-margin (2)    final, GDS                     +0.978    0.00      +0.073     0         0      739,011 um2 with taps (46.9%)
clock-insertion    final, GDS                     +0.918    0.00      +0.072     0         0      736,872 um2 with taps (46.9%)
signoff-snapshot   sign-off, all checks           +1.162    0.00      +0.121     0         1      664,041 um2 (sign-off figure)
freeze-outline 1   sign-off, three checks         +1.044    0.00      +0.127     0         n/a    45.5% of the L (3,440 x 2,960)
freeze-outline 2   sign-off, all checks           +1.246    0.00      +0.127     0         4      45.5% of the L (3,500 x 3,020)
freeze-outline 3   sign-off, four checks          n/a       n/a       n/a        0         n/a    45.5% of the L (3,500 x 3,020)
signoff-freeze 1   SIGNOFF PASS, own miss         +1.212    0.00      +0.127     0         0      690,437 um2, 45.5% of the L
clock-root         sign-off FAIL, electrical      +0.959    0.00      +0.127     0         0      692,067 um2, 45.5% of the L
signoff-freeze 2   SIGNOFF PASS, own scripts      +1.167    0.00      +0.131     0         0      692,050 um2, 45.5% of the L
lef-readback       hand-off views, LEF read back  n/a       n/a       n/a        n/a       n/a    n/a
bench-relock       sign-off, RTL checks only      n/a       n/a       n/a        n/a       n/a    n/a
eco-hold (1)       sign-off FAIL, slack           +1.146    0.00      -0.099     0         0      686,042 um2, 45.5% of the L
eco-hold (2)       sign-off, four checks          +1.146    0.00      +0.010     0         0      686,993 um2, 45.5% of the L
eco-hold (3)       final, GDS unchanged           +0.957    0.00      +0.046     0         0      692,050 um2, 45.5% of the L
clock-structure 1  sign-off FAIL, electrical      +1.201    0.00      +0.133     n/a       n/a    675,804 um2, 45.3% of the L
clock-structure 2  sign-off, three checks         +1.283    0.00      +0.124     n/a       0      679,103 um2, 45.4% of the L
release-1.0 (1)    SIGNOFF PASS, own scripts      +1.283    0.00      +0.124     0         0      679,103 um2, 45.4% of the L
release-1.0 (2)    SIGNOFF PASS, --release        +1.283    0.00      +0.124     0         0      679,103 um2, 45.4% of the L
formal-survivors   unit proofs, RTL only          n/a       n/a       n/a        n/a       n/a    n/a
bench-eco1         sign-off, RTL checks only      n/a       n/a       n/a        n/a       n/a    n/a
bench-fin-wants    RTL simulation only            n/a       n/a       n/a        n/a       n/a    n/a
eco1-layout (1)    sign-off FAIL, equiv           +1.283    0.00      +0.118     n/a       0      679,610 um2 (sign-off figure)
eco1-layout (2)    sign-off FAIL, electrical      +1.283    0.00      +0.118     n/a       n/a    n/a
eco1-layout (3)    sign-off, five checks          +1.283    0.00      +0.118     n/a       n/a    n/a
release-1.1 (1)    SIGNOFF PASS, both levels      +1.283    0.00      +0.119     n/a       0      679,641 um2, 45.4% of the L
release-1.1 (2)    SIGNOFF PASS, --release        +1.283    0.00      +0.119     n/a       0      679,641 um2, 45.4% of the L
grade90-baseline   sign-off, release 1.1 at 90    -0.872    -21.19    +0.119     n/a       n/a    679,641 um2, 45.4% of the L
grade90-layout 1   sign-off, six checks           +0.315    0.00      +0.126     0         n/a    688,563 um2, 45.5% of the L
grade90-layout 2   sign-off OPEN, bench           +0.376    0.00      +0.120     0         0      692,190 um2, 44.9% of the L
grade90-signoff    three levels, grade OPEN       +0.376    0.00      +0.120     0         0      692,190 um2, 44.9% of the L
grade90-bench      sign-off, RTL checks only      n/a       n/a       n/a        n/a       n/a    n/a
grade90-clock (1)  final, flow timer              +0.146    0.00      +0.058     n/a       0      702,399 um2, 45.7% of the L
grade90-clock (2)  final, flow timer              +0.140    0.00      +0.057     n/a       0      694,696 um2, 45.6% of the L
grade90-clock (3)  sign-off, slack check only     +0.362    0.00      +0.117     n/a       n/a    694,696 um2, 45.6% of the L
grade90-clock (4)  sign-off, slack check only     +0.443    0.00      +0.125     n/a       n/a    695,996 um2, 45.6% of the L
grade90-candidate  three levels, all PASS         +0.443    0.00      +0.125     n/a       0      695,996 um2, 44.9% of the L
release-2.0 (1)    SIGNOFF PASS, three levels     +0.443    0.00      +0.125     n/a       0      695,996 um2, 44.9% of the L
release-2.0 (2)    SIGNOFF PASS, --release        +0.443    0.00      +0.125     n/a       0      695,996 um2, 44.9% of the L
spares-layout      sign-off FAIL, record only     +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-2.1 (1)    SIGNOFF PASS, four levels      +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-2.1 (2)    SIGNOFF PASS, --release        +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
ahb-cases          simulation only                n/a       n/a       n/a        n/a       n/a    n/a
eco2-layout (1)    sign-off FAIL, electrical      n/a       n/a       n/a        n/a       0      715,624 um2, 45.8% of the L
eco2-layout (2)    sign-off FAIL, record only     +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-2.2 (0)    builds, stopped at the route   n/a       n/a       n/a        n/a       n/a    n/a
release-2.2 (1)    SIGNOFF PASS, five levels      +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-2.2 (2)    SIGNOFF PASS, --release        +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
fix-layout (1)     sign-off FAIL, equiv           +0.365    0.00      +0.121     n/a       0      681,873 um2, 45.4% of the L
fix-layout (2)     sign-off FAIL, electrical      +0.293    0.00      +0.119     n/a       0      682,099 um2, 45.4% of the L
fix-layout (3)     sign-off FAIL, frozen          +0.358    0.00      +0.120     n/a       0      681,914 um2, 45.4% of the L
fix-layout (4)     sign-off FAIL, goals, record   +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
fix-clean          SIGNOFF PASS, 75 MHz levels    +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
release-1.2 (1)    five PASS, one level killed    +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
release-1.2 (2)    SIGNOFF PASS, 2.1 again        +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-1.2 (3)    SIGNOFF PASS, --release        +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
release-1.2 (4)    SIGNOFF PASS, 1.2 alone        +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
release-1.2 (5)    make stopped, no rule          n/a       n/a       n/a        n/a       n/a    n/a
release-1.2 (6)    SIGNOFF PASS, 2.2 alone        +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-1.2 (7)    SIGNOFF PASS, six levels       +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
release-1.2 (8)    SIGNOFF PASS, 2.0 alone        +0.443    0.00      +0.125     n/a       0      695,996 um2, 44.9% of the L
release-1.2 (9)    SIGNOFF PASS, 2.1 alone        +0.442    0.00      +0.125     n/a       0      715,624 um2, 45.8% of the L
release-1.2 (10)   SIGNOFF PASS, --release        +0.362    0.00      +0.119     n/a       0      682,418 um2, 45.4% of the L
=================  =============================  ========  ========  =========  ========  =====  =============================

Overflow is that of a global route on met1 to met4. After placement the
flow runs one as a congestion estimate, and the routed runs give that of
their own global route, against the full track capacity. Area counts
standard cells with taps, and the percentage adds the macros over the
L-shaped core.

In the routed runs, WNS and TNS come from extraction with the kit's max
rules and hold from its min rules, worst over ss, tt and ff. route-pins
(2) used the nominal rules for both. The first detailed route stopped
with its violations at the pins, and its final report was read without
wires, so its slack is left out. From clock-insertion on, the clock and
hold-buffer targets are judged on each routed layout.

lef-readback made no layout. It read the abstract of the signoff-freeze
2 layout back in OpenROAD and compared its pins with the final DEF.
bench-relock ran only the sign-off checks that need no layout (lock,
design, bench, mutants and coverage), so it has no layout figures.
formal-survivors ran only formal jobs on RTL units, so it has none either.
grade90-bench ran the grade's patched bench on the RTL, and then the
sign-off checks that need no layout on the grade.
bench-eco1 ran the bench on release 1.0's RTL and on the patched copy of
release 1.1, and then the sign-off checks that need no layout on the
patched copy.
The eco1-layout rows are the functional ECO of release 1.1 on release
1.0's routed layout, judged by sign-off. The ECO routes only the nets
that it touches, so it has no overflow figure, and the second run was
stopped after its electrical check failed.
The grade90 rows are the 90 MHz grade: release 1.1's layout timed with
the grade's constraints, the grade's first layout (sign-off's timing,
clock and frozen checks only), the layout with its early clock leaves
delayed, and the clean-checkout runs of all three levels (grade90-signoff and,
with the grade's own trees and bench patch, grade90-candidate). Overflow is
that of the grade's own global route against the full track capacity.
The grade90-clock rows are the grade's layout rebuilt at 79c1195, the
layout with the new clock stage, and then sign-off's slack check on that
layout and on the one with repair's setup margin at 0.25 ns. The first
two give the flow timer's slacks on extraction, as the ECO stage reads
them. The overflow against the full capacity was not read.
The release-2.0 rows give the grade's level, from the clean-checkout
``make signoff`` of all three levels and the release run on its build.
In the first, releases 1.0 and 1.1 gave the figures of their records
again, byte for byte.
The release-1.1 rows give release 1.1's level. In the same first run
release 1.0's level gave the figures of release-1.0 again.

The eco-hold rows are a scratch build with hold_margin_ns at -0.1 ns,
before and after the ECO stage, judged by sign-off's routing, antenna,
slack and electrical checks, and then the normal flow with the stage,
whose final layout is the same as that of signoff-freeze 2. The
clock-structure rows were judged by sign-off's slack, electrical and
clocks checks alone. release-1.0 (1) is ``make signoff`` from a clean
checkout of 3ffcf56, whose chain list the scan-balance record reads, and
release-1.0 (2) the release run of the sign-off command on its build. spares-layout is the first
sign-off of release 2.1's layout in the working build, and release-2.1
(1) and (2) the four-level ``make signoff`` from a clean checkout of
df76535 and the release run on its build.
ahb-cases ran the AHB test's new cases and their mutants on the RTL and
on the final netlists of releases 1.1 to 2.2, so it has no layout
figures. The eco2-layout rows are release 2.2's change on the working
build: the first mapping of bit 1, whose sign-off failed on slew (its
slacks were not kept), and the mapping that gates B1, whose sign-off
failed only on ``record``. The change routes only its own nets, so it has
no overflow figure. release-2.2 (0) is the clean-checkout run of 84d368e
that stopped in the builds, and release-2.2 (1) and (2) the five-level
``make signoff`` from a clean checkout of d076170 and the release run on
its build.
The fix-layout rows are release 1.2's ECO on release 1.1's layout in the
working build, four layouts each judged by a full sign-off run of level
kayagum_sar_eco2. Like release 1.1's ECO it routes only the nets that it
changes, so it has no overflow figure.
fix-clean is the clean-checkout ``make signoff`` of 6d4a836 for the three
75 MHz levels; its figures are release 1.2's.
release-1.2 (1) is the six-level ``make signoff`` from a clean checkout
of 8ceed81, in which the sign-off command of level kayagum_sar_90_eco1
was killed for lack of memory, (2) that level's sign-off again on the
same build, and (3) the release run on it. (4) to (6) are ``make signoff
LEVEL=...`` of one level alone, each from a clean checkout of its own:
release 1.2 of 8ceed81, release 2.2 of 8ceed81, which stopped in the
builds, and release 2.2 of 57cdb0c. (7) is the six-level ``make
signoff`` from a clean checkout of f3e5bc7, which passed at all six
levels by itself, (8) and (9) releases 2.0 and 2.1 alone of f3e5bc7, and
(10) the release run on (7)'s build. The WNS and hold columns of (1),
(3), (7) and (10) are release 1.2's.

Runs
====

One line per run that decided something. Slack is at SS in the ``func``
mode, in ps. Area is the standard-cell area without taps, in um2. The record
of each run is named in the last column.

=============  ========  ==============  ======  =====  ====  ========  =====  ====  ===================
Run            Commit    Stage reached   WNS     TNS    Hold  Overflow  DRC    Area  Record
=============  ========  ==============  ======  =====  ====  ========  =====  ====  ===================
flow-standin   \-        repair          \-      \-     \-    \-        \-     \-    flow-standin.rst
flow-place-1   \-        repair          +0.5    0      \-    \-        \-     \-    flow-place.rst
flow-place-3   \-        repair          +2.7    0      \-    \-        \-     \-    flow-place.rst
flow-place-4   \-        repair          +2.6    0      \-    \-        \-     4918  flow-place.rst
flow-place-5   08d1d64   repair          -0.0    0      \-    \-        \-     4970  flow-place.rst
backend-1      \-        GDS             +1.0    0      -3.6  0         \-     \-    backend-route.rst
backend-2      08d1d64   GDS             -17.1   -372   -2.5  0         0      5466  backend-route.rst
ir-place-3     af88830   repair          +1.7    0      \-    \-        \-     4976  ir-place.rst
backend-3      07e5928   sign-off        -6.7    -69    +2.4  0         0      5534  backend-3.rst
bench-wrap     90b3cbe   RTL bench       \-      \-     \-    \-        \-     \-    bench-wrap.rst
stall-phase    276fb62   RTL bench       \-      \-     \-    \-        \-     \-    review-runs.rst
halt-edges     54437b8   RTL bench       \-      \-     \-    \-        \-     \-    review-runs.rst
grid-1..6      34294fc   IR, backend-3   \-      \-     \-    \-        \-     \-    grid-study.rst
cts-1          01a2da4   global route    -12.3   \-     -2.8  \-        \-     \-    cts-1.rst
eco-1          5ccb45d   ECO             -1.8    -7     +4.4  \-        \-     \-    eco-1.rst
release-1      f4ad222   sign-off        +12.8   0      +4.1  0         0      5576  release-1.rst
release-2      928fd2f   sign-off        +1.0    0      +4.0  0         0      5565  release-2.rst
release-3      f65fb82   sign-off        +5.2    0      +0.4  0         0      5685  clock-balance.rst
balance-2      8d2015c   ECO, probe      \-      \-     \-    \-        \-     \-    clock-balance.rst
views-r2       da191d4   views           \-      \-     \-    \-        \-     \-    handoff-views.rst
release-4      e74035a   sign-off        +1.0    0      +4.0  0         0      5565  release-4.rst
drc-coverage   928fd2f   DRC, 10 seeds   \-      \-     \-    \-        0      \-    drc-coverage.rst
release-5      aecc0a6   sign-off        +10.8   0      +4.1  0         0      5683  release-5.rst
trial-1        ec85975   metal ECO       +11.4   0      +4.1  0         0      5683  trial-1.rst
spare-lattice  cc7b25d   place           \-      \-     \-    \-        \-     \-    spare-lattice-1.rst
trial-2        bbdb87a   metal ECO       \-      \-     \-    \-        \-     \-    trial-2.rst
power-1        e4d47bc   clock tree      +1.5    0      +5.8  \-        \-     \-    power-1.rst
release-6      a019497   sign-off        +15.3   0      +4.0  0         0      5631  release-6.rst
release-7      a019497   sign-off        +15.3   0      +4.0  0         0      5631  release-6.rst
drc-coverage-2 a019497   DRC, 16 seeds   \-      \-     \-    \-        0      \-    drc-coverage-2.rst
trial-3        a1126ca   metal ECO       \-      \-     \-    \-        \-     \-    trial-3.rst
trial-4        4bfa4d4   metal ECO       +15.3   0      +4.0  0         0      5631  trial-4.rst
reset-sweep-1  96f441b   RTL bench       \-      \-     \-    \-        \-     \-    reset-sweep.rst
=============  ========  ==============  ======  =====  ====  ========  =====  ====  ===================

Runs 1 to 4 used RTL that was still changing and was not committed at the
time, so they name no commit; backend-1 started from flow-place-3. backend-3
is the first run of every stage after the floorplan through ``make signoff``,
with a whole sign-off run in both modes; its RTL is that of 08d1d64, frozen.
ir-place-3 is the placement of backend-3 (ideal clocks) with the IR estimate
of the new grid. Hold, overflow
and DRC are not measured before the clock tree and routing. The backend
figures are sign-off's (``--only timing,layout``); hold is at FF. Both routed
with no router violation, and sign-off's LVS and DRC (98 of 486 windows) pass on backend-2. Sign-off's IR check on backend-2 read VDD 3.52% and VSS
3.97% at 94.4 mW; the estimates at placement are in ``ir-place.rst``.

The synthesis by unit and the lane decision are in ``synthesis.rst``.

bench-wrap, stall-phase and halt-edges are bench runs on RTL outside CI,
so they have no flow figures, and their records give the checks.
reset-sweep-1 is a bench run on RTL that ``make test`` repeats in CI. The grid
candidates were measured by sign-off's IR check on backend-3's routed block
with only the grid replaced. cts-1 and eco-1 ran one stage on copies of
backend-3's databases, and their slack figures are the flow's own (cts-1 at
global route, eco-1 after extraction). release-1 is the first ``make
signoff`` from a clean clone in one call; its figures are sign-off's, with
cell area as sign-off counts it. release-2 is the first SIGNOFF PASS: a
clean clone built to detailed routing at fdaddc2 and, in the same build
folder, from the ECO on at 928fd2f (the record gives why). release-3 ran
the ECO on with the clock balance (``ECO_CLOCK_BALANCE=1``) on a copy of
release-2's build folder, and failed sign-off on one hold endpoint at SS
(-2.2 ps). balance-2 is a second balance pass run as a probe on release-3's
ECO database; its figures come from the own clock report and a timing
probe on its extracted layout, not from sign-off.
views-r2 wrote and checked the hand-off views of commit da191d4 on
release-2's final database, before the release build used them. release-4
is the build of release 1.2: one ``make signoff`` of a clean clone of
e74035a, whose databases are byte for byte release-2's and whose GDS
differs from release-2's only in header dates. drc-coverage ran sign-off's
drc check with seeds 1 to 10 on release-2's GDS, the same layout.
release-5 is the build of release 1.3, the first with the spare cells and
the revision ties, so its layout differs from release-4's; its area counts
the 862 spare cells.
trial-1 is the metal-only ECO of a trial change on release-5's database,
judged by its own sign-off configuration; it is not released.
spare-lattice is the floorplan and placement of the present lattice on
release-5's synthesized netlist, with the reach also measured against
release-5's placement of the logic. trial-2 is trial-1's change list on a
copy of release-5's final database in which the revision partners have
their own nets without loads; only its frozen and structure checks were
run.
trial-3 and trial-4 carry trial-1's change onto release-6's final database
(release 1.4); trial-3 failed sign-off's routing check, and trial-4, with
the stage's keep-out route, passed it.

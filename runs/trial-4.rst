Metal-only ECO of the trial change on the release 1.4 base (trial-4)
====================================================================

Run trial-4 carried the trial change of ``eco/trial`` (``EVENTS[3]`` DROP,
``ID`` 0x45505102) onto release-6's final database, whose final database,
DEF and netlist are byte for byte release-7's (the build of ``v1.4``). It is
a trial: its change is not part of the product and is not released. It
follows trial-3 (``trial-3.rst``), which had no passing sign-off.

What changed since trial-3
--------------------------

Trial-3 showed that the scratch router of the stage, which sees every held
net as special shapes, does not hold M3's corner spacing against them: the
ECO build of its second mapping failed sign-off's routing check on one M3
corner spacing marker between the new net ``read_data`` and the unchanged
``_00160_``. The routing check after the splice found that marker, and
trial-3's stage then mapped again without the spares on the net, and found
new corner spacing markers on the next mapping.

Commit 4bfa4d4 keeps the mapping and routes again instead. Each marker of
the routing check that names a changed net becomes a keep-out on its layer
(``build/trial/metal_eco/keepouts.txt``). The next scratch design holds the
keep-outs as obstructions, grown to at least the layer's width, so that the
changed wires keep their spacing from the spot. A new mapping without the
spares is still made when the router itself leaves violations at spare
cells. Keep-out routes and new mappings together count up to
``ECO_ATTEMPTS`` (now 5).

Before the run, the change was tried by hand on the two mappings that had
stopped in trial-3, each in a work folder of its own on release-6's base:

==========================================  =======  ==============================================
Mapping                                     Markers  With the keep-outs
==========================================  =======  ==============================================
second (without the 3 c31 spares)           1        routed again, 0 router violations, routing
                                                     check 0 markers on changed nets
third (also without ``spare_c24_oai21_1``)  2        routed again, 0 router violations, routing
                                                     check 0 markers on changed nets
==========================================  =======  ==============================================

All markers on changed nets were M3 corner spacing markers against held
nets. The checker also reported markers that name unchanged nets alone,
the same in both folders: end-of-line and spacing markers on single nets,
and one corner spacing marker between two unchanged nets of lane 1. The
stage leaves those to sign-off, whose routing check passed in this run. Two keep-out lists that the route cannot read were seen to stop the
stage: ``METAL ECO STOP: keep-out on V3, which is no routing layer`` and
``METAL ECO STOP: keep-out line not understood: M3 132.93 69.869 132.948``.

The run
-------

Release-6's checkout at commit 4bfa4d4, with ``HOME`` set to its own folder
and ``ECO_THREADS=4``, beside DRC seed 10 and the ``--release`` check of
release-7 (2026-12-26, 22:41 to 23:57 UTC):

===================================  =======  ==========================================
Step                                 Seconds  Result
===================================  =======  ==========================================
``make metal-eco``                   1,463    three attempts, written at the third
``make metal-eco-views``             361      GDS, SPEF, Liberty and SDCs of the result
``signoff run ... --record -j 6``    2,250    SIGNOFF PASS, 28 checks passed
``make metal-eco-stop-test``         69       6 of 6 change lists stop with their
                                              message (run beside the sign-off)
===================================  =======  ==========================================

The stage's attempts (``excerpts/trial-4/mapping.txt``):

1. The router left 3 violations at cluster c31 (``spare_c31_tielo``,
   ``spare_c31_inv_1``, ``spare_c31_invs_1``), as in trial-3; the stage
   mapped again without them.
2. Routed with 0 router violations; the splice compared clean, and the
   routing check found 1 marker on a changed net: ``Corner Spacing on M3
   (132.9300 69.8690) - (132.9480 69.8710), read_data``, the marker that
   sign-off had found in trial-3.
3. Same mapping, one keep-out: 0 router violations, 0 markers on changed
   nets, and the database was written.

A second ``make metal-eco ECO_BUILD=build/trial-repeat ECO_THREADS=4`` in
the same checkout, beside the second sign-off below, took the same three attempts
in 1,346 s, and its final database, DEF, netlist and LEF, its keep-outs and
its routed and result DEFs are byte for byte those of the first.

Mapping
-------

18 changes (14 gates, 2 pin moves, 2 revision bits) on 14 spare gates and
the two revision partners. 33 nets changed; 31 were
routed again (M2 131.6 um, M3 243.8 um, M4 90.8 um, M5 48.9 um, M6 162.8 um,
M7 30.0 um, 738 vias), and the two nets of the revision partners
(``spare_revision0_out``, ``spare_revision1_out``) keep no load and no
wire. The stage compared the result with the base before writing it: 0 cells
added, removed, moved or resized of 634,538 with fill, and 0 differences in
the pins, wires and special wires of the 42,663 unchanged nets.

==========  =====  ==========================================================
Cell        Count  Spares
==========  =====  ==========================================================
SDFHx1      1      ``spare_c24_flop_2``
NAND2x1     4      ``spare_c24_nand2_1``, ``_2``, ``spare_c32_nand2_1``, ``_2``
NOR2x1      2      ``spare_c24_nor2_1``, ``spare_c32_nor2_1``
INVx1       2      ``spare_c24_inv_1``, ``spare_c19_inv_1``
INVx3       2      ``spare_c24_invs_1``, ``spare_c32_invs_1``
OAI21x1     2      ``spare_c24_oai21_1``, ``spare_c32_oai21_1``
AOI21x1     1      ``spare_c24_aoi21_1``
tie         2      ``spare_revision0``, ``spare_revision1``
==========  =====  ==========================================================

The full list, with each gate's distance from its pins, is in
``excerpts/trial-4/mapping.txt``. The longest new net, ``drop_held_n``,
spans 27.8 um, below the 60 um at which a spare buffer is added. The flop's
clock stayed on its own leaf of the ``core_clk`` tree, which reaches the same
clock as the register file's.

Sign-off
--------

``signoff run signoff/gherla_epq_trial.toml --record -j 6`` with its own
``--out`` (``excerpts/trial-4/signoff.txt``): ``SIGNOFF PASS
gherla_epq_trial: 28 passed``; lock and record not applicable, since the
checkout did not stand beside the sign-off lock and ``--record`` wrote the
trial's row of ``runs/signoff.csv``. Frozen, equivalence (230 outputs, 5,533
next states, 2,125 macro inputs against the trial RTL resynthesised, 33,268
cells), rtl, bench (16 items, with ``drop_event``), gate-level simulation,
slack, routing, DRC (0 beyond the stock rules), LVS, IR and crossings all
passed.

The same sign-off then ran without ``--record`` from a clone of 7545810
beside the sign-off lock, on the same trial build and with the trial row
that the first run had written (``-j 6``, beside the repeat of the stage
below): ``SIGNOFF PASS gherla_epq_trial: 30 passed``, lock and record
included, in 2,083 s, with the same figures
(``excerpts/trial-4/signoff_lock.txt``).

Frozen figures against release-6's final database: base layers, placement,
ports, pins, pin order and outline with 0 changes; **cells added 0**,
removed 0, resized 0, moved 0; nets rerouted 31. In trial-1 on release 1.3
the same figures read cells added 2, for the two revision partners that had
no net in the base; each partner now drives its own net, so the revision
counts none.

Timing, sign-off's, against release-6's (ps):

=====  ======  ===========  ============  ==========  ===========
Mode   Corner  Setup, base  Setup, trial  Hold, base  Hold, trial
=====  ======  ===========  ============  ==========  ===========
func   SS      +15.290      +15.285       +25.073     +25.074
func   TT      +99.209      +99.704       +12.538     +12.538
func   FF      +140.936     +141.391      +4.043      +4.037
shift  SS      +668.331     +668.335      +25.073     +25.074
shift  TT      +741.486     +741.486      +12.538     +12.538
shift  FF      +782.387     +782.386      +4.043      +4.037
=====  ======  ===========  ============  ==========  ===========

TNS is 0 in every mode and corner. The paths that the change feeds
(``excerpts/trial-4/eco_paths.txt``, from sign-off's timing tables): at SS
``u_regfile.ack_rdata[3]`` has +34.7 ps of setup (base +92.1 ps, two new
gates on its read path) and the spare flop +72.9 ps; their hold slack is
+108.8 and +107.8 ps. Power 88.698 mW (base 88.697), workload energy 380.6
nJ, IR drop 2.62% on the worse rail (as the base), wire length 394,312 um
(base 393,900 um), router violations 0, register skew 87.8 ps at SS (base
87.4 ps), port skew 36.0 ps (35.8 ps).

Views
-----

``make metal-eco-check-views`` (added after this record's first version;
it runs the base's ``check-views`` on the ECO folder, with the base's feed
points, since the power grid is the base's) passed on the trial's views:
``check_views: PASS, 0 misses`` in 182 s. The hand-off SDCs of both modes at
all three corners gave the flow's setup and hold within 0.5 ps in a session
of their own, and each model's leakage matched its own OpenSTA session
within 0.02% (``excerpts/trial-4/check_views.txt``).

One call
--------

``make trial-signoff`` (added after this record's first version) runs the
trial's sources and synthesis, the metal-only ECO and its views, and the
trial's sign-off in one call, and fails unless sign-off passes outright. In
release-6's checkout, where the trial's synthesis, ECO and views were up to
date, ``make trial-signoff SIGNOFF_ARGS="-j 3" ECO_THREADS=3`` copied the
sources again, rebuilt nothing and gave ``SIGNOFF PASS gherla_epq_trial: 29
passed`` (record included, lock not applicable) in 4,233 s beside six DRC
draws. The same target with ``SIGNOFF_ARGS="--only size ..."`` ended with
``SIGNOFF PARTIAL``, printed ``MISS trial signoff`` and exited 2
(``excerpts/trial-4/trial_signoff.txt``). It was not run from a clean build
folder.

Not done
--------

- The keep-out is a spot the router keeps away from; it does not make the
  scratch router check corner spacing against held nets, so each new marker
  still costs a route and a splice (about 8 minutes here).

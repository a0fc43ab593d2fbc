Release 1.2 build (release-4)
=============================

Run release-4 built gherla_epq for release 1.2 in one call:
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e74035a,
with ``build/`` linked to a new, empty cache folder, ``HOME`` set to a new,
empty folder, nothing else beside the checkout, and the pinned 12 threads of
``flow/flow.mk``. It started at 06:25:46 UTC and ended at 08:32:49 UTC:
7,623 s (``/usr/bin/time``), peak memory 12.0 GB. Make exited with status 2
on the clock report alone (``MISS clock-report``), as it does while the
plan's clock targets are open; sign-off and every other own check passed.

Other work shared the 15 cores while it ran: two sign-off DRC runs of
run drc-coverage at nice 10 and a CI trial at nice 19. The stage times below
are therefore longer than release-2's (global placement 757 s against 511
s), while the results are the same to the last digit, since each stage runs
at the pinned thread count.

``signoff run signoff/gherla_epq.toml --release`` with its own ``--out``,
from a second clone of e74035a placed beside the sign-off lock, with
``build/`` linked to release-4's build folder, followed
(``excerpts/release-4/release.txt``).

Stages
------

============  ===========  ====================================================
Stage         Seconds      Note
============  ===========  ====================================================
floorplan     38           after synthesis (06:25:46 to 06:28:52)
pdn           136
global_place  757
place         173
repair        49
cts           522
global_route  1,334        overflow 0, usage as release-2
detail_route  1,571        0 violations
eco           822          router from 80 violations to 0
finish        265
GDS, views    about 290    08:05:00 to 08:09:54; the three corners side by side
sign-off      about 1,000  08:10 to 08:26:43
own checks    about 360    to 08:32:49
============  ===========  ====================================================

Same layout as release-2
------------------------

Every database of the flow equals release-2's byte for byte (sha256 of
``1_synth.v``, ``2_floorplan.odb`` through ``10_final.odb``, ``10_final.v``,
``.def`` and ``.lef``; ``9_eco.odb`` is 92aeea20...). The GDS differs from
release-2's in 1,206 bytes, all in the date fields that KLayout writes into
the library header and the 200 structure headers: ``scripts/gds_compare.py``
reads 9,742,356 records in each, 201 of them dated, and the same hash
without the dates (4f59e2d7...). The commits since release-2's 928fd2f that
touch the flow before the views (the clock balance, off by default) changed
nothing of the layout. The SPEF of each corner equals release-2's but for
the date in its header.

Sign-off
--------

``make signoff``: SIGNOFF PASS, 27 checks passed in both modes
(``excerpts/release-4/signoff.txt``); lock N/A (the build's clone stands in a
cache folder with no sign-off lock beside it), record N/A (16 figures written
to ``runs/signoff.csv``, which then equalled the committed file line for
line, since release-2 had written the same figures).

``--release`` (1,196 s): SIGNOFF PASS, 29 checks passed, the lock (the
limits equal the locked ones) and the record (18 figures against
``runs/signoff.csv``) included (``excerpts/release-4/release.txt``). Tag
``v1.2`` stands on e74035a.

Figures, sign-off's unless named, all equal to release-2's:

==========================================  ===============================  ===============================
Figure                                      release-2 (928fd2f)              release-4 (e74035a)
==========================================  ===============================  ===============================
Setup WNS func SS / TT / FF                 +0.989 / +93.290 / +143.594 ps   +0.989 / +93.290 / +143.594 ps
Setup WNS shift SS / TT / FF                +655.448 / +738.437 / +785.476   +655.448 / +738.437 / +785.476
Hold WNS SS / TT / FF, both modes           +15.903 / +10.905 / +3.998 ps    +15.903 / +10.905 / +3.998 ps
TNS, setup and hold, every mode and corner  0                                0
Worst setup endpoint                        ``cdr_ready`` into               the same
                                            ``u_coder_tx.stall``
Port skew (core_clk, SS)                    40.4 ps                          40.4 ps
Clock-pin slew (TT)                         24.2 ps                          24.2 ps
Register skew SS / TT / FF (own report)     61.0 / 50.4 / 45.9 ps            61.0 / 50.4 / 45.9 ps
core_clk insertion SS min / mean / max      288.7 / 309.2 / 349.7 ps         288.7 / 309.2 / 349.7 ps
SRAM leads at SS in 40 to 60 ps             7 of 19                          7 of 19
Router violations (detailed route, ECO)     0, 0                             0, 0
Global route overflow                       0                                0
DRC markers beyond a stock block's          0 (98 of 486 windows)            0 (98 of 486 windows, the same)
LVS                                         7 of 7                           7 of 7
IR drop VDD / VSS                           2.48% / 2.68%                    2.48% / 2.68% (17.38 / 18.76 mV)
Power at TT                                 95.498 mW                        95.498 mW
Track share M6 / M7 (binding measure)       11.63% / 19.58%                  11.63% / 19.58%
Track share M6 / M7 (minimum spacing)       9.51% / 16.02%                   9.51% / 16.02%
Placed instances                            48,506                           48,506
Utilization (sign-off)                      54.3%                            54.3%
SLVT share                                  14.63% of 40,479 cells           14.63% of 40,479 cells
tile_cycles                                 514                              514
Latency, tile buffer to coder port          9 cycles                         9 cycles
Wall time of make signoff                   4,020 + 3,358 s, in two parts    7,623 s, one call
==========================================  ===============================  ===============================

Own checks
----------

Every own check passed except the clock report (``excerpts/release-4/own_checks.txt``,
``clock_report.txt``): stack check (nothing above M7), check-views (0
misses: 429 signal bits; six models with their limits, no arc on the resets
and, in the ``shift`` models, the scan arcs; six SDCs of 1,310 commands),
the six comparisons in OpenSTA (0.000 ps in all 24 figures, every model
read; ``excerpts/release-4/views.txt``), track share, floorplan (8 of 8),
SLVT, latency, four-state (64,065 bit checks, 0 unknown) and scan shift (8
chains). The clock report missed the same 13 items as release-2's.

Hand-off SDC against the flow, WNS in ps (TNS 0 everywhere):

=====  ======  ========  ========  ========  =========  ==========  ========
Mode   Corner  Setup     Setup     Setup     Hold flow  Hold        Hold
               flow      hand-off  sign-off             hand-off    sign-off
=====  ======  ========  ========  ========  =========  ==========  ========
func   SS      0.989     0.989     0.989     15.903     15.903      15.903
func   TT      93.290    93.290    93.290    10.905     10.905      10.905
func   FF      143.594   143.594   143.594   3.998      3.998       3.998
shift  SS      655.448   655.448   655.448   26.788     26.788      15.903
shift  TT      738.437   738.437   738.437   14.094     14.094      10.905
shift  FF      785.476   785.476   785.476   6.080      6.080       3.998
=====  ======  ========  ========  ========  =========  ==========  ========

The ``shift`` hold figures of the flow and the hand-off session stand above
sign-off's because OpenSTA with the kit's clock-gate view passes no rising
edge through a gate held open by ``scan_en``, so the registers behind the
gates are not timed there (``runs/handoff-views.rst``). The ``shift`` SDCs
name the same reference pins as sign-off's ``shift`` run.

Not done
--------

- The plan's clock targets stay missed (register skew 61.0 ps at SS, 12 SRAM
  leads outside 40 to 60 ps); no fourth attempt was made in this release.
- No chip-level tool other than OpenSTA has read the views.

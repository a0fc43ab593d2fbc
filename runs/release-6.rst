Release 1.4 builds (release-6, release-7)
=========================================

Release 1.4 was built twice from clean clones with an empty build folder, an
empty ``HOME`` and the pinned 12 threads of ``flow/flow.mk``, each by
``make signoff SIGNOFF_ARGS=--record``.

- release-6 started at 16:32:44 UTC on commit d22703a. It stopped in the ECO
  stage after 4,066 s on an error of our own (``Error: eco.tcl, 80 can't read
  "kept_nets": no such variable``): the new procedure that keeps the nets of
  kept cells out of repair had taken the net list out of ``flow/eco.tcl``,
  which still released the nets from it after repair. Commit a019497 walks
  the kept cells again instead. The same command was then started again in
  the same checkout and build folder at a019497 (18:02 UTC); since make
  compares the content of each stage's inputs and a019497 changes only
  ``flow/eco.tcl`` and documents, it redid the ECO and everything after it
  and kept the earlier stages. It ended at 19:13:38 UTC.
- release-7 is one uninterrupted call at a019497, started at 18:03:03 UTC
  beside release-6, so both ran slower than alone. It ended at 21:34:31 UTC
  after 12,688 s, make exiting with status 2 on ``MISS clock-report`` alone,
  and sign-off gave ``SIGNOFF PASS gherla_epq: 28 passed``.

Figures in this record and in ``runs/excerpts/release-6/`` are release-6's.
Release-7's final database, DEF and netlist are byte for byte release-6's,
its GDS equals release-6's apart from the dates (``scripts/gds_compare.py``),
and every sign-off figure of its report is release-6's but
``rtl_simulation_s`` (16.4 s against 19.4 s). Every stage database up to
detailed routing has the same checksum in both.

``signoff run signoff/gherla_epq.toml --release`` ran with its own ``--out``
from a clone of a019497 beside the sign-off lock, with ``build/`` linked to
release-6's build folder and ``runs/signoff.csv`` as release-6's
``--record`` had written it (``excerpts/release-6/release.txt``). It gave
``SIGNOFF PASS gherla_epq: 30 passed`` in 3,292 s. The same check ran
afterwards on release-7's own build folder, from another clone of a019497
beside the lock with ``runs/signoff.csv`` as release-7's ``--record`` had
written it (``-j 3``, nice 5, beside the trial-4 ECO and its sign-off): it
gave ``SIGNOFF PASS gherla_epq: 30 passed`` in 4,059 s, with the same checks,
item counts and figures (``excerpts/release-6/release7_release.txt``).

What changed
------------

- RTL: four clock gates (plan, section Power). The staging registers of the
  register file, and the context multipliers' operands and products, which
  now hold through pass one. Synthesis gave 33,154 cells with 41 clock gates
  (33,151 and 37 in release-5).
- Tree stage: every buffer that drives registers starts from BUFx4 (778 in
  this build, 4 upsized by the slew repair), and setup repair after the tree
  keeps the nets of kept cells out.
- Floorplan: the pins, die, rows and macros come from ``flow/pin_plan.def``,
  and global placement places no pin. Global placement took 437 s against
  1,388 s in release-5, with one placement pass fewer.
- Spares: 62 clusters, and each revision partner drives a net of its own.
- Views: each Liberty model carries ``cell_leakage_power``.

Stages (release-6)
-------------------

============  ===========  ====================================================
Stage         Seconds      Note
============  ===========  ====================================================
floorplan     47           62 clusters, 876 spare cells; 429 pins from the plan, 0 differences
pdn           142
global_place  437
place         135
repair        41
cts           386          22 stage gates, 19 SRAM gates; 778 leaf buffers to BUFx4; setup -1.6 ps, hold +4.8 ps at SS (estimate)
global_route  1,146        overflow 0, 14.98% usage; setup -23.1 ps, hold -3.0 ps (estimate)
detail_route  1,320        0 violations
eco           159          stopped (above)
eco, again    1,699        setup -7.2 to +15.3 ps at SS before routing, 11 new cells, 8 hold buffers; run beside release-6
finish        241
sign-off      about 1,380  SIGNOFF PASS, 28 checks
============  ===========  ====================================================

At global route the worst paths ran from ``u_coder_tx.cdr_valid`` through
the engine-busy decode into the new staging gate's registers' enables
(-22.2 ps), and from ``u_coder_tx.stall`` into a CDF macro's clock gate
(-23.1 ps). Detailed routing brought setup to -7.2 ps at SS, and the ECO's
sizing (12 cells, 9 of them a Vt swap) to +15.3 ps at sign-off.

Sign-off
--------

``SIGNOFF PASS gherla_epq: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record`` (``excerpts/release-6/signoff.txt``). The
frozen check passed on the pin plan: ports, pins, pin order and outline
unchanged.

=====================================  ===========  ===========
Figure                                 release-5    release-6
=====================================  ===========  ===========
power_mw (TT, workload)                96.318       88.697
clock / sequential / combinational     7.688 / 7.581 / 11.572  4.618 / 6.025 / 8.607
macro_power_mw                         69.477       69.448
workload_energy_nj                     413.3        380.6
setup WNS func SS / TT / FF (ps)       +10.8 / +96.7 / +136.8  +15.3 / +99.2 / +140.9
hold WNS SS / TT / FF (ps)             +17.3 / +11.2 / +4.1    +25.1 / +12.5 / +4.0
clock_skew / port_skew (ps)            \-  / 27.4  87.4 / 35.8
clock-pin slew at TT (ps)              23.3         38.9
IR VDD / VSS                           2.34% / 2.73%  2.15% / 2.62%
router violations, DRC beyond stock    0, 0         0, 0
utilization                            54.55%       54.44%
=====================================  ===========  ===========

The clock-pin slew at TT rose from 23.3 to 38.9 ps with the BUFx4 leaves,
against the 60 ps limit. Port skew rose to 35.8 ps on ``cdr_data[52]``,
against 45.45 ps.

Own checks
----------

Make exited with status 2 on ``MISS clock-report`` alone, as in release-5:
register skew 87.4 ps at SS and 11 of 19 SRAM leads outside 40 to 60 ps
(``excerpts/release-6/clock_report.txt``). The bank 1 anchor macro now leads
by 0.4 ps (56.0 ps in release-5) and the bank 0 tile-buffer macros by 71.3
to 73.0 ps. Every other own check passed: stack check, check-views (0
misses, leakage in each model within 0.03% of the own OpenSTA session), track
share (M6 11.63%, M7 19.58%), floorplan check, SLVT 11.54%, latency 9
cycles, four-state, scan shift through 8 chains and spare reach (worst
24.0 um, 95th percentile 13.9 um, no spare moved)
(``excerpts/release-6/own_checks.txt``, ``excerpts/release-6/spare_reach.txt``).

``make power-breakdown`` on this build (``excerpts/release-6/power_breakdown.txt``)
gives 4.43 mW in 1,470 clock buffers on ``core_clk`` (7.50 mW in 1,446 in
release-5), levels 9 and 10 at 2.04 and 0.48 mW (3.83 and 1.57 mW), and the
context MAC's logic at 3.02 mW (5.84 mW), its registers at 0.80 mW (1.38 mW) and its clock buffers at 0.44 mW (1.05 mW).

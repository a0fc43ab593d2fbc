Second release build (release-2)
================================

Run release-2 built gherla_epq from a clean clone with an empty build folder
(``build/`` linked to a new cache folder, an empty ``HOME``) by
``make signoff SIGNOFF_ARGS=--record`` at 12 threads, in two parts:

1. Commit fdaddc2, from synthesis through detailed routing (22:47 to 23:54
   UTC, about 4,020 s). The make was stopped once ``9_route.odb`` was written, before the ECO.
2. Commit 928fd2f, the same command in the same checkout and build folder
   (3,358 s). Make compares the content of each stage's inputs: only the ECO
   stage and what follows it had changed inputs (``flow/eco.tcl``), so the
   ECO, fill, GDS, views, the whole ``signoff`` run in both modes and every
   own check ran again, and the stages up to detailed routing were kept.

The stop was made because an ECO probe on release-1's routed database had
stopped in ``repair_timing -setup`` with ODB-0370 ("Attempt to disconnect term
A of dont_touch instance ready_split6397") once setup at SS was negative
before repair: the repair rebuffered the net that feeds the located
``cdr_ready`` buffers. Commit 928fd2f keeps the nets of such kept cells out of
repair while the ECO repairs. In release-2 setup at SS was -7.81 ps before the
ECO's repair, the condition under which the probe had stopped, and the
repair ran through to +14.0 ps (flow estimate). No input of the stages up to
detailed routing differs between fdaddc2 and 928fd2f.

Sign-off
--------

``signoff run`` gave SIGNOFF PASS with 27 checks passing, in both modes
(``excerpts/release-2/signoff.txt``). The lock is not compared in this run
(N/A: the clone stands in a cache folder with no sign-off lock beside it).
``signoff run signoff/gherla_epq.toml --release`` with its own ``--out``, on
a clone of 928fd2f placed beside the sign-off lock with ``build/`` linked to
release-2's build folder, then gave SIGNOFF PASS with 29 checks passing: the
lock (the limits equal the locked ones) and the record (18 figures against
``runs/signoff.csv``) pass as well (``excerpts/release-2/release.txt``).

The fixes made after release-1 are through a full build now:

- Grid: the supply pins of the 16 located buffers are on their nets (grid
  7 of 7), and sign-off's IR check ran: VDD 2.48% (17.4 mV, south edge at
  x 92.7 um), VSS 2.68% (18.8 mV, at the south-west tile-buffer macro),
  limit 3%. Drop maps: ``excerpts/release-2/drop_VDD.png`` and
  ``drop_VSS.png`` (``scripts/ir_map.py`` on sign-off's voltage files;
  feed points in white, magenta above the limit).
- Routing: the four-cut M2-M5 via stacks of the grid routed with no
  violation. Detailed routing ended with 0 violations in 1,447 s (release-1:
  2 violations in 52 minutes) and the ECO's router with 0 (sign-off: rules 0,
  shorts 0, opens 0 of 42,106 nets).
- The ECO kept the routed wires: 74 new cells, 145 nets routed again, the
  router started from 80 violations and ended with 0.

Own checks
----------

Every own check passed except the clock report: stack check (nothing above
M7 in GDS and LEF), check-views (0 misses, 429 signal bits), track share,
floorplan (8 of 8), SLVT 14.63%, latency 9 cycles, four-state (64,065 bit
checks, 0 unknown), scan shift (8 chains). The clock report
(``excerpts/release-2/clock_report.txt``) missed 13 items:

- Register skew at SS 61.0 ps against the plan's 30 ps (TT 50.4, FF 45.9);
  insertion at SS 288.7 / 309.2 / 349.7 ps (min, mean, max).
- 12 of 19 SRAM clock leads outside 40 to 60 ps at SS: the eight CDF
  macros at 23.5 to 37.0 ps and the four bank 1 tile-buffer macros at 29.9
  to 30.4 ps.

Figures
-------

All figures are sign-off's (``report.json`` of the ``--record`` run) unless
named otherwise.

============================================  =====================================================
Setup WNS func SS / TT / FF                   +1.0 / +93.3 / +143.6 ps, TNS 0 (worst: ``cdr_ready``
                                              to ``u_coder_tx.stall``)
Setup WNS shift SS / TT / FF                  +655.4 / +738.4 / +785.5 ps
Output setup func SS                          +21.4 ps (``cdr_data``)
Hold WNS SS / TT / FF (both modes)            +15.9 / +10.9 / +4.0 ps, TNS 0
Clock insertion core_clk SS (own report)      288.7 / 309.2 / 349.7 ps; TT 216.2 / 233.2 / 266.6;
                                              FF 174.5 / 190.7 / 220.4
Register skew SS / TT / FF (own report)       61.0 / 50.4 / 45.9 ps (plan 30 at SS)
Port skew core_clk SS / TT / FF (sign-off)    40.4 / 32.8 / 28.2 ps (limit 45.45)
Clock-pin slew at TT                          24.2 ps (limit 60), 0 of 5,513 pins over
Slew, capacitance, fanout                     0 pins over in either mode
Global route                                  overflow 0, usage 15.17%
Router violations                             0 (detailed route 0, ECO 0)
DRC / LVS                                     0 (98 of 486 windows) / 7 of 7 pass
Power at TT                                   95.5 mW (SRAMs 69.5, clock 7.1)
IR VDD / VSS                                  2.48% / 2.68% (limit 3%)
Track share M6 / M7 (width-dependent)         11.63% / 19.58% (minimum spacing 9.51% / 16.02%)
Placed instances                              48,506: 40,479 cells, 8,008 taps, 19 SRAMs
Utilization / SLVT                            54.3% / 14.63% of cells
tile_cycles / latency                         514 / 9 cycles
Lines / branches / mutants                    99.1% / 99.1% / 96.7%
============================================  =====================================================

The ten worst setup endpoints at SS (``scripts/worst_paths.tcl``,
``excerpts/release-2/worst10_setup_func_SS.txt``): ``cdr_ready`` into
``u_coder_tx.stall`` at +1.0 ps, then paths out of ``stall`` at +14.1 to
+16.1 ps. In release-1 the worst were ``cdr_ready`` into the skid at +12.8 ps.

Clock diagnosis
---------------

The registers of one leaf net lie within 3 ps of each other, but the leaf
nets' means spread by 60 ps once routed: the tree stage balances gated trees
on placement estimates, and routing moves them against each other by up to
20 ps (release-1: 30 ps of spread between branch means at CTS became 82.6 ps
of skew at SS). The SRAM leads move the same way. The clock balance on the
extracted arrivals in the ECO was tried next (run release-3 and probe
balance-2, ``clock-balance.rst``): 42.0 and 31.7 ps, with six SRAM leads
over 60 ps in each.

Default flow after the clock balance was added
----------------------------------------------

The ECO stage of commit ea53b82, which has the optional clock balance, was
run with ``ECO_CLOCK_BALANCE=0`` on release-2's ``9_route.odb`` and
``9_route.spef`` at 12 threads (931 s, outside make). It wrote a
``9_eco.odb`` byte for byte equal to release-2's (sha256 92aeea20...), with
the same figures (75 new or resized cells, 145 nets routed again, 80 router
violations at the start and 0 at the end).

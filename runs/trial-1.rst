Metal-only ECO trial (trial-1)
==============================

Run trial-1 qualified the metal-only ECO stage on the release 1.3 base. It is
a trial: its change is not part of the product and is not released. The
change (``eco/trial/drop_event.rst``) moves the metal revision in ``ID``
from 0x01 to 0x02 and adds ``EVENTS[3]`` (``DROP``), a sticky event set by
every tile that ``DROP_COUNT`` counts and cleared by writing 1. It needs one
spare flop and twelve spare gates of five types, and it reaches the read path
of ``ack_rdata[3]``.

The run used a clean clone of commit ec85975 with ``HOME`` set to an empty
folder, and release-5's final database (``v1.3``, aecc0a6) as the base:

============================  =======  ==============================================
Step                          Seconds  Result
============================  =======  ==============================================
``make trial-synth``          161      trial RTL patched into a copy and synthesized
``make trial-bench``          158      12 runs pass on the trial RTL; ``drop_event``
                                       fails on the release RTL, as it must
``make metal-eco``            411      17 changes on 15 spares, 32 nets changed, 0
                                       router violations at the first attempt
``make metal-eco-views``      256      GDS, SPEF, Liberty and SDCs of the result
``signoff run`` (trial)       1,421    28 checks pass, record fails (no recorded
                                       row for the trial)
``signoff run --record``      1,132    SIGNOFF PASS, 28 checks pass
``make metal-eco-stop-test``  44       5 of 5 change lists stop with their message
============================  =======  ==============================================

The stage and its views took 667 s, against 8,015 s for the one-call build of
the base (release-5), where the flow to the final database alone took about
6,000 s.

Mapping
-------

Gates are mapped from the base logic backwards, so the read path took the
spares beside ``ack_rdata[3]`` (``excerpts/trial-1/mapping.txt``):

==========  =====  ==========================================================
Cell        Count  Spares
==========  =====  ==========================================================
SDFHx1      1      ``spare_c23_flop_2``
NAND2x1     4      ``spare_c23_nand2_1``, ``_2``, ``spare_c31_nand2_1``, ``_2``
NOR2x1      2      ``spare_c23_nor2_1``, ``spare_c31_nor2_1``
INVx1       2      ``spare_c23_inv_1``, ``spare_c30_inv_1``
INVx3       1      ``spare_c23_invs_1``
OAI21x1     2      ``spare_c23_oai21_1``, ``spare_c30_oai21_1``
AOI21x1     1      ``spare_c23_aoi21_1``
tie         2      ``spare_revision0`` (low), ``spare_revision1`` (high)
==========  =====  ==========================================================

No new net reached the 60 um at which a spare buffer is added (the longest,
``drop``, spans 31.8 um). The flop's clock stayed on its own leaf of the
``core_clk`` tree, which reaches the same clock as the register file's.

A first mapping in plain list order, on the same base with the list as it
stood then, put the last two gates of the read path 27 um away, because the
flop's next-state gates had taken the spares beside the register file. Its
views read -79.2 ps of setup at SS on ``access_addr_q[2]`` into
``ack_rdata[3]`` (two new gates, 156 ps). The stage now maps by level from
the base logic, and the same path has 11.4 ps of slack.

Held wires
----------

The stage compared the result with the base before writing it: 0 cells
added, removed, moved or resized of 632,476 with fill, and 0 differences in
the pins, wires and special wires of the 42,357 unchanged nets. 32 nets
changed: 30 were routed again (M2 202.5 um, M3 243.4 um, M4 86.5 um, M5 25.2
um, M6 61.0 um, M7 0.2 um, 801 vias), and the two ties that gave up a revision
bit keep nets without loads and without wires.

Sign-off
--------

``signoff run signoff/gherla_epq_trial.toml -D base=<release-5's final
database>`` with its own ``--out`` (``excerpts/trial-1/signoff.txt``):
the first run passed 28 checks and failed the record alone, because
``runs/signoff.csv`` had no row for ``gherla_epq_trial`` (``error run:
runs/signoff.csv has no row for gherla_epq_trial: run once with --record``).
Frozen, equivalence, rtl, bench (16 items, with ``drop_event``), gate-level
simulation, slack, routing, DRC, LVS, IR and crossings all passed. The same
run with ``--record`` followed on the same databases: SIGNOFF PASS, 28
checks passed, record N/A (16 figures of ``gherla_epq_trial`` written to
``runs/signoff.csv``), in 1,132 s (``excerpts/trial-1/signoff.txt``; the
first run in ``signoff-first.txt``). Its frozen figures equal the first run's.

Frozen figures against release-5's final database: base layers, placement,
ports, pins, pin order and outline with 0 changes; cells added 2, removed
0, resized 0, moved 0; nets rerouted 30. The two cells counted as added are
the revision partners ``spare_revision0`` and ``spare_revision1``, placed in
the base but without a net until the trial connected them (see Not done).
``equiv`` proved the ECO netlist against the trial RTL resynthesized by
``make trial-synth`` (33,277 cells), and ``rtl`` against the trial RTL; the
spare flop took the place of ``events_q[3]``. Power 96.319 mW (base 96.318),
IR drop 2.73% on the worse rail (as the base), wire length 398,585 um (base
398,251 um), router violations 0, DRC 0 beyond a stock block's.

Timing, sign-off's, against the base (ps):

=====  ======  ==============  ==============  ============  ============
Mode   Corner  Setup, base     Setup, trial    Hold, base    Hold, trial
=====  ======  ==============  ==============  ============  ============
func   SS      +10.763         +11.413         +17.268       +16.606
func   TT      +96.725         +96.580         +11.212       +11.212
func   FF      +136.794        +137.120        +4.093        +4.103
shift  SS      +686.512        +686.513        +17.268       +16.606
shift  TT      +757.774        +757.774        +11.212       +11.212
shift  FF      +797.990        +797.990        +4.093        +4.103
=====  ======  ==============  ==============  ============  ============

The ten worst setup endpoints at SS are in
``excerpts/trial-1/worst10_setup_func_SS.txt``; ``cdr_ready`` into
``u_coder_tx.stall`` reads +40.5 ps (base +41.2 ps, the flow's timing of the same database and SPEF). TNS is 0 in every mode and corner. The clock report
(``excerpts/trial-1/clock_report.txt``) moves by at most 0.2 ps against the
base's; no clock net was rerouted.

Stop on a change that cannot be carried
---------------------------------------

``make metal-eco-stop-test`` ran the five lists of
``tests/cases/metal_eco_stop`` on the base, and each stopped with its own
message and wrote no database (``excerpts/trial-1/stop_test.txt``). One of
them asks for an AOI22, which no cluster holds: ``line 4, gate probe_gate:
no free aoi22 spare is left``. The others are a gate out of reach (reach set
to 1 um), an unknown net, an output moved and a gate without its output.
During the stage's development the test was also seen to fail on a list with
a wrong expected message, a wrong line number and a list that the stage
carries.

Not done
--------

- Sign-off's frozen figures count a cell only while one of its pins is on a
  net. Two probes of its frozen check on copies of the base with only the two
  revision bits moved, without routing, showed it: with the vacated ties left
  open it counted 2 cells added and 2 removed, with each vacated tie on a net
  without loads 2 added and 0 removed. The stage now does the latter. The
  revision partners have no net in the base, so the two that the trial
  connects count as added, although no cell was placed. A base that gives
  each partner an output net without loads would count none; that changes
  the base and is left to the next one.
- ``check-views`` was not run on the ECO's views (its feed-point list is the
  base's, which the ECO folder does not hold), and the trial's SDCs and
  models were not compared in a timer of their own.
- The trial was run once; a second run for byte-level repeatability was not
  made.

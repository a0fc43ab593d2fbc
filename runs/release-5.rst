Release 1.3 build (release-5)
=============================

Run release-5 built the release 1.3 base in one call:
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit aecc0a6,
with ``build/`` linked to a new, empty cache folder, ``HOME`` set to a new,
empty folder and the pinned 12 threads of ``flow/flow.mk``. It started at
10:51:29 UTC and ended at 13:05:04 UTC: 8,015 s (``/usr/bin/time``), peak
memory 12.2 GB. Make exited with status 2 on the clock report alone
(``MISS clock-report``); sign-off and every other own check passed.

Two earlier starts of the same build were stopped and are not results. The
first (commit 67a7206) lost its global placement at 404 s to a ``pkill``
meant for a development run of the same stage. The second (67a7206 again)
was stopped in global placement once a CI trial of 67a7206 showed that
``scripts/check_floorplan.tcl`` counted the 122 spare flops as scan flops off
the chains; commit aecc0a6 counts them apart, and a spare stitched into chain
0 on a copy of the placed database fails the check's scan item.

``signoff run signoff/gherla_epq.toml --release`` ran with its own ``--out``
from a second clone of aecc0a6 beside the sign-off lock, with ``build/``
linked to release-5's build folder and ``runs/signoff.csv`` as release-5's
``--record`` had written it (``excerpts/release-5/release.txt``).

What changed
------------

- 61 spare clusters of 14 cells and 8 partner ties for the version byte,
  fixed at the floorplan and kept from the power grid stage on (plan, section
  Spare cells and metal revisions).
- The version byte of ``ID`` comes from eight RTL tie cells
  (``rtl/epq_revision_tie.sv``). Synthesis then gave 33,151 cells against
  33,360, since ABC maps the whole flat design again, so the netlist, the
  placement and every layout figure differ from release-4.
- ``CORE_HEIGHT`` is set to the frozen 174.96 um, and the outline is release-4's.

Stages
------

============  ===========  ====================================================
Stage         Seconds      Note
============  ===========  ====================================================
synthesis     about 130    10:51:29 to 10:53:37
floorplan     37           61 clusters, 862 spare cells, 2 lattice points dropped
pdn           153          748 kept cells
global_place  1,388        slower than release-4's 757 s: a CI trial ran beside it
place         147
repair        44
cts           417          setup +2.0 ps, hold +7.5 ps at SS (estimate)
global_route  1,271        overflow 0, 15.22% usage
detail_route  1,380        0 violations
eco           772          123 new cells, router from 108 violations to 0
finish        204
GDS, views    about 180    to 12:35
sign-off      about 1,300  to 12:56:46
own checks    about 500    to 13:05:04
============  ===========  ====================================================

Sign-off
--------

``make signoff``: SIGNOFF PASS, 27 checks passed in both modes
(``excerpts/release-5/signoff.txt``); lock N/A (the build's clone stands in a
cache folder with no sign-off lock beside it), record N/A (16 figures written
to ``runs/signoff.csv``). Structure, equivalence and crossings passed with the
spares in the netlist, so the configuration needed no allowance for them.

Figures, sign-off's unless named, against release-4:

==========================================  ===============================  ===============================
Figure                                      release-4 (e74035a)              release-5 (aecc0a6)
==========================================  ===============================  ===============================
Setup WNS func SS / TT / FF                 +0.989 / +93.290 / +143.594 ps   +10.763 / +96.725 / +136.794 ps
Setup WNS shift SS / TT / FF                +655.448 / +738.437 / +785.476   +686.512 / +757.774 / +797.990
Hold WNS SS / TT / FF, both modes           +15.903 / +10.905 / +3.998 ps    +17.268 / +11.212 / +4.093 ps
TNS, setup and hold, every mode and corner  0                                0
Worst setup endpoint at SS                  ``cdr_ready`` into               ``u_coder_tx.cdr_valid`` to the
                                            ``u_coder_tx.stall``, +0.989     port ``cdr_valid``, +10.8
``cdr_ready`` into ``u_coder_tx.stall``     +0.989 ps                        +41.200 ps (flow timing, the
at SS                                                                        same session as sign-off's func)
Port skew (core_clk, SS)                    40.4 ps                          27.4 ps
Clock-pin slew (TT)                         24.2 ps                          23.3 ps
Register skew SS / TT / FF (own report)     61.0 / 50.4 / 45.9 ps            83.3 / 70.7 / 64.0 ps
core_clk insertion SS min / mean / max      288.7 / 309.2 / 349.7 ps         272.8 / 310.9 / 356.0 ps
core_clk registers (own report)             5,423                            5,545, the 122 spare flops with them
SRAM leads at SS in 40 to 60 ps             7 of 19                          8 of 19
Router violations (detailed route, ECO)     0, 0                             0, 0
Global route overflow                       0                                0
DRC markers beyond a stock block's          0 (98 of 486 windows)            0 (release-5's own draw)
LVS                                         7 of 7                           7 of 7
IR drop VDD / VSS                           2.48% / 2.68%                    2.34% / 2.73% (16.4 / 19.1 mV)
Power at TT                                 95.498 mW                        96.318 mW
Track share M6 / M7 (binding measure)       11.63% / 19.58%                  11.63% / 19.58%
Track share M6 / M7 (minimum spacing)       9.51% / 16.02%                   9.51% / 16.02%
Placed instances                            48,506                           49,571 (48,709 without the spares)
Utilization (sign-off)                      54.3%                            54.55%
SLVT share                                  14.63% of 40,479 cells           13.94% of 41,544 cells
tile_cycles                                 514                              514
Latency, tile buffer to coder port          9 cycles                         9 cycles
Wall time of make signoff                   7,623 s, one call                8,015 s, one call
==========================================  ===============================  ===============================

The ten worst endpoints at SS are in
``excerpts/release-5/worst10_setup_func_SS.txt``, the clock report in
``clock_report.txt`` and the congestion in ``congestion.txt``.

Spares and the version byte
---------------------------

``make spare-reach`` found every spare where the floorplan put it, with its
master and orientation (0 moved, resized, turned or removed). The release
commit's script counted a spare flop as used because its clock is on the
tree, so its report read no free flop; the figures below come from the same
script with that fixed (commit a001bbf), run on release-5's database
(``excerpts/release-5/spare_reach.txt``):

- 61 clusters, 854 spares and 8 revision partners: 862 cells, 2.07% of the
  41,544 standard cells.
- Distance from a logic cell to the nearest cluster: worst 27.3 um, 95th
  percentile 14.2 um. 8 cells are beyond the 25 um aim, all in the pin
  channel east of the bank 1 group 1 hyperprior macro on the south edge
  (x 80 to 100 um), whose lattice point falls on the macro.
- By unit, the worst distance lies between 7.7 um (``u_readback_gate``) and
  27.3 um (``u_anchor_store``), and the 95th percentile between 7.5 and
  17.4 um (``u_npu_rx``).

The ID read returns 0x45505101 in the four-state simulation of the RTL and
in the bench. The eight revision ties and their partners stand in one row at
x 122.6 to 125.2 um, y 118.8 um. The scan chains are those of release-4 in
length (775 x 5, 774 x 2 and 90); the 122 spare flops are on none, and the
scan shift simulation passed all 8 chains.

``--release``
-------------

SIGNOFF PASS, 29 checks passed, the lock (the limits equal the locked ones)
and the record (18 figures against ``runs/signoff.csv``) included, in 1,544
s (``excerpts/release-5/release.txt``). It ran beside the trial's metal ECO
and views. Tag ``v1.3`` stands on aecc0a6.

Not done
--------

- The plan's clock targets stay missed: register skew 83.3 ps at SS (61.0 in
  release-4) and 11 SRAM leads outside 40 to 60 ps. The report counts the
  122 spare flops, one of which has the earliest arrival (272.8 ps). Over
  the design's own 5,423 registers the skew is 73.6 ps (282.4 to 356.0 ps,
  read with the report's own arrival procedure on the same database and
  SPEF, outside make), so the new tree is wider than release-4's with or
  without the spares. No fourth attempt was made.
- The pins moved along their edges with the new placement, since the flow
  places them after the first global placement (``cdr_ready`` from y 89.292
  to 79.692 um; ``npu_tlast``, ``npu_tready``, ``npu_tvalid`` and
  ``cdr_last`` from M6 to M4). The outline and the grid are release-4's.
- Eight logic cells lie 25.3 to 27.3 um from a cluster.
- DRC covered release-5's own draw of windows only; the ten further seeds of
  run drc-coverage were drawn on release-2's layout.

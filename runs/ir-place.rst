Static IR estimate at placement (ir-place-1)
============================================

We ran ``make ir-estimate`` (``scripts/ir_estimate.tcl``) on a copy of
``6_repair.odb`` from flow-place-5 (commit 08d1d64), with the feed points of
its pdn stage. The estimate reads the TT Liberty, gives every non-clock net
an activity of 0.2 per cycle (one slot and one NPU beat a cycle), adds the
specification's macro powers (3, 2, 2 and 1 mW) to the SRAMs, and feeds each
rail only at its M7 lattice points::

  power       123.92 mW (79.92 mW Liberty at TT, 44.00 mW added to macros)
  VDD    35.83 mV   5.12 %  at (126.95, 64.53) um
  VSS    45.28 mV   6.47 %  at (126.95, 64.80) um

Both rails miss the 3% budget. The drop map (``ir-place-vss.png``) peaks in
the dense logic cluster west of the middle band, between feed points, and at
the south anchor macros, about 27 um below the first VSS row. The plan's hand
estimate (2.6%, worst in the east strip) assumed cells spread over the core,
while the placer packs the logic into the band between the tile-buffer rows.
Even the node nearest a feed drops 6 mV, so the path from the M1 and M2 rails
up to M5 takes a share of the drop as well as the M6 and M7 mesh.

Caveats, all of which can move the figure:

- ``set_pdnsim_inst_power`` adds to the SRAMs' own Liberty power instead of
  replacing it. With the Liberty share cancelled the estimate was still 4.50%
  (VDD) and 4.93% (VSS).
- Before the clock tree, the switching of each gated clock net is lumped on
  its clock gate, which is where the worst point lies. The next cells are
  close behind (33.3 and 42.2 mV).
- The activity is assumed, not taken from the workload run, and the wire
  resistances are the platform's ``setRC.tcl`` values, not sign-off's.

The script was seen to fail on a feed point off its strap, an unreadable
line, feeds at one corner only (over 970 mV) and macro powers ten times the
specification's, and to pass with the limit raised to 7%. R7 stays open:
the grid pitches are to be set from this map.

Grid candidates (ir-grid-1 to ir-grid-6)
----------------------------------------

To find which layer sets the drop, the estimate was solved again with one
group of layers at a time made nearly ideal:

=====================  ==================  ==================
Layers made ideal      VSS worst/avg (mV)  VDD worst/avg (mV)
=====================  ==================  ==================
none                   45.3 / 20.4         35.8 / 15.1
M1, M2 rails and V1    40.2 / 18.7         32.4 / 13.3
V2 to V4               36.0 / 16.3         25.8 / 12.3
M5 and V5              33.0 / 12.8         30.9 / 11.1
M6 and V6              25.8 / 3.2          16.6 / 2.4
M7                     28.8 / 5.9          25.8 / 6.5
=====================  ==================  ==================

M6 sets most of the drop across the core, and M7 the next share, so the
current spreads from the feed points mainly on M6. The worst node is a local
peak at a clock gate that drives 1,536 sinks before the tree is built. The
east edge band sat at 15 to 16 mV while the west and the south anchor macros
were at 25 to 45 mV, so the graded M6 of the plan puts metal where it is
least needed.

Each candidate was built on a copy of the placed database and measured by the
same estimate and ``scripts/track_share.tcl``:

====  ==============================================  =====  =====  =====  =====  =====
Run   Change                                          VDD %  VSS %  M6 %   M7 %   M5 %
====  ==============================================  =====  =====  =====  =====  =====
base  current grid, M5 0.12 um pair every 5.4 um      5.12   6.47   11.55  18.85  6.30
c1    M5 0.216 um, one stripe a rail every 2.7 um     3.91   4.89   11.61  18.85  \-
c2    uniform M6, one strap a rail every 10 um        4.75   5.84   11.22  18.85  \-
c3    c1 and c2                                       3.34   4.22   11.24  18.85  20.85
c5    c2 and M5 0.312 um every 2.7 um                 3.15   3.97   11.24  18.85  27.96
c6    c2 and M5 0.12 um every 1.35 um                 3.16   4.01   11.26  18.85  27.83
====  ==============================================  =====  =====  =====  =====  =====

The best candidate (c5) still misses 3% by about 1% and takes 28% of the M5
tracks, which global routing has not judged. M6 is at its share limit with
the widest strap that pdngen accepts, and the VSS lattice (15 points against
24 for VDD) leaves the west and south-west corner 31 to 37 um from a feed.
The grid in ``flow/pdn.tcl`` was left unchanged for backend-2, whose routed
drop at sign-off was 3.52% on VDD and 3.97% on VSS, about 0.69 and 0.61 times
the estimates at placement.

Grid change (ir-place-3)
------------------------

We then took c3 into ``flow/pdn.tcl``: it gains nearly as much as c5 and
takes 21% of the M5 tracks rather than 28%, which leaves more of M5 to the
vertical signal routing. On the placement of the next run (backend-3, with the
coder skid moved to the east strip) the same estimate reads::

  power       123.94 mW (79.94 mW Liberty at TT, 44.00 mW added to macros)
  VDD    24.35 mV   3.48 %  at (120.20, 74.79) um, u_anchor_store.u_window_gate.u_icg  FAIL
  VSS    28.48 mV   4.07 %  at (11.60, 22.94) um, u_tile_buffer.g_bank\[1\].g_group\[0\].u_latent.u_macro  FAIL

The estimate still misses 3%, and the ratio seen on backend-2 puts the routed
drop near 2.4% on VDD and 2.5% on VSS. Sign-off's analysis on the routed
block decides (``backend-3.rst``).

Clock balance on the extracted layout (release-3, balance-2)
============================================================

The plan holds register skew under 30 ps at SS and puts the SRAM clock pins
40 to 60 ps ahead of the register mean. Three attempts were made on the
routed block; none met both targets.

=====================  =========================  ===========  ================  ==========================
Attempt                Where                      Skew at SS   SRAM leads out    Record
=====================  =========================  ===========  ================  ==========================
1 leaf clusters        tree stage (cts.tcl)       82.6 ps      6 of 19           release-1.rst, cts-1.rst
\-  (same tree)        release-2, 928fd2f         61.0 ps      12 of 19          release-2.rst
2 balance, pass 1      ECO, release-3             42.0 ps      6 of 19           this record
3 balance, pass 2      ECO on release-3, probe    31.7 ps      6 of 19           this record
=====================  =========================  ===========  ================  ==========================

Diagnosis
---------

On release-1's routed and extracted block (``9_route.odb`` with its SPEF,
read by a probe script), the 5,423 core registers fall into 710 groups, one
for each net that clocks registers. Inside a group the registers lie within
4.0 ps of each other, most within 1 ps. The skew is between groups: the tree stage
balances the gated trees and the ungated band trees on placement estimates,
and once routed their means move against each other by up to 20 ps
(release-1: a 30 ps spread of branch means at the tree stage became 82.6 ps
of skew at SS). The SRAM clock pins, which hang on the same nets, move the
same way.

Attempt 2: balance in the ECO (run release-3)
---------------------------------------------

``flow/clock_balance.tcl`` (``ECO_CLOCK_BALANCE=1``; release-3 ran commit
f65fb82 of branch ``clock-balance``, where the balance was always on and hold
was repaired with 4 ps of margin; main has the same balance code since
8d2015c, split into ``clock_balance_procs.tcl`` and ``clock_balance.tcl``)
works on the extracted arrivals at SS, midway between early and late as
sign-off's port budgets count them. In rounds, every group whose earliest
register lies more than 20 ps before the latest register gets a BUFx2 pad
ahead of its driver (or ahead of its registers' clock pins where the net
also feeds other clock cells), sized by the pad delay measured in the round
before. Then each SRAM that leads the new register mean by more than 57 ps
gets a pad ahead of its clock gate, and the registers are balanced once
more. The ECO then repairs setup and hold and routes the changed nets.

Run release-3 copied release-2's build folder (stages to detailed routing
as built at fdaddc2) and ran ``make signoff SIGNOFF_ARGS=--record`` from the
ECO on at f65fb82 (5,700 s, sharing the machine with release-2's release
sign-off). Excerpts: ``excerpts/release-3/``.

- The balance: 1,594 register pads and 21 SRAM pads in six rounds; the
  estimate went from 61.0 ps (288.7 to 349.7) to 21.5 ps (333.3 to
  354.8), mean 309.2 to 343.7 ps. The SRAM leads on the estimate were 50.1
  to 59.5 ps.
- The mean rose by 34 ps against the ``cdr_ready`` skid registers, which
  had been late, and setup at SS fell to -6.3 ps before repair; the ECO's
  repair won it back (+10.5 ps estimate, +5.2 ps at sign-off against
  release-2's +1.0). Port skew fell from 40.4 to 13.8 ps at SS.
- 1,711 new cells, 2,150 nets routed again; the router stopped once on a
  scan-enable pin without access point (DRT-1231), and the second attempt
  ended with 0 violations.
- Routed and extracted (own clock report): skew 42.0 ps at SS (335.4 /
  351.2 / 377.4), 37.0 at TT, 33.9 at FF; six SRAM leads over 60 ps (lane 2
  and 3 CDF macros 65.5 to 67.1, anchor macros 60.5 and 62.7).
- Sign-off: SIGNOFF FAIL with 26 checks passing; only slack failed, on one
  hold endpoint (``table_rdata[27]`` into the scan input of
  ``g_lane[0].u_quant_lane.result[30]``, -2.2 ps at SS, -0.1 ps at TT):
  the capture register sits behind three pads, whose nets had no extracted
  wires when the ECO repaired hold with 4 ps of margin (+4.1 ps there). The
  margin is 10 ps after a balance since commit 8d2015c; that has not been
  run. Power 97.1 mW (release-2: 95.5), clock 8.7 mW (7.1), placed cells
  42,116 (40,479). Every other own check passed.

The estimate was 20.5 ps short of the routed skew. The latest registers
after routing (377.4 ps) are in groups that had no pad: the nets above them,
which carry new pads, were routed again from scratch and came out slower
than their extracted wires before.

Attempt 3: second pass on the routed block (probe balance-2)
------------------------------------------------------------

``flow/clock_balance_pass2.tcl`` (``ECO_CLOCK_BALANCE=2``) starts from the
routed, extracted result of a first pass, measures the routed pad delay
(21.7 ps at SS over 1,615 pads) and can move each group by whole pads both
ways: k pads more for an early group, k of its own pads fewer for a late
one. It chooses the window centre (22 ps wide) that gives the least spread,
then pads or unpads the SRAMs (lead over 58 ps: one pad; under 42 ps: one
pad removed where there is one). It ran once as a probe: the ECO stage with
``ECO_CLOCK_BALANCE=2`` on release-3's ``9_eco.odb`` with release-3's slow
SPEF, hold margin 10 ps, 12 threads, outside make (the ECO script of commit
e0c4886 of branch ``clock-balance`` with the pass-2 code that main has since
8d2015c) (the ECO script as run also routes
every scan-enable net again after a DRT-1231 on a scan-enable pin, a step
that main does not have; it did not come into play, since all three stops
were on scan-data pins).

- The late groups carried no pad of their own, so the pass could not remove
  any: it added 692 pads and moved the window to a centre of 373 ps. The
  estimate went from 42.0 ps (335.4 to 377.4) to 29.5 ps (351.3 to 380.8),
  mean 351.2 to 366.7 ps.
- The ECO's repair ended at +10.0 ps of setup and +18.9 ps of hold at SS
  on its estimate. 1,089 new cells, 2,376 nets routed again. The router
  stopped three times on a scan-data pin of an anchor-window flop without
  access point (DRT-1231, ``u_anchor_store.window[380]``, ``[349]`` and
  ``[286]``, each on another net), and the fourth and last attempt the ECO
  allows ended with 0 violations.
- Routed and extracted (``flow/extract.tcl``, then the own clock report;
  ``excerpts/balance-2/``): skew 31.7 ps at SS (357.4 / 368.7 / 389.1),
  28.3 ps at TT, 27.1 ps at FF. Six SRAM leads lie over 60 ps: the lane 2
  and 3 CDF macros at 62.4 to 65.0 ps and the anchor macros at 60.2 and
  61.3 ps. The other 13 lie within 44.8 and 59.8 ps.
- Setup and hold, each corner in its own OpenSTA session with the ``func``
  SDC and the same SPEF (not sign-off): setup +13.6 / +96.0 / +135.7 ps and
  hold +18.8 / +13.0 / +5.6 ps at SS / TT / FF.
- The register mean at SS rose to 368.7 ps, 59.5 ps over release-2.

The probe was not taken through fill, views and sign-off, so its block is
not signed off and is no hand-off candidate.

Cause and state
---------------

The best routed figure is 31.7 ps at SS (attempt 3), against 30 ps. Each
pass balances on an estimate in which the nets that it changes have no
extracted wires, and the ECO then routes those nets and the clock nets above
them again from scratch, which moves the arrivals again (attempt 2:
21.5 ps estimated, 42.0 ps routed; attempt 3: 29.5 ps and 31.7 ps). The SRAM leads miss the same way, on the side of too much lead,
and the SRAM pads of a pass cannot be checked before routing. The cost
grows with each pass: 2,326 pads in all (1,615 and 711), 60 ps more
insertion than release-2, power up by 1.6 mW after one pass, and the router stopping on scan pins without access
point among the new cells (once in release-3, three times in the probe).

The signed-off build, release-2, therefore keeps the tree as the tree stage
builds it (61.0 ps, 12 SRAM leads out), and the balance stays off by
default. A tree whose clock nets are routed before the signal nets and kept
when buffers are added, so that a balance on extracted arrivals sees the
wires it will get, is the next step; it has not been tried.

Gherla-EPQ design review
========================

The first plan was reviewed before any design work by reviewers who had no
part in it. They worked concrete cases through the requirements and the plan
and recomputed its budgets by hand. Nothing was simulated or run through the
flow, so the IR figures below are estimates. Every finding changed the plan
as stated, and each row names the test or run that shows whether the fix
holds. The state of a row is set from that run's result, with the commit or
run that gave it. Names in code type are runs of the self-checking
testbench, listed in the verification plan of the design plan. The runs
stall-phase, halt-edges, bench-b79b588, model-b79b588 and
floorplan-backend-3 are recorded in ``runs/review-runs.rst``.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 14 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - ``cdr_ready`` is low for one cycle. The CDF address register has
       already moved to the next slot when the freeze starts, so a re-read
       returns the next slot's word, or an unknown with ``ce_in`` low, and a
       beat leaves with the wrong start and frequency. The other macros fail
       alike.
     - Each macro's clock passes its own clock gate, which opens only when
       the macro's owner advances, so ``rd_out`` holds through a stall.
       Banks are released only after their last read is captured.
     - ``stall_fixed``, ``stall_random``, and stall-phase for 200 cycles at
       every slot phase
     - closed: both runs pass (a1b58fe, bench-b79b588), stall-phase
       passes 1,536 stalled tiles beat for beat (276fb62)
   * - R2
     - medium
     - With three lanes a four-channel slot cannot give one element per lane
       per cycle. Two slots a group give 1,024 slots a tile and three a
       position give 768, against 683.
     - Four lanes are built. The three-lane size is estimated from the first
       synthesis, and the channel-serial three-lane schedule (683 slots) is
       built only if three lanes come nearer the planned size.
     - synth-08d1d64, cells by unit and the lane decision
     - closed: four lanes kept (synth-08d1d64)
   * - R3
     - high
     - Both resets at their minimum lengths from an all-ones start. A
       16-cycle core reset ends at about 16 ns while the APB request stays
       high until 20 to 30 ns, so the core side performs an access that
       nobody issued. A core reset during the acknowledge repeats an access.
     - The core side's request synchronizer is not reset, and a request that
       is high when the core side leaves reset is answered with
       ``apb_pslverr`` and no effect. The core reset lasts at least 64
       ``core_clk`` cycles.
     - ``reset_both`` from all-ones and from a random start, ``reset_core``
     - closed: all three runs pass (a1b58fe, bench-b79b588, and backend-3's
       sign-off on RTL and both netlists)
   * - R4
     - high
     - ``core_rst_n`` falls between edges 0 and 1. The loader is cleared at
       edge 3 while the registered ``npu_tready`` is still high, so a beat is
       taken by logic in reset. ``cdr_valid`` and ``apb_pready`` have the
       same window.
     - The port handshake registers are cleared by the synchronizer's output
       and the rest of the domain one edge later, and they are released in
       the reverse order. The interface document gives the closing edge.
     - ``reset_core``, ``reset_apb``
     - closed: both runs pass (a1b58fe, bench-b79b588, and backend-3's
       sign-off on RTL and both netlists)
   * - R5
     - high
     - A core reset after beat 200 with the NPU still sending. The loader
       either merges the rest of the tile with the start of the next one or
       sends a tile of new and stale beats, and every later tile shifts. An
       early or missing ``npu_tlast`` does the same.
     - A tile is the run of beats up to ``npu_tlast`` and is processed only
       with exactly 512 beats. Any other run is dropped whole and sets
       ``FRAME_ERR``. After a core reset the loader halts, and ``RESTART``
       with ``DISCARD`` drops the rest of the partial tile (see S1).
     - ``framing``, ``reset_core``, and halt-edges for the beat kept at a
       framing-error halt
     - closed: both runs pass (a1b58fe, bench-b79b588, and backend-3's
       sign-off on RTL and both netlists), halt-edges passes (54437b8)
   * - R6
     - high
     - The CDF columns (84 + 14 + 84 um) need a 182 um core, but 52% at 3:2
       gives 181.6 um at the planned cell area and 174.5 um with 30% fewer
       cells, where the gap is 6.5 um.
     - The column gap is whatever the core height leaves (H - 168 um). Lane
       results, MAC outputs and table data cross the columns on M5 to M7
       over the macros, not through the gap.
     - floorplan at the synthesized area, floorplan check in CI
       (flow-place-5, and floorplan-backend-3 passes 8 of 8)
     - closed at placement: gap 6.96 um, check passes (flow-place-5)
   * - R7
     - high (estimate)
     - A uniform mesh at 16% of M7 and 10% of M6, fed on a 50 um lattice,
       drops about 3.9% on ``VSS`` in the east strip, 47 um from the last
       ``VSS`` feed, because over the macros only M6 carries current east to
       west.
     - M7 near 18 to 19%, an M6 pitch that puts every feed on an M6 and M7
       crossing, and M6 denser within 50 um of the east and west edges and
       sparser between. Estimated at 2.6%.
     - IR analysis at placement, track-share script, sign-off IR check on
       the routed block
     - closed: with 0.544 um M6 and M7 straps on tracks, 0.6 um M5 stripes
       and four-cut M2-M5 via stacks the shares are 11.63% and 19.58% by the
       width-dependent spacing, and sign-off's IR check reads 2.48% on VDD
       and 2.68% on VSS on the routed block of release-2 (928fd2f), which
       routed with no violation. Release-4 (e74035a, the one-call build of
       release 1.2, whose database equals release-2's byte for byte) gave
       the same figures in its own sign-off. Release-5 (aecc0a6, release
       1.3, a new placement with the spare cells) read 2.34% on VDD and
       2.73% on VSS with the same grid. Earlier grids gave 3.52%/3.97%
       (backend-2) and 2.72%/3.18% (backend-3); release-1's own IR check
       did not run (supply pins of the located buffers on no net).
   * - R8
     - medium
     - Turning the weight macro by 90 degrees puts its 512 data pins, 0.048
       um apart on M4, along a horizontal edge, where no wire or via can
       reach every pin.
     - No macro is turned by 90 degrees. The weight and anchor macros stand
       upright with their pin edges facing short vertical channels.
     - floorplan check of orientations (floorplan-backend-3), backend-3's
       route with no pin-access error
     - closed: 19 macros, none turned (flow-place-5, floorplan-backend-3),
       routed with no violation and no pin-access error (backend-2,
       backend-3, release-4, release-5)
   * - minor
     - low
     - Scan chain 7 is clocked by ``apb_clk``, so timing its ports against
       ``core_clk`` would be wrong.
     - Each scan port is timed against its chain's clock in ``func``.
     - sign-off timing of the ``func`` mode (backend-3)
     - closed: chain 7 ports timed against ``apb_clk``, sign-off sdc and
       constrained pass (backend-2, backend-3); in the hand-off views of
       release-4 and release-5 ``scan_in[7]`` and ``scan_out[7]`` have
       their arcs to ``apb_clk`` in every model, and the hand-off SDCs time
       them against ``apb_clk`` (``make check-views``)

Findings of a second reading
----------------------------

A second reading of the plan, with the findings above applied, found four
more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 14 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - S1
     - high
     - After a dropped tile or a core reset, the loader's octet count no
       longer matches the tiles that the NPU sends, so every later tile is
       processed with another octet's weights.
     - The loader enters ``HALTED`` after a framing error or a core reset.
       Software restarts it with ``RESTART``, giving ``OCTET`` and, for a
       tile cut short, ``DISCARD``.
     - ``framing``, ``reset_core``
     - closed: both runs pass (a1b58fe, bench-b79b588, and backend-3's
       sign-off on RTL and both netlists)
   * - S2
     - high
     - The number formats, the rounding and the symbol code were undefined,
       so no bit-exact model or test could be written.
     - The design plan defines them in its sections Number formats and
       Arithmetic.
     - ``golden``, ``edges``, the reference model's unit tests
       (model-b79b588)
     - closed: golden and edges pass (a1b58fe, bench-b79b588, backend-3's
       sign-off), 36 model tests pass (model-b79b588)
   * - S3
     - high
     - A core reset in mid-tile makes a coder that keeps its open tile join
       the rest of the lost tile to the next one.
     - The interface document requires the coder to be reset with
       ``core_rst_n`` and to discard its open tile.
     - ``framing``, with the coder model reset between two coder beats
     - closed: the framing run passes (a1b58fe, bench-b79b588, and
       backend-3's sign-off on RTL and both netlists)
   * - S4
     - medium
     - A core reset can change an APB response after the APB side has
       sampled its acknowledge.
     - The response registers are kept out of the core reset and are loaded
       only when the core side answers a new request.
     - ``reset_core``, ``reset_both``
     - closed: both runs pass (a1b58fe, bench-b79b588, and backend-3's
       sign-off on RTL and both netlists)

Findings on the release 1.2 base
--------------------------------

A reading of the release 1.2 base for changes after the base masks found two
more cases. The fixes came with release 1.3 and change the RTL only in the
version byte.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 15 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - M1
     - medium
     - A functional or timing fix after the base masks needs new base masks,
       because the base carries no spare cells.
     - 61 clusters of 14 spare cells on a lattice, fixed at the floorplan and
       kept through every later stage, and a metal-only ECO stage that maps
       a change list onto them (plan, section Spare cells and metal
       revisions).
     - ``make spare-reach`` on the built base; the ECO stage on a trial
       change with sign-off's frozen and equivalence checks
     - closed: 862 spare cells, none moved or changed (release-5); trial-1
       (``runs/trial-1.rst``)
   * - M2
     - medium
     - Software cannot tell a metal revision from the base, because the
       version byte of ``ID`` is a constant that synthesis folds into the
       read path.
     - Each bit of the version byte comes from its own tie cell, with a
       partner tie of the other value placed beside it.
     - ``ID`` read in the bench and the four-state simulation of the base;
       the trial's bench run on the changed RTL, and equivalence of the
       trial's netlist with its RTL
     - closed: 0x45505101 in the base (release-5); 0x45505102 after the
       trial's metal change (trial-1)

Findings on the release 1.3 base
--------------------------------

A reading of release 1.3 for power found six more cases. The fixes came with
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 15 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - P1
     - high
     - The pins moved between releases (``cdr_ready`` from y 89.292 to
       79.692 um, four pins from M6 to M4 in release 1.3), because the flow
       placed them after the first global placement, while the chip
       integrates the block from the previous abstract.
     - The floorplan creates every pin from ``flow/pin_plan.def``, written
       from release 1.3's final database, and fails on a die, row or macro
       that differs; sign-off's frozen check holds ports, pins, pin order
       and outline to the plan.
     - sign-off's frozen check on the release build; the same check on a
       copy with one pin moved
     - closed: sign-off's frozen check passes on release-6 (ports, pins, pin
       order and outline unchanged from the plan), and fails on a copy of
       release-5 with ``cdr_data[0]`` moved 0.48 um
   * - P2
     - medium
     - Ten clock buffer levels and 357 ps to the coder output register at
       SS, with the pre-built trunk and its delay buffers unexplained.
     - Each trunk level is kept with its reason (plan, Clock tree), and the
       tree's power is taken out of the leaf level, where release-5 drew
       2/3 of it: every buffer that drives registers restarts from BUFx4.
     - clock power by level, levels and insertion from the release build
       (``make power-breakdown``, ``make clock-report``)
     - closed with the depth kept: each level has its stated reason; clock
       buffer power 7.50 to 4.43 mW (levels 9 and 10: 5.39 to 2.52 mW),
       registers at levels 9 to 11 as before, insertion 307.1 ps mean at
       SS against 310.9 (release-6)
   * - P3
     - medium
     - Registers clocked in every cycle for no use: the register file's
       staging registers, and the context multipliers' operands and
       products in pass one, whose products are discarded.
     - Clock gates for the staging registers and for the operands and
       products (pass-two slots only).
     - ``make register-duty`` before and after; clock and register power
       from sign-off on release-5 and the release build
     - closed: staging registers load in 0% of the workload's cycles behind
       their gate, operands and products in 43.4% (86.3% before); sign-off
       sequential power 7.58 to 6.02 mW, combinational 11.57 to 8.61 mW
       (release-5, release-6)
   * - P4
     - low
     - The revision partners have no net in the base, so a metal revision
       adds two cells in sign-off's frozen count.
     - Each partner drives a net of its own without loads, and a revision
       swaps the nets of the two ties.
     - the trial's metal ECO on the release build, sign-off's frozen figures
     - closed: trial-4 on release-6's base, SIGNOFF PASS with frozen 6 of 6,
       cells added 0, removed 0, moved 0, resized 0, nets rerouted 31
       (``runs/trial-4.rst``; trial-3 had failed sign-off's routing check,
       ``runs/trial-3.rst``)
   * - P5
     - low
     - Eight logic cells of one pin channel lie 25.3 to 27.3 um from a spare
       cluster, because that channel's lattice point fell on a macro.
     - A lattice point in every gap between the edge macros (62 clusters).
     - ``make spare-reach`` on the release build
     - closed: worst 24.0 um, 95th percentile 13.9 um, no cell beyond 25 um
       (release-6)
   * - P6
     - low
     - The hand-off views carry no power, so the chip cannot add up the
       block's leakage.
     - Each Liberty model carries ``cell_leakage_power``, and
       ``make check-views`` holds it to an independent OpenSTA session.
     - ``make check-views`` on the release build, and on copies with the
       leakage removed and changed by 10%
     - closed: ``make check-views`` passes on release-6 (TT model
       2.527 mW, 0.023% from the own session), and failed on copies with the
       leakage removed and raised by 10% (views on release-5's database)

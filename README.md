# Gherla-EPQ

Gherla-EPQ is the entropy-parameter quantization engine of a neural image-codec
accelerator. It takes 16x16 latent tiles of eight channels from the NPU over a
128-bit AXI4-Stream port, quantizes them in two passes (checkerboard anchors,
then the other half with a context convolution over the anchors), looks up the
start and frequency of each symbol in per-lane Gaussian CDF tables and sends
four 48-bit lane results a cycle to the range coder. It is one flat ASAP7 block,
`gherla_epq`, with 19 SRAM macros, built for 1.1 GHz in the slow corner on a
reduced M1-M7 metal stack.

![Routed block (release-6), flops coloured by unit, other cells grey, SRAMs in blue, pins in orange, spare-cell clusters in black](runs/layout-route.png)

The block is **signed off** at release 1.4 (tag `v1.4`, commit a019497).
Run release-6, `make signoff SIGNOFF_ARGS=--record` from a clean clone with an
empty build folder and an empty `HOME` at 12 threads, gave SIGNOFF PASS with
28 checks passing, and `signoff run --release` passed 30 (lock, frozen and
record included) on its build and on release-7's. It ran in two parts: the first call stopped in the ECO
stage on a fault of `flow/eco.tcl`, fixed in a019497, and the second call
redid the ECO and everything after it. Run release-7 then built the same commit in one uninterrupted call from
another clean clone: SIGNOFF PASS with 28 checks, the same final database,
DEF and netlist byte for byte, the same GDS apart from its dates, and the
same sign-off figures but the RTL simulation time (`runs/release-6.rst`).
Release 1.4 keeps the v1.3 interface: the pins, macros, rows and
outline come from a committed pin plan of release 1.3, and sign-off's frozen
check holds ports, pins, pin order and outline to it. It recovers power: 88.7
mW at TT on the workload against 96.3 mW in release 1.3, by clock gates in
the RTL and smaller leaf clock buffers. Every own check passes except the
clock report: register skew is 87.4 ps at SS against the plan's 30 ps, and
11 of 19 SRAM clock leads lie outside the plan's 40 to 60 ps. These are the
plan's own clock targets, not sign-off limits; the attempts on them are
listed below and in `signoff/pending`. A metal-only revision of this base
was qualified by a trial change: run trial-4 (commit 4bfa4d4, which changed
the ECO stage alone) passed its sign-off with the base layers frozen and no
cell added (`runs/trial-4.rst`).

The RTL is frozen at the RTL of commit 08d1d64, apart from the version byte of
`ID` (release 1.3) and four clock gates (release 1.4) whose reason is the
workload's power report (`doc/plan.rst`, section Power). Synthesis now gives
33,154 standard cells and 19 SRAMs of 19,132.2 um2. The scan netlist of the
freeze fixed the core at 262.44 x 174.96 um and the die at 268.92 x 179.28 um
(52.2% at 3:2). After freeze an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are those of run release-6 (commit a019497), from its
`make signoff SIGNOFF_ARGS=--record` (`runs/release-6.rst`, excerpts in
`runs/excerpts/release-6/`), unless the row says otherwise.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 27 ps) | 909 ps, WNS >= 0 | func +15.3 ps, TNS 0; shift +668.3 ps | a019497, release-6 |
| Setup at TT and FF | >= 0 | func +99.2 / +140.9 ps; shift +741.5 / +782.4 ps | a019497, release-6 |
| Hold at SS, TT and FF (8 ps uncertainty) | >= 0 | +25.1, +12.5, +4.0 ps in both modes | a019497, release-6 |
| Register clock skew at SS (own report) | < 30 ps | 87.4 ps, insertion 307.1 ps mean (miss); TT 71.5, FF 61.8 ps; sign-off port skew 35.8 ps (limit 45.45) | a019497, release-6 |
| SRAM clock lead at SS (own report) | 40 to 60 ps | 8 of 19 within; six CDF macros 23.4 to 30.4 ps, the bank 1 anchor macro 0.4 ps, the four bank 0 tile-buffer macros 71.3 to 73.0 ps (miss) | a019497, release-6 |
| Clock-pin slew at TT (sign-off) | <= 60 ps | 38.9 ps | a019497, release-6 |
| Slew, capacitance and fanout, Liberty limits (sign-off) | none over | none over in either mode | a019497, release-6 |
| Routing | no overflow, no violation | overflow 0 (14.98% usage), M2 to M7 only; 0 router violations | a019497, release-6 |
| LVS (sign-off) | pass | 7 of 7 items pass | a019497, release-6 |
| DRC (sign-off, kit deck on sampled windows) | no marker beyond a stock block's | 0 (98 of 486 windows); 0 on every draw of seeds 1 to 16, 314 windows in all (`runs/drc-coverage-2.rst`) | a019497, release-6 and drc-coverage-2 |
| Supply pins of every cell on their net (sign-off grid) | all | all (7 of 7 items) | a019497, release-6 |
| Static IR drop per rail (sign-off) | <= 3% | VDD 2.15%, VSS 2.62% | a019497, release-6 |
| Power (sign-off, workload at TT) | <= 90.9 mW | 88.7 mW: SRAMs 69.4 (44.0 of it specified), clock 4.6, sequential 6.0, combinational 8.6 | a019497, release-6 |
| Tile throughput (`FIGURE tile_cycles`) | <= 544 cycles | 514 | a019497, release-6 bench |
| Latency, tile-buffer read to coder port | <= 11 cycles | 9 for all 512 slots of a tile | a019497, release-6, `make check-latency` |
| Outline and pins | those of v1.3 | die, rows, macros and all 429 signal pins equal to `flow/pin_plan.def` (release 1.3); sign-off frozen: ports, pins, pin order and outline unchanged | a019497, release-6 |
| Grid share of M7 tracks (width-dependent spacing) | <= 20% | 19.58% (16.02% with the minimum spacing) | a019497, release-6, `scripts/track_share.tcl` |
| Grid share of M6 tracks (width-dependent spacing) | <= 12% | 11.63% (9.51% with the minimum spacing) | a019497, release-6, `scripts/track_share.tcl` |
| SLVT share of cells | <= 35% | 11.54% of 41,872 cells | a019497, release-6, `make check-slvt` |
| Placed instances | about 48,000 | 49,899 (41,872 cells with 876 spares, 8,008 taps, 19 SRAMs; fill not counted), 49,023 without the spares; 54.44% utilization | a019497, release-6 |
| Spare cells | about 1 to 2% of the cells, every logic cell within 25 um of a cluster | 62 clusters of 14 and 8 revision partners, 876 cells (2.09%); worst 24.0 um, 95th percentile 13.9 um | a019497, release-6, `make spare-reach` |
| Spares fixed from the floorplan on | none moved, resized or removed | none | a019497, release-6, `make spare-reach` |
| Nothing above M7 | none | none in the GDS and the LEF abstract (`scripts/stack_check.py`) | a019497, release-6 |
| Hand-off views: ports, pins, SDCs, limits, arcs and leakage | as the routed block | pass (`make check-views`, 0 misses); leakage in each model within 0.03% of an own OpenSTA session | a019497, release-6 |
| Bench, coverage, mutants, equivalence, gate-level simulation | pass | all pass (lines 99.1%, branches 99.1%, mutants 96.7%, control 85.0%) | a019497, release-6 |
| Scan shift through every chain of the final netlist | pass | 8 chains (775 x5, 774 x2, 90); the spare flops on none | a019497, release-6, `make scan-sim` |
| Control outputs known after reset (Icarus, four-state) | no X or Z | none; `ID` reads 0x45505101 | a019497, release-6, `make four-state` |
| Core reset at each `core_clk` edge of an APB access (own bench) | own response if the access ends before `core_rst_n` rises, else `apb_pslverr` and `prdata` 0; registers as after a reset; table word unchanged | pass: an `IRQ_ENABLE` write, a table read and a committing table write at 32 offsets each, 18 own responses and 14 `apb_pslverr` each; fails on a handshake state kept through the reset (`runs/reset-sweep.rst`) | 96f441b, reset-sweep-1, `make bench-reset-sweep` |
| Metal-only ECO of a trial change on the base (sign-off of the ECO build) | SIGNOFF PASS, base layers frozen, no cell added | SIGNOFF PASS, 30 checks beside the sign-off lock (lock and record included); frozen 6 of 6, cells added 0, removed 0, moved 0, resized 0, nets rerouted 31; `equiv` against the trial RTL; setup +15.3 ps and hold +4.0 ps as the base (`runs/trial-4.rst`) | 4bfa4d4 on release-6's base, trial-4 |

Open items stand in `signoff/pending`. Each run is listed in `runs/index.rst`
with its record. The SRAM timing and power rest on typical-only views, so the
SRAM figures are estimates. The figures of earlier releases are in their
records in `runs/`.

## Release 1.4

Release 1.4 is tagged `v1.4` on commit a019497. It is a power-recovery
release on the v1.3 interface, which the chip has already integrated.

- The boundary is fixed. `flow/pin_plan.def` holds release 1.3's die, rows,
  SRAM placements and 429 signal pins, written by `scripts/pin_plan.tcl`
  (`make pin-plan`). The floorplan creates every pin from it and stops on any
  die, row or macro that differs; no stage places a pin. Sign-off's
  `[frozen]` table holds ports, pins, pin order and outline to the plan
  (`signoff/gherla_epq.toml`), and it failed on a copy with one pin moved.
- Power, judged at the clock tree stage before routing (`runs/power-1.rst`):
  the context multipliers' operands and products hold through pass one,
  whose products are discarded, the register file's staging registers have
  their own clock gate, and every clock buffer that drives registers is
  BUFx4 unless the slew needs more. `make power-breakdown` sums sign-off's
  instance power by class, clock level, gate and unit; `make register-duty`
  gives each register group's load share over the workload; `make
  power-estimate` estimates the workload's power on a stage database.
- Spares: 62 clusters (a point in every gap between the edge macros), and
  each revision partner drives a net of its own, so that a revision adds no
  cell in sign-off's frozen count.
- The Liberty models carry the block's leakage (`cell_leakage_power`), and
  `make check-views` holds it to an own OpenSTA session.

| Figure (sign-off unless named) | release-5 (v1.3) | release-6 (v1.4) |
|---|---|---|
| power_mw at TT, workload | 96.318 | 88.697 |
| internal / switching / leakage | 38.003 / 11.775 / 2.540 | 32.955 / 9.211 / 2.532 |
| clock / sequential / combinational / macro | 7.688 / 7.581 / 11.572 / 69.477 | 4.618 / 6.025 / 8.607 / 69.448 |
| logic and clock (clock + sequential + combinational) | 26.841 | 19.250 (71.7%) |
| workload_energy_nj | 413.3 | 380.6 |
| clock buffers on core_clk (`make power-breakdown`) | 1,446, 7.50 mW | 1,470, 4.43 mW |
| clock power by tree level, levels 7 / 8 / 9 / 10 (mW) | 0.33 / 1.24 / 3.83 / 1.57 | 0.33 / 1.09 / 2.04 / 0.48 |
| register levels below core_clk | 9 to 11 | 9 to 11 |
| setup WNS func SS / TT / FF (ps) | +10.8 / +96.7 / +136.8 | +15.3 / +99.2 / +140.9 |
| setup WNS shift SS / TT / FF (ps) | +686.5 / +757.8 / +798.0 | +668.3 / +741.5 / +782.4 |
| hold WNS SS / TT / FF, both modes (ps) | +17.3 / +11.2 / +4.1 | +25.1 / +12.5 / +4.0 |
| TNS, every mode and corner | 0 | 0 |
| core_clk insertion SS min / mean / max (ps) | 272.8 / 310.9 / 356.0 | 262.4 / 307.1 / 349.8 |
| core_clk insertion TT, FF mean (ps) | 236.6, 195.1 | 232.4, 190.4 |
| register skew SS / TT / FF (ps) | 83.3 / 70.7 / 64.0 | 87.4 / 71.5 / 61.8 |
| SRAM leads within 40 to 60 ps at SS | 8 of 19 | 8 of 19 |
| port skew, clock-pin slew at TT (ps) | 27.4, 23.3 | 35.8, 38.9 |
| router violations, overflow | 0, 0 | 0, 0 |
| DRC beyond stock, LVS | 0, 7 of 7 | 0, 7 of 7 |
| IR VDD / VSS | 2.34% / 2.73% | 2.15% / 2.62% |
| track share M6 / M7 (width-dependent; minimum spacing) | 11.63% / 19.58%; 9.51% / 16.02% | 11.63% / 19.58%; 9.51% / 16.02% |
| SLVT share | 13.94% of 41,544 | 11.54% of 41,872 |
| tile_cycles, latency | 514, 9 | 514, 9 |
| placed instances, utilization | 49,571, 54.55% | 49,899, 54.44% |
| spares, reach worst / 95th percentile | 862, 27.3 / 14.2 um | 876, 24.0 / 13.9 um |
| build wall time | 8,015 s | 12,688 s (release-7, one call beside release-6 and other runs; release-6 took 4,066 s to the ECO alone) |

| Step | Verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` of the base, release-6 (two calls) and release-7 (one call, clean clone, empty build folder and `HOME`) | SIGNOFF PASS, 28 checks passed, in both; own checks all pass except the clock report, so make exits non-zero on that alone (`runs/release-6.rst`) |
| `signoff run ... --release` (own `--out`, on clones of a019497 beside the sign-off lock, on release-6's build and on release-7's) | SIGNOFF PASS, 30 checks passed, lock, frozen and record included, on both (`runs/excerpts/release-6/release.txt`, `release7_release.txt`) |
| Trial metal ECO on the v1.4 base (trial-3, not released) | not signed off: sign-off failed routing on one marker; the stage with its new routing check stopped after three mappings (`runs/trial-3.rst`) |
| Trial metal ECO on the v1.4 base (trial-4, commit 4bfa4d4, not released): stage 1,463 s, views 361 s | SIGNOFF PASS, 28 checks passed with `--record`, then 30 without it beside the sign-off lock (lock and record included), with `[frozen]` on the base (cells added 0, nets rerouted 31) and `equiv` against the trial RTL; the routing-check marker of trial-3 became a keep-out for a second route of the same mapping; a second run of the stage gave the same database byte for byte; `make metal-eco-check-views` 0 misses (`runs/trial-4.rst`) |

Open at 1.4:

- The metal-only ECO trial passed its sign-off on the v1.4 base only after
  a change to the stage that came after the tag (4bfa4d4, `flow/metal_eco*`
  alone; the base's flow is unchanged). The stage's scratch router does not
  hold M3's corner spacing against the held nets, so each such marker costs
  another route (`runs/trial-4.rst`).
- The plan's clock targets: register skew 87.4 ps at SS against 30 ps and 11
  SRAM clock leads outside 40 to 60 ps. The leaf sizing did not move them
  much (83.3 ps and 11 leads in release-5). No new attempt was made.
- The clock tree keeps its depth of release 1.3. Each trunk level is kept
  with its reason (`doc/plan.rst`, Clock tree); the first five levels drew
  0.34 mW in release-5, so the power was taken from the leaf level instead.
- The power figures rest on the bench's one workload, in which the coder
  never stalls. The SRAM power is Liberty's and the specified figure per
  macro, so it is an estimate.
- DRC: seeds 1 to 16 were drawn on this layout (seeds 10 to 16 after the
  release was recorded), 314 of 486 windows with release-6's own draw, all
  with 0 violations; 172 windows were never drawn.

## Release 1.3

Release 1.3 is tagged `v1.3` on commit aecc0a6, the commit that run
release-5 built in one call. It makes the base ready for changes in metal
alone:

- 61 clusters of 14 spare cells (two flops, XNOR, AOI21, OAI21, two NAND2,
  NOR2, two buffers, two inverters and two ties) on a lattice over the
  standard-cell area, fixed at the floorplan and kept by every later stage:
  862 cells with the revision partners, 2.07% of the cells; every logic cell
  within 25 um of a cluster but 8 cells of one pin channel (27.3 um at
  worst). The mix and the lattice are derived in `doc/plan.rst`, section
  Spare cells and metal revisions; `make spare-reach` reports the reach.
- The version byte of `ID` (0x01) comes from eight tie cells, each with a
  partner tie of the other value beside it, so a metal change can move it
  and software can read the revision.
- A metal-only ECO stage (`make metal-eco`, `flow/README.rst`): it maps a
  change list onto free spares, reconnects pins, routes only the changed
  nets with every other wire held, checks the result against the base, runs
  the base's views and GDS, and stops without a database on a change that no
  free spare can carry (`make metal-eco-stop-test`). Sign-off judges an ECO
  build through `signoff/gherla_epq_trial.toml` with `[frozen]` on the base.

| Step | Verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` of the base (one call, clean clone, empty build folder and `HOME`, 8,015 s) | SIGNOFF PASS, 27 checks passed; own checks all pass except the clock report, so make exits non-zero on that alone (`runs/release-5.rst`) |
| `signoff run ... --release` (own `--out`, on a clone beside the sign-off lock) | SIGNOFF PASS, 29 checks passed, lock and record included (`runs/excerpts/release-5/release.txt`) |
| Trial metal ECO on the v1.3 base (trial-1, not released): stage and views 667 s | SIGNOFF PASS, 28 checks passed, with `[frozen]` on the base and `equiv` against the trial RTL (`runs/trial-1.rst`); the first run without `--record` failed only the record, since the trial had no recorded row |

Open at 1.3:

- The plan's clock targets: register skew 83.3 ps at SS against 30 ps
  (73.6 ps without the spare flops, 61.0 ps in release 1.2) and 11 SRAM
  clock leads outside 40 to 60 ps, with the three attempts of release 1.1
  unchanged (below). No fourth attempt was made.
- The pins kept their edges, but not their places: the flow places them
  after the first global placement, next to the logic, so the new placement
  moved them along their edges (`cdr_ready` from y 89.292 to 79.692 um, for
  example) and put `npu_tlast`, `npu_tready`, `npu_tvalid` and `cdr_last` on
  M4 instead of M6 (`doc/integration.rst`, Pins). The outline and the grid
  are release 1.2's. Release 1.4 holds the pins of release 1.3 from a pin
  plan.
- Eight logic cells of the pin channel east of the bank 1 group 1 hyperprior
  macro lie 25.3 to 27.3 um from a spare cluster, beyond the 25 um aim. The
  lattice now puts a point in every gap between the edge macros (62
  clusters), which on release-5's placement brings every logic cell within
  24.0 um, as on a placement of its own (`runs/spare-lattice-1.rst`), and
  release-6 measured 24.0 um on its routed base.
- Sign-off's frozen check counts a cell only while one of its pins is on a
  net, so the revision partners, which have no net in release-5, count as
  added when a revision connects them (two in trial-1). The floorplan now
  gives each partner a net without loads, and on a copy of release-5 with
  such nets the trial counts none (`runs/trial-2.rst`). Release 1.4 builds
  its base with them.
- In `shift` mode, OpenSTA with the kit's Liberty does not time the
  registers behind the clock gates while `scan_en` is held at 1
  (`doc/integration.rst`, Constraints); sign-off times them.
- DRC covered release-5's own draw of 98 of 486 windows; the ten further
  seeds of run drc-coverage were drawn on the layout of release 1.2.


## Release 1.2

Release 1.2 is tagged `v1.2` on commit e74035a, the commit that run release-4
built in one call. It changes the hand-off views and nothing of the layout:

- Hand-off SDCs that stand alone, one for each mode and corner
  (`gherla_epq_<mode>_<corner>.sdc`), written by `write_sdc` with the
  reference pins written out. Read in OpenSTA with only the netlist, the
  kit's Liberty and the SPEF, each agrees with the flow's timing to 0.000 ps
  in setup and hold WNS and TNS (`runs/release-4.rst`).
- Liberty models with `max_transition` on every input and
  `max_capacitance` on every output, no arc on the asynchronous resets, and
  a `shift` model per corner with the scan-in, scan-out and scan-enable arcs
  (`doc/integration.rst`, Timing model).
- `make check-views` holds all of that and fails on each bad input tried
  (`runs/handoff-views.rst`); unit tests in `tests/views`.
- The `shift` SDC sets `scan_en` after the reference pins are chosen, so its
  pins are sign-off's (commit e74035a).
- DRC over further draws of sign-off's windows: seeds 1 to 10, 0 markers
  beyond a stock block's, 276 of the 486 windows drawn at least once
  with release-4's own draw (`runs/drc-coverage.rst`).

| Step | Verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` (one call, clean clone, empty build folder and `HOME`) | SIGNOFF PASS, 27 checks passed; own checks all pass except the clock report, so make exits non-zero on that alone (`runs/excerpts/release-4/signoff.txt`, `clock_report.txt`) |
| `signoff run ... --release` (own `--out`, on a clone beside the sign-off lock) | SIGNOFF PASS, 29 checks passed, lock and record included (`runs/excerpts/release-4/release.txt`) |

Open at 1.2:

- The plan's clock targets (register skew 61.0 ps at SS against 30 ps, 12
  SRAM clock leads outside 40 to 60 ps), with the three attempts of release
  1.1 unchanged (below).
- Setup at SS holds by 1.0 ps on `cdr_ready` into `u_coder_tx.stall`.
- In `shift` mode, OpenSTA with the kit's Liberty passes no rising edge
  through a clock gate held open by `scan_en`, so the registers behind the
  gates are not timed there; sign-off times them with its own copy of the
  Liberty (`doc/integration.rst`, Constraints).
- DRC: 210 of the 486 windows, which no draw reached, have not been
  checked by the deck (123 of them lie mostly over SRAM macros).

## Release 1.1

Release 1.1 is tagged `v1.1`. Its flow is that of commit 928fd2f, as built
by run release-2. The commits after 928fd2f up to the tag change records and
documents, and add the ECO's clock balance, which is off unless
`ECO_CLOCK_BALANCE` is set. With it off, the ECO stage of commit ea53b82,
run on release-2's routed database at 12 threads, wrote a database byte for
byte equal to release-2's `9_eco.odb`, and the stages after it have the same
scripts as at 928fd2f. The tagged commit has not been built as a whole.

| Step | Verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` | SIGNOFF PASS, 27 checks passed; own checks all pass except the clock report (`runs/excerpts/release-2/signoff.txt`, `clock_report.txt`) |
| `signoff run ... --release` (own `--out`, on a clone beside the sign-off lock) | SIGNOFF PASS, 29 checks passed, lock and record included (`runs/excerpts/release-2/release.txt`) |

Open at 1.1:

- Register skew of 61.0 ps at SS and 12 SRAM clock leads outside 40 to
  60 ps against the plan's own clock targets (own clock report). Three
  attempts are recorded in `runs/clock-balance.rst`: leaf clusters at the
  tree stage (release-1, 82.6 ps), a balance with delay buffers on the
  extracted arrivals in the ECO (run release-3, 42.0 ps, six SRAM leads over
  60 ps, and one hold miss of 2.2 ps at SS that failed sign-off) and a second
  such pass on release-3's routed block (probe balance-2, 31.7 ps, six SRAM
  leads over 60 ps, not taken to sign-off). Each pass balances on an
  estimate without the wires of the nets that it changes, and routing those
  nets and the clock nets above them again moves the arrivals. The balance
  is in the flow but off by default (`ECO_CLOCK_BALANCE=1`, added after
  928fd2f).
- Setup at SS holds by 1.0 ps on `cdr_ready` into `u_coder_tx.stall`. The
  port budget counts from the mean clock arrival, so a change that raises
  the mean against the skid registers costs this path (release-3: -6.3 ps
  before the ECO's repair, +5.2 ps at sign-off).

Release 1.0 (tag `v1.0`, commit f4ad222, run release-1) failed sign-off on
the supply pins of the located buffers and one M3 spacing violation; both are
fixed in 1.1 (`runs/release-1.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (top `gherla_epq.sv`) |
| `tb/` | top-level testbench (`epq_tb.sv`), SRAM and clock-gate simulation models, scan shift bench |
| `model/` | bit-exact Python reference model and its unit tests |
| `tests/cases/` | golden cases generated by `tests/cases/gen_golden.py` |
| `tests/views/` | unit tests of the hand-off view rules and the model finisher |
| `tests/cases/metal_eco_stop/` | change lists on which the metal-only ECO stage must stop |
| `flow/` | make fragments and Tcl of the flow, constraints by mode in `flow/constraints/` |
| `scripts/` | reduced-stack generator, scan swap and stitch, the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `eco/` | the trial metal revision: RTL, bench and model patches, its specification and change list, and its make targets |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make, `jq` and `bc`. `.ci/run` installs the Debian packages
that are missing.

## Building and testing

The test command is

    make test

It runs the model's unit tests, the unit tests of the hand-off view rules
(`tests/views`), the latency and four-state simulations, the core reset
sweep over an APB access (`make bench-reset-sweep`),
`signoff run --only lock,design,bench,coverage,mutants` on the RTL, the flow
through global placement (`make ci-flow`, which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database and the floorplan check, and ends
with a `N passed, N failed` line.

Other targets: `make sim-all` (every bench run), `make synth`,
`make synth-units` (cells by unit), `make place` (through placement with
repair), `make cts`, `make groute`, `make route`, `make eco`, `make finish` and
`make views` (clock tree to GDS and the hand-off views in `build/flow/views`:
GDS, LEF, netlist, DEF, SPEF by corner, Liberty and SDC by mode and corner), `make picture`,
`make scan-sim` (scan shift simulation on the stitched netlist),
`make ir-estimate`, `make check-slvt`, `make check-latency`,
`make four-state`, `make clock-report`, `make check-floorplan`, `make check-views`
`make spare-reach` (reach of the spare clusters and the spares against the
floorplan), the metal-only ECO (`make metal-eco`, `make metal-eco-views`, `make metal-eco-check-views`,
`make metal-eco-stop-test`, with `ECO_BASE`, `ECO_CHANGES` and `ECO_BUILD`),
`make trial-signoff` (the trial's synthesis, ECO, views and sign-off in one call),
the trial change's sources, synthesis and bench (`make trial-sources`,
`make trial-synth`, `make trial-bench`)
and the long bench runs outside CI (`make bench-wrap`, `make bench-stall-phase`,
`make bench-halt`). `ECO_CLOCK_BALANCE=1` on the command line of `make eco` or `make signoff`
adds the clock balance on the extracted arrivals to the ECO (off by default,
see `runs/clock-balance.rst`).

`make signoff` rebuilds every stage whose inputs changed, runs the whole
`signoff` (options in `SIGNOFF_ARGS`, such as `--record`) and the project's
own checks, and fails unless sign-off prints SIGNOFF PASS and every own check
passes. From a clean checkout with an empty build folder it took 10,060 s
at 12 threads in release-1, 7,623 s in release-4 and 8,015 s in release-5
(views, sign-off and own checks included). Every stage is redone when the content of its
inputs changes. `build/` may be a link to a cache folder. Note that
`make -n signoff` is no dry run: make still executes the recipe lines that
call `$(MAKE)`, and that recipe runs the whole sign-off.

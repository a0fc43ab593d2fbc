# Gherla-EPQ

Gherla-EPQ is the entropy-parameter quantization engine of a neural image-codec
accelerator. It takes 16x16 latent tiles of eight channels from the NPU over a
128-bit AXI4-Stream port, quantizes them in two passes (checkerboard anchors,
then the other half with a context convolution over the anchors), looks up the
start and frequency of each symbol in per-lane Gaussian CDF tables and sends
four 48-bit lane results a cycle to the range coder. It is one flat ASAP7 block,
`gherla_epq`, with 19 SRAM macros, built for 1.1 GHz in the slow corner on a
reduced M1-M7 metal stack.

![Routed block (backend-3), flops coloured by unit, other cells grey, SRAMs in blue, pins in orange](runs/layout-route.png)

The block is **not signed off**. Run backend-3 took it through every stage
of `make signoff` to a routed GDS and a whole `signoff` run in both modes
(SIGNOFF FAIL, 24 checks passed). It misses setup at SS by 6.7 ps on
`cdr_ready`, the 320 ps slew limit on 22 pins, the 60 ps clock-pin slew at
TT on 31 pins and the IR budget on VSS by 0.18 points. Each miss stands in
`signoff/pending` with its figure.

The RTL is frozen at the RTL of commit 08d1d64, unchanged since. At freeze,
synthesis gives 33,360 standard cells of 4,001.8 um2 and 19 SRAMs of
19,132.2 um2. The scan netlist has 4,819.2 um2 of cells, which fixes the core
at 262.44 x 174.96 um and the die at 268.92 x 179.28 um (52.2% at 3:2).
After freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures of backend-3 are from commit 07e5928 (RTL of 08d1d64), sign-off run
`make signoff SIGNOFF_ARGS=--record` (`runs/backend-3.rst`,
`runs/signoff.csv`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 27 ps) | 909 ps, WNS >= 0 | func: WNS -6.7 ps, TNS -69.4 ps, 27 endpoints, all from `cdr_ready` (miss); shift: +642.5 ps | 07e5928, backend-3 |
| Setup at TT and FF | >= 0 | func +49.4 / +72.4 ps; shift +729.7 / +778.8 ps | 07e5928, backend-3 |
| Hold at SS, TT and FF (8 ps uncertainty) | >= 0 | +16.0, +12.6, +2.4 ps in both modes | 07e5928, backend-3 |
| Register clock skew at SS (own report) | < 30 ps | 88.1 ps, insertion 300.9 ps mean (miss); sign-off port skew 16.3 ps (limit 45.5) | 07e5928, backend-3 |
| SRAM clock lead at SS (own report) | 40 to 60 ps | 10 of 19 within, 9 at 35.3 to 39.0 ps (miss) | 07e5928, backend-3 |
| Clock-pin slew at TT (sign-off) | <= 60 ps | 106.6 ps, 31 of 5,513 pins over (miss) | 07e5928, backend-3 |
| Slew, Liberty limit at SS (sign-off) | <= 320 ps | 464 ps, 22 pins over (miss) | 07e5928, backend-3 |
| Routing | no overflow, no violation | overflow 0 (14.35% usage), router violations 0, M2 to M7 only | 07e5928, backend-3 |
| LVS (sign-off) | pass | 7 of 7 items pass | 07e5928, backend-3 |
| DRC (sign-off, kit deck on 98 of 486 windows) | no marker beyond a stock block's | 0 | 07e5928, backend-3 |
| Static IR drop per rail (sign-off) | <= 3% | VDD 2.72%, VSS 3.18% at 94.8 mW (VSS miss) | 07e5928, backend-3 |
| Static IR drop, own estimate at placement | <= 3% | VDD 3.48%, VSS 4.07% (miss) | 07e5928, ir-place-3 (`runs/ir-place.rst`) |
| Power (sign-off, workload at TT) | reported | 94.8 mW, 69.5 mW of it in the SRAMs | 07e5928, backend-3 |
| Tile throughput (`FIGURE tile_cycles`) | <= 544 cycles | 514 | 07e5928, backend-3 bench |
| Latency, tile-buffer read to coder port | <= 11 cycles | 9 for all 512 slots of a tile | 07e5928, backend-3, `make check-latency` |
| Outline | 3:2, 52% at the start | core 262.44 x 174.96 um, die 268.92 x 179.28 um, 52.35% at global placement | 07e5928, backend-3, `scripts/check_floorplan.tcl` |
| Grid share of M7 tracks | <= 20% | 18.85% | 07e5928, backend-3, `scripts/track_share.tcl` |
| Grid share of M6 tracks | <= 12% | 11.24% | 07e5928, backend-3, `scripts/track_share.tcl` |
| SLVT share of cells | <= 35% | 14.98% of 40,274 cells | 07e5928, backend-3, `make check-slvt` |
| Placed instances | about 48,000 | 48,301 (40,274 cells, 8,008 taps, 19 SRAMs; fill not counted), 54.2% utilization | 07e5928, backend-3 |
| Nothing above M7 | none | none in the GDS and the LEF abstract (`scripts/stack_check.py`) | 07e5928, backend-3 |
| Bench, coverage, mutants, equivalence, gate-level simulation | pass | all pass | 07e5928, backend-3 |
| Scan shift through every chain of the final netlist | pass | 8 chains (775 x5, 774 x2, 90) | 07e5928, backend-3, `make scan-sim` |
| Control outputs known after reset (Icarus, four-state) | no X or Z | none | 07e5928, backend-3, `make four-state` |

Open items stand in `signoff/pending`. Each run is listed in `runs/index.rst`
with its record. The SRAM timing rests on typical-only views, so the SRAM
paths are estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (top `gherla_epq.sv`) |
| `tb/` | top-level testbench (`epq_tb.sv`), SRAM and clock-gate simulation models, scan shift bench |
| `model/` | bit-exact Python reference model and its unit tests |
| `tests/cases/` | golden cases generated by `tests/cases/gen_golden.py` |
| `flow/` | make fragments and Tcl of the flow, constraints by mode in `flow/constraints/` |
| `scripts/` | reduced-stack generator, scan swap and stitch, the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make, `jq` and `bc`. `.ci/run` installs the Debian packages
that are missing.

## Building and testing

The test command is

    make test

It runs the model's unit tests, the latency and four-state simulations,
`signoff run --only lock,design,bench,coverage,mutants` on the RTL, the flow
through global placement (`make ci-flow`, which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database and the floorplan check, and ends
with a `N passed, N failed` line.

Other targets: `make sim-all` (every bench run), `make synth`,
`make synth-units` (cells by unit), `make place` (through placement with
repair), `make cts`, `make groute`, `make route`, `make eco`, `make finish` and
`make views` (clock tree to GDS and the hand-off views in `build/flow/views`:
GDS, LEF, Liberty and SPEF by corner, netlist, DEF, SDC), `make picture`,
`make scan-sim` (scan shift simulation on the stitched netlist),
`make ir-estimate`, `make check-slvt`, `make check-latency`,
`make four-state`, `make clock-report` and `make check-floorplan`.

`make signoff` rebuilds every stage whose inputs changed, runs the whole
`signoff` (options in `SIGNOFF_ARGS`, such as `--record`) and the project's
own checks, and fails unless sign-off prints SIGNOFF PASS and every own check
passes. From the clock tree on it took about two and a half hours on 8 cores,
and it takes longer from a clean checkout. In backend-3 every stage from the
power grid on ran under it in `build/flow`; synthesis and the floorplan were
taken from the cache because their stamps matched, and the CI trial ran them
from a clean clone. Every stage is redone when the content of its inputs
changes. `build/` may be a link to a cache folder.

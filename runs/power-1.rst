Run power-1: power recovery judged at the clock tree stage
==========================================================

Release 1.3 (run release-5) drew 96.318 mW at TT on the workload, 26.8 mW of
it in the logic and clock. The aim of release 1.4 is at most 90.9 mW. Each
change below was judged on a clock-tree-stage database before any routing,
with ``make power-estimate`` (the workload simulated on the stage's netlist,
placement parasitics, TT) or, for the tree alone, with OpenSTA's own clock
activity on the same placement.

Baseline
--------

``make power-breakdown`` on release-5's sign-off table
(``runs/excerpts/release-5/power_breakdown.txt``) put the context MAC's logic
at 5.84 of the 11.57 mW of combinational power, and the leaf level of the
clock tree at 5.39 of its 7.50 mW. ``make register-duty`` on the same RTL
(``runs/excerpts/release-5/register_duty.txt``) showed every pipeline stage
gate open in all 4,720 cycles of the window, the multipliers' operands
(``neighbors``, ``weights``) and products loading in 86% of them although
pass one discards the products, and the register file's 320 staging bits on
the bare clock, loading in none. ``make power-estimate`` on release-5's own
``7_cts.odb`` gave 95.225 mW, and on its ``10_final.odb`` 95.633 mW, against
sign-off's 96.318 mW. Most of the gap is the SRAM switching (0.98 mW in
sign-off), which the estimate loses because OpenSTA drops the activity of the
SRAM output pins.

Attempts
--------

The tree changes ran the clock tree stage alone on release-5's
``6_repair.odb``. Clock power is OpenSTA's clock group with placement
parasitics and its own clock activity, which counts every gate as open.

================  ===========================================  ==============  =============  =======================
Attempt           Change                                       Clock (mW)      Register mean  Setup before repair
================  ===========================================  ==============  =============  =======================
release-5         \-                                           7.83            326.1 ps       -44.6 ps
tree-all          every non-trunk buffer from BUFx4            not measured    390.5 ps       -63.9 ps
tree-leaf         buffers driving only registers to BUFx4      6.18            330.2 ps       -47.0 ps
tree-leaf-mixed   every buffer driving registers to BUFx4      5.83            332.0 ps       -38.6 ps
tree-internal     as above, and BUFx12f above them to BUFx8    5.50            341.4 ps       -51.3 ps
================  ===========================================  ==============  =============  =======================

tree-all grew the insertion by 65 ps, and its setup repair then stopped on a
kept cell (``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch
instance ready_split6511``), because unlike the ECO the tree stage did not
keep the nets of kept cells out of repair. Both were fixed: the tree stage
keeps only the register drivers small (tree-leaf-mixed, commit e4d47bc), and
repair after the tree now keeps those nets out. tree-internal saved another
0.33 mW for 9 ps more insertion and 13 ps more setup loss before repair, and
was not taken.

Clock gating by synthesis was tried with Yosys's ``clockgate`` pass ahead of
the flop mapping. On the whole design it put 18 gates on 659 registers,
among them the coder's output register, whose enable comes from the late
``cdr_ready``, and the endpoints of the APB crossings. Restricted to chosen
registers it converted none (``Converted 0 FFs``), since the pass works on
whole modules only. The gates were therefore written in the RTL (commit
ed1b671): the staging registers behind ``u_regfile.u_staging_gate``, and the
operands and products of the context multipliers behind gates that open only
for pass-two slots. The 11 bench runs, the four-state run and sign-off's
lock, design, bench, coverage and mutants checks passed on that RTL
(mutants at 96.7% and control mutants at 85.0%, the same survivors as
release-5). ``make register-duty`` then read 43.4% loads for the operands and
products (86.3% before) and none for the staging registers.

Result
------

The RTL change and tree-leaf-mixed ran together from synthesis to the clock
tree stage (build dev14b, commits ed1b671 and e4d47bc). The tree stage found
22 stage gates (18 before) and set 769 register drivers to BUFx4. Its timing
after repair was +1.48 ps of setup and +5.75 ps of hold on placement
estimates (release-5: +2.01 and +7.50 ps).

=========================================  =============  ========
Class (estimate, mW)                       release-5      power-1
=========================================  =============  ========
clock network                              7.235          4.359
registers behind a clock gate              6.347          5.230
registers on the bare tree                 1.284          0.843
combinational logic                        11.858         8.550
SRAM macros, Liberty                       24.501         24.501
SRAM macros, specified                     44.000         44.000
total                                      95.225         87.482
=========================================  =============  ========

The estimate drops by 7.7 mW, 7.2 mW of it in the logic and clock, which
puts them at 71% of release-5's on the same estimate. Sign-off on the routed
block is the measure; the release build gives it.

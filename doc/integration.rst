Gherla-EPQ integration notes
============================

``gherla_epq`` is the entropy-parameter quantization engine of one compute
cluster, and the chip holds eight of them. It takes latent tiles from the
cluster's NPU on an AXI4-Stream port at its west edge, hands 192-bit beats to
the range coder at its east edge, and is programmed over APB at its south
edge. It is hardened flat in ASAP7 on the chip's M1-M7 stack, with 19 SRAM
macros inside.

Every measured figure below names its run in the last column of its table or
in the sentence that gives it. The figures come from run release-5, the build
of release 1.3: one ``make signoff SIGNOFF_ARGS=--record`` of commit aecc0a6,
which gave SIGNOFF PASS in both modes with 27 checks passing. Make exited
with status 2 on its clock report (``MISS clock-report``), whose misses are
the plan's clock targets listed at the end. Release 1.3 places spare-cell
clusters in the base, so its placement is not that of release-2 and
release-4, and every figure measured on the layout was read again. The
hand-off views are those of release-5, and the items that still reach the
chip are listed at the end. The pin map, the abstract's figures, the model
figures and the arrivals at the reference pins were read for these notes
from the routed database, the views and the sign-off outputs of release-5,
without a flow run of their own. The IR drop and the feed currents come from
the static IR check of release-5's sign-off.

Hand-off views
--------------

``make views`` writes every view from the final routed database of the block,
each corner in sessions of its own.

==============  ========================  =========================================
View            Format                    Content
==============  ========================  =========================================
layout          GDS                       M1 to M7 only. The SRAMs are empty
                                          cells, because the kit has no layout for
                                          them.
abstract        LEF                       outline, signal pins on M4, M5 and M6,
                                          supply pins on every M6 and M7 strap,
                                          obstructions on M1 to M7
netlist         Verilog                   final netlist with the scan chains
                                          stitched, without fill and tap cells
placement       DEF                       the routed block
timing model    Liberty,                  ``gherla_epq_<corner>.lib`` (``func``)
                a mode and a corner       and ``gherla_epq_shift_<corner>.lib``
                                          (``shift``) for ``slow`` (SS, 0.63 V,
                                          100 C), ``typical`` (TT, 0.70 V, 25 C)
                                          and ``fast`` (FF, 0.77 V, 0 C)
parasitics      SPEF, one a corner        the same extraction in every corner,
                                          because the kit has one set of rules
constraints     SDC, a mode and a         ``gherla_epq_<mode>_<corner>.sdc``: the
                corner                    block's clocks, port budgets with their
                                          reference pins, drivers, loads, derates,
                                          case values and exceptions, with nothing
                                          to source
==============  ========================  =========================================

The SRAM macros have only a typical timing view, which the block's timing
derates by 10%. Figures that rest on it are estimates.

Every M6 and M7 strap of the grid is 0.544 um wide. The abstract gives ``VDD``
supply pins on 10 M6 and 36 M7 straps and ``VSS`` on 19 M6 and 37 M7 straps,
and the models give ``VDD`` and ``VSS`` as pg_pins (release-5).
``make check-views``, part of ``make signoff``, holds the abstract, the
models and the SDCs to the routed block and to the rules of the sections
Constraints and Timing model below, and compares each SDC's timing in a timer
of its own. It passed in release-5 with no miss. It also holds the
leakage of each model to the leakage that a separate OpenSTA session finds
on the hand-off netlist (section Leakage in the model), and passed with that
rule in views on release-5's database.

Grid track share
~~~~~~~~~~~~~~~~

The project's track-share script reads the final database and gives the
share of the M6 and M7 tracks that the grid takes, over the core. A track is
taken along the stretch where a minimum-width wire on it would overlap a grid
shape, or come closer to it than the spacing that the layer's rules ask next
to a shape of that width. That width-dependent figure is the one held to the
limit. The figure with the plain minimum spacing is printed beside it.

=====  =====  ===============  ===============  =========
Layer  Limit  Width-dependent  Minimum spacing  Run
=====  =====  ===============  ===============  =========
M6     12%    11.63%           9.51%            release-5
M7     20%    19.58%           16.02%           release-5
=====  =====  ===============  ===============  =========

Outline and stack
-----------------

In release-5 the outline is 268.92 x 179.28 um, and the core is 262.44 x
174.96 um with its lower-left corner at (3.24, 2.16) um. Every coordinate in
these notes is in um from the lower-left corner of the outline, with the block
placed in R0.

Nothing of the block lies above M7 in the GDS or the abstract (stack check of
release-5). The block is built on the installed kit's technology with M8, M9
and their vias removed by a build-time script, which changes nothing else, so
the kit's decks apply as shipped.

Signals route on M2 to M7, and the block's grid shares M6 and M7 with them.
The abstract obstructs M1 to M7 over the outline, so chip routes must go
around the block. In release-5 the obstructions end at y = 178.595 um, 0.685
um short of the north edge, and the chip should keep that strip clear too.

Pins
----

Pins stand on three edges, and the north edge has none. They abut the
outline. In release-5 the pins on M4 are 0.084 um deep and 0.024 um wide,
those on M6 0.069 um deep and 0.032 um wide, and those on M5 0.024 um wide
and 0.084 um deep. The two clock pins on M5 are 0.2 um deep.

The placer put each pin next to the logic that serves it, so the bits of a
bus are not in order along the edge. The tables give the span of the pin
centres of each bus, and the LEF gives the place of every bit. The counts and
places were read from the routed database.

West edge (x = 0), 131 pins, places along y:

==================  ===  =====  ====  ======  ======  =========
Port                Dir  Layer  Pins  From    To      Run
==================  ===  =====  ====  ======  ======  =========
``npu_tdata``       in   M4     122   46.188  60.588  release-5
``npu_tdata``       in   M6     6     53.008  56.208  release-5
``npu_tlast``       in   M4     1     82.092          release-5
``npu_tvalid``      in   M4     1     82.476          release-5
``npu_tready``      out  M4     1     82.668          release-5
==================  ===  =====  ====  ======  ======  =========

In release-5 the M6 bits of ``npu_tdata`` are [99:95] and 9.

East edge (x = 268.92), 195 pins, places along y:

==================  ===  =====  ====  ======  =======  =========
Port                Dir  Layer  Pins  From    To       Run
==================  ===  =====  ====  ======  =======  =========
``cdr_data``        out  M4     121   46.476  107.340  release-5
``cdr_data``        out  M6     71    58.000  99.216   release-5
``cdr_valid``       out  M4     1     79.596           release-5
``cdr_ready``       in   M4     1     79.692           release-5
``cdr_last``        out  M4     1     79.884           release-5
==================  ===  =====  ====  ======  =======  =========

In release-5 the M6 bits of ``cdr_data`` are [178:176], [166:165],
[162:161], [159:147], 144, [131:128], [110:101], [95:80], 78, [47:39], 31,
24, [19:18], [10:6] and 4.

South edge (y = 0), 103 pins, all on M5, places along x:

=====================  ===  ====  ========  =======  =========
Port                   Dir  Pins  From      To       Run
=====================  ===  ====  ========  =======  =========
``apb_paddr[1:0]``     in   2     2.028     2.124    release-5
``scan_en``            in   1     22.092             release-5
``scan_in[7:0]``       in   8     see Scan           release-5
``scan_out[7:0]``      out  8     see Scan           release-5
``apb_paddr[11:2]``    in   10    125.100   130.668  release-5
``apb_pwdata[31:0]``   in   32    125.196   172.812  release-5
``apb_pwrite``         in   1     125.484            release-5
``irq``                out  1     131.148            release-5
``apb_rst_n``          in   1     131.724            release-5
``core_rst_n``         in   1     133.068            release-5
``apb_psel``           in   1     134.028            release-5
``apb_pready``         out  1     134.124            release-5
``apb_prdata[31:0]``   out  32    134.220   141.324  release-5
``core_clk``           in   1     134.460            release-5
``apb_penable``        in   1     135.756            release-5
``apb_clk``            in   1     136.380            release-5
``apb_pslverr``        out  1     136.524            release-5
=====================  ===  ====  ========  =======  =========

``apb_paddr[1:0]`` is not read by the block, and its two pins were placed
near the south-west corner.

Clocks
------

``core_clk`` (1.1 GHz) and ``apb_clk`` (100 MHz) are asynchronous to each
other and enter at the centre of the south edge. ``core_clk`` drives a placed
trunk to four branch points in the middle of the core, and the ``apb_clk``
tree is local to the south edge. Both clocks must run while either reset is
asserted.

The project's clock report reads the arrival at every register clock pin of
the final database, with extracted parasitics, as the midpoint of its early
and late arrival with the 5% derates. Arrivals count from the input of the
BUFx4 driver that the SDC puts in front of every input pin, the clocks
included. SRAM clock pins are left out. The mean is the arrival that the port
budgets count from, and sign-off reads the same means. The last figure of
each row is sign-off's port skew, the largest distance of a port register's
arrival from the mean (315 port registers on ``core_clk``, 82 on
``apb_clk``).

All values in ps:

========  ======  =========  =====  =====  =====  =====  =========  =========
Clock     Corner  Registers  Min    Mean   Max    Skew   Port skew  Run
========  ======  =========  =====  =====  =====  =====  =========  =========
core_clk  SS      5,545      272.8  310.9  356.0  83.3   27.4       release-5
core_clk  TT      5,545      205.9  236.6  276.6  70.7   25.1       release-5
core_clk  FF      5,545      168.9  195.1  232.9  64.0   23.7       release-5
apb_clk   SS      90         74.8   83.7   89.4   14.6   8.9        release-5
apb_clk   TT      90         55.1   63.0   68.2   13.1   7.8        release-5
apb_clk   FF      90         44.2   51.7   57.0   12.8   7.5        release-5
========  ======  =========  =====  =====  =====  =====  =========  =========

The register skew of ``core_clk`` misses the block's own 30 ps target at SS.
That miss stays inside the block, since the port registers sit within the
port skew above.

Port budgets and the reference pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are given in the interface document, section Port timing.
The hand-off SDCs set each input and output delay with ``-reference_pin`` on
one register clock pin of its clock. At each corner the flow's port-budget
script picks a register whose arrival is nearest the mean of the table above
(at SS in release-5, 310.9 ps for the ``core_clk`` reference and 82.2 ps for
the ``apb_clk`` reference). A budget therefore counts from the moment the
clock edge reaches the block's registers, not from the edge at the block's
clock pin. At SS, for example, an ``npu_`` input with its 364 ps budget must
be stable at the pin 364 ps after the edge reaches the registers, which is
674.9 ps after the edge at the input of the assumed driver of ``core_clk``.

For the chip this means:

- The chip's registers that talk to the block should see each edge when the
  block's registers do. The chip's tree should reach the block's clock pin
  earlier than those registers by the mean arrival, which a tree builder takes
  as the insertion delay of a macro clock pin.
- Any difference between the arrival at a chip register and the block's mean
  shortens that port's budget for setup or for hold, depending on its sign.
- The mean changes with the corner (310.9, 236.6 and 195.1 ps on
  ``core_clk`` in release-5). A chip tree balanced at SS keeps the balance at
  TT and FF only as far as its own delays scale with the block's.

The reference pins differ by corner but not by mode. Each hand-off SDC names
them in its header and in every port delay; sign-off chose the same pins in
both modes:

======  ======================================================  ===========================================  =========
Corner  ``core_clk``                                            ``apb_clk``                                  Run
======  ======================================================  ===========================================  =========
SS      ``u_regfile.weight_staging_q[208]$_DFFE_PP_/CLK``       ``u_apb_slave.prdata[26]$_DFFE_PP_/CLK``     release-5
TT      ``u_sequencer.stage_bank[4]$_DFF_P_/CLK``               ``u_apb_slave.req_wdata[25]$_DFFE_PP_/CLK``  release-5
FF      ``g_lane[2].u_quant_lane.mean[4][6]$_DFF_P_/CLK``       ``u_apb_slave.req_wdata[25]$_DFFE_PP_/CLK``  release-5
======  ======================================================  ===========================================  =========

Constraints
-----------

The hand-off SDCs, ``gherla_epq_<mode>_<corner>.sdc``, stand alone: each
holds plain SDC commands on the block's own ports, pins, clocks and library
cells, and sources, reads or opens nothing. ``flow/handoff_sdc.tcl`` writes
each with ``write_sdc`` after reading the flow's SDC of the mode (which does
source the sign-off tool's port-budget script) on the final database with
the corner's SPEF, so each holds every clock, uncertainty, derate, case
value, driver, load, port delay and exception as the timer held them. Times
are in ps and capacitances in fF, the units of the kit's Liberty. The header
of each file gives the reference pins and the reason for each exception:

- ``set_max_delay 909 -ignore_clock_latency`` and ``set_false_path -hold``
  from ``core_rst_n`` and ``apb_rst_n`` to the first stage of their reset
  synchronizers, since the resets are asynchronous at the pins;
- the same pair from ``apb_clk`` to the request synchronizer and the held
  request fields of ``u_regfile``, and from ``core_clk`` to the acknowledge
  and interrupt synchronizers and the held response of ``u_apb_slave``, since
  the clocks are unrelated (section Clocks; the sign-off
  crossings check holds the synchronizers and the qualification).

``make check-views`` reads each hand-off SDC in OpenSTA in a session of its
own, with only the hand-off netlist, the kit's Liberty of the corner and the
hand-off SPEF, and compares setup and hold WNS and TNS with the flow's own
timing summary of the same database (``flow/handoff_sdc.tcl``, OpenROAD with
the flow's SDC). The limit is 0.5 ps. Sign-off's figures of the same build
stand beside them.

WNS in ps; every TNS is 0 in all three columns:

=====  ======  ===========  ===============  ===============  ==========  ==============  ==============  =========
Mode   Corner  Setup, flow  Setup, hand-off  Setup, sign-off  Hold, flow  Hold, hand-off  Hold, sign-off  Run
=====  ======  ===========  ===============  ===============  ==========  ==============  ==============  =========
func   SS      +10.763      +10.763          +10.763          +17.268     +17.268         +17.268         release-5
func   TT      +96.725      +96.725          +96.725          +11.212     +11.212         +11.212         release-5
func   FF      +136.794     +136.794         +136.794         +4.093      +4.093          +4.093          release-5
shift  SS      +686.512     +686.512         +686.512         +17.268     +17.268         +17.268         release-5
shift  TT      +757.774     +757.774         +757.774         +18.009     +18.009         +11.212         release-5
shift  FF      +797.990     +797.990         +797.990         +6.280      +6.280          +4.093          release-5
=====  ======  ===========  ===============  ===============  ==========  ==============  ==============  =========

The hand-off SDCs agree with the flow to 0.000 ps in every figure. In
``shift`` mode both read more hold slack than sign-off at TT and FF. At SS
all three read +17.268 ps, on a path that sign-off names as ``npu_tvalid``
into ``u_npu_rx.beat_valid_q``. With ``scan_en`` held at 1, OpenSTA passes
no rising edge through a clock gate of the kit's Liberty, whose clock arc
carries the condition ``(ENA) + (!ENA * SE)``, so the registers behind the
gates are not timed in ``shift`` mode by the flow, by the comparison, or by a
chip that times the hand-off SDC in OpenSTA with the kit's Liberty (for
example, ``u_weight_store.group1_weights[214]`` has no path in release-5's
``shift`` SDC at SS). Sign-off reads a copy of the kit's sequential Liberty
without that condition and times them; its figures are the block's ``shift``
timing. A chip timer that passes the clock through the held-open gates should
read sign-off's figures.

The flow's ``shift`` SDC holds ``scan_en`` at 1 only after the reference
pins are chosen, so that the registers behind the gates count in the mean
and the ``shift`` SDCs name the same pins as sign-off (commit e74035a; with
the case value set first, the flow's session chose
``readback_select[7]$_SDFFCE_PN0P_/CLK`` at SS, 11.4 ps later than
sign-off's pin, in run views-r2).

Timing model
------------

The Liberty models are written by OpenROAD's ``write_timing_model`` on the
final database with its extracted parasitics and the hand-off SDC of the
mode and corner, one session a corner, and finished by
``scripts/finish_model.py`` (``flow/README.rst``, Hand-off views). They are
meant for the chip's own static timing, with the block as one cell. Every
arc counts from the clock at the block's pin, so chip timing with the model
needs no port budget.

``gherla_epq_<corner>.lib`` is the ``func`` model. It contains:

- setup and hold to the rising edge of the port's clock for every data input
  (``scan_in[7]`` on ``apb_clk`` with chain 7, the other scan inputs on
  ``core_clk``);
- clock to output on the rising edge for every output, as tables over the
  output load;
- a min and a max clock tree path on ``core_clk`` and ``apb_clk``;
- no arc on ``core_rst_n`` and ``apb_rst_n`` (see Resets in the model below),
  on ``scan_en``, which ``func`` holds at 0, and on ``apb_paddr[1:0]``, which
  the block does not read.

``gherla_epq_shift_<corner>.lib`` is the ``shift`` model, for the chip's scan
integration. It is written with both clocks at 10 ns and ``scan_en`` timed as
an input of both clocks rather than held, so that it carries setup and hold
arcs of ``scan_en`` to ``core_clk`` and ``apb_clk`` (to the scan flops' SE
pins and the clock gates' SE pins), as well as setup and hold of every
``scan_in`` bit and clock to output of every ``scan_out`` bit. With
``scan_en`` free, the clock gates pass the clock in the model, so the
registers behind them are in its arcs.

At SS, ``scan_en`` must be stable 1,917.6 ps before the rising edge of
``core_clk`` at the block's pin and stay 218.0 ps after it, and 1,176.4 ps
before the rising edge of ``apb_clk`` (the larger of rise and fall, release-5);
the test controller must allow for that when it switches between shift and
capture.

There is no combinational arc in either model, since no input reaches an
output without a register. ``VDD`` and ``VSS`` are pg_pins with a voltage map
at the corner's voltage.

Leakage in the model
~~~~~~~~~~~~~~~~~~~~

Every model carries the block's leakage as the cell's ``cell_leakage_power``,
in the library's unit (``leakage_power_unit : 1pW``), so that the chip can
add it up. OpenSTA sums it over every placed instance, the spare cells
included, in the session that writes the model, with the kit's Liberty of the
corner and the mode's constants. The SRAMs count at their Liberty figure
(128.9 uW each), which comes from the typical-only views and is the same at
every corner. Fill and tap cells have no Liberty in the kit and no device in
its netlist, so they add nothing. The block has one supply pair, so there is
no split by rail.

=======  ==============  ===============  ============  =====================
Corner   ``func`` (mW)   ``shift`` (mW)   SRAMs (mW)    standard cells (mW)
=======  ==============  ===============  ============  =====================
SS       3.082           3.081            2.449         0.633
TT       2.537           2.537            2.449         0.088
FF       2.504           2.504            2.449         0.055
=======  ==============  ===============  ============  =====================

The figures are from views on release-5's database, and the SRAM and
standard-cell columns are those of the ``func`` models. The SRAM part is an
estimate, since it rests on the typical-only views.

Note that OpenSTA weights each leakage state of a cell by its probability
and takes the cell's pins as independent. The kit's states name the output
pin as well as the inputs, so their weights add up to less than one, and the
standard cells come out about 31% below the kit's state-averaged figures
(0.911, 0.129 and 0.080 mW at SS, TT and FF, views on release-5's
database). The whole block is then 8.3%, 1.6% and 1.0% below its
state-averaged leakage (3.360, 2.578 and 2.529 mW). The cause was read from
the OpenSTA source and the kit's Liberty, not traced cell by cell. A chip
budget that needs the state-averaged figure should take the second set.

Limits at the pins
~~~~~~~~~~~~~~~~~~

Every input carries ``max_transition`` and every output ``max_capacitance``,
per corner, from the limits that the block was signed off with:

- Inputs: the transition that the SDC's input driver (BUFx4 of the kit)
  gives at the pin with the pin's load, rounded up to 0.1 ps. The block's
  internal paths from each input were signed off with that transition. The
  Liberty limit of the first cells (320 ps) is far above it and does not
  bind.
- Outputs: the Liberty ``max_capacitance`` of the cell that drives the pin
  (92.16 fF for every output driver) less the block's own capacitance on the
  net, at most the largest load of the model's tables (92.16 fF). The SDC's
  10 fF load is what the port budgets were signed off with; the model's
  clock-to-output tables give the delay and transition at other loads up to
  the limit.

=======  ===========================  =============================  =========
Corner   ``max_transition``, inputs   ``max_capacitance``, outputs   Run
=======  ===========================  =============================  =========
SS       11.6 to 30.0 ps              89.13 to 92.00 fF              release-5
TT       7.4 to 20.7 ps               89.13 to 92.00 fF              release-5
FF       5.6 to 15.8 ps               89.13 to 92.00 fF              release-5
=======  ===========================  =============================  =========

``write_timing_model`` writes each setup and hold value as one number, taken
at the input transition of its session. The flow writes each model twice,
with 0 ps at every input and with every input at its limit, and keeps the
larger of the two values of every setup and hold, so that each check holds
for any transition up to the limit. The other arcs (clock to output, clock
tree paths) are those at the limit; between 0 ps and the limit they differ
by at most 9.0, 6.0 and 3.9 ps at SS, TT and FF (a minimum clock tree path),
and the checks by at most 4.5, 2.5 and 1.7 ps (``model_<mode>_<corner>.txt``
in the views, release-5). A chip that drives an input
more slowly than its limit must time that port from the block's netlist.

Resets in the model
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``apb_rst_n`` have no timing arc in either model: they are
asynchronous inputs, and each passes a two-flop synchronizer in its own clock
domain before it acts (section Resets). The block's own constraint on them is
in the hand-off SDC: ``set_max_delay 909 -ignore_clock_latency`` from the pin
to the first synchronizer stage, with no hold check. That bound lies inside
the block and is held by its sign-off (release-5). The chip needs no recovery
or removal check at the block's pin; it must meet each reset's minimum
assertion length (section Resets).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Dynamic power. The files carry the leakage (above) but no internal or
  switching power tables. The block's power is 96.3 mW at TT on the workload
  run (release-5 sign-off), 69.5 mW of it in the SRAMs.
- Paths inside the block. They are the block's own sign-off, and its SRAM
  paths are estimates, because the SRAM timing comes from typical-only views
  derated by 10%.
- Source latency. It is set to 0 before the model is written, because
  ``write_timing_model`` would count it into every arc. The chip adds its own.
- Input drivers. The models are written without the SDC's BUFx4 driving
  cell, which would also be counted into every arc, and with the input
  transition set instead.

The clock tree paths of the ``func`` model are measured from the block's pin
at the pin's transition limit, without an input driver and with the SDC's
derates. They differ from the means of the clock table, which are midpoints
and include the BUFx4 driver's delay.

Tree paths in ps (rise / fall), capacitance in fF:

========  ======  ===============  ===============  ===========  =========
Clock     Corner  Min tree path    Max tree path    Capacitance  Run
========  ======  ===============  ===============  ===========  =========
core_clk  SS      219.7 / 226.3    359.0 / 380.1    5.08         release-5
core_clk  TT      168.8 / 175.4    279.3 / 297.8    5.26         release-5
core_clk  FF      139.9 / 145.9    235.6 / 252.3    5.54         release-5
apb_clk   SS      64.6 / 68.2      84.3 / 87.8      6.75         release-5
apb_clk   TT      48.0 / 51.0      64.9 / 69.0      6.93         release-5
apb_clk   FF      39.1 / 41.4      54.7 / 58.4      7.20         release-5
========  ======  ===============  ===============  ===========  =========

Supplies
--------

The block has one ``VDD`` and one ``VSS`` net. The chip's M7 grid feeds them
on the block's M7 straps at points on a 50 um square lattice for each rail,
with ``VSS`` offset by 25 um in both directions. The lattice is centred on
the core. The block's M6 straps are pitched so that every feed point falls on
a crossing of an M6 and an M7 strap of its rail, with 0.544 um M7 straps
under both rails' points. The block must therefore be placed in the chip so
that the chip's feed points land on those crossings. The flow writes the
points out with the power grid.

=====  ======  ==============================  ==============================  =========
Rail   Points  Columns (x)                     Rows (y)                        Run
=====  ======  ==============================  ==============================  =========
VDD    24      9.488 to 259.488, every 50 um   14.672 to 164.672, every 50 um  release-5
VSS    15      34.488 to 234.488, every 50 um  39.672 to 139.672, every 50 um  release-5
=====  ======  ==============================  ==============================  =========

Every IR figure in these notes comes from the static ``ir`` check of
release-5's own sign-off, which ran on the final database with every supply
pin on its net (grid check 7 of 7) and passed on both rails.

The analysis takes the block's power at TT on the workload run and holds
every feed point of a rail at the ideal supply of 0.7 V. Each point's current
is the sum of the branch currents that leave its node in the analysis. Each
rail sums to 137.6 mA, which is 96.3 mW at 0.7 V. The SRAM power is only what
the macros' Liberty and the specified SRAM powers give, so the currents are
estimates.

VDD currents in mA, run release-5:

=======  =====  ======  =======  =======  =======  =======
y \\ x   9.488  59.488  109.488  159.488  209.488  259.488
=======  =====  ======  =======  =======  =======  =======
164.672  5.67   8.34    5.99     5.03     6.21     2.57
114.672  3.16   7.74    6.88     5.91     6.91     3.76
64.672   3.86   7.25    6.96     6.24     7.06     3.85
14.672   5.77   8.17    6.22     5.23     6.32     2.50
=======  =====  ======  =======  =======  =======  =======

VSS currents in mA, run release-5:

=======  ======  ======  =======  =======  =======
y \\ x   34.488  84.488  134.488  184.488  234.488
=======  ======  ======  =======  =======  =======
139.672  11.87   11.79   7.77     10.37    7.99
89.672   8.13    8.28    7.41     7.34     6.87
39.672   12.34   12.43   7.86     9.58     7.56
=======  ======  ======  =======  =======  =======

VSS has fewer points than VDD on the same core, so each VSS point carries
more current. Peak and dynamic currents are not measured.

IR drop budget
~~~~~~~~~~~~~~

The design plan, section Power grid, gives the block 3% static drop on each
rail, measured from the feed points with ideal sources. That is the block's
share of the chip's budget. The chip's own drop from its supply down to the
feed points adds to it, so the chip's grid must hold the rest of the chip's
budget. The plan does not give the chip's total, so the chip's share is not
derived here. A chip grid that holds the feed points of one rail at unequal
voltages also shifts current between the points and adds to the block's
drop.

=====  ===================  ===============  ================================================  =========
Rail   Share (3% of 0.7 V)  Drop used        Worst place                                       Run
=====  ===================  ===============  ================================================  =========
VDD    21.0 mV              16.4 mV, 2.34%   north tile-buffer SRAM                            release-5
                                             ``u_tile_buffer.g_bank[0].g_group[1].u_hyper``
                                             at (81.8, 156.288)
VSS    21.0 mV              19.1 mV, 2.73%   south-west tile-buffer SRAM at (11.6, 22.944)     release-5
=====  ===================  ===============  ================================================  =========

Both rails are inside the share, with 4.6 mV to spare on ``VDD`` and 1.9 mV
on ``VSS``.

Resets
------

The block has two reset domains. Both resets are asynchronous and active
low, and each passes a two-flop synchronizer in its own clock domain before
it acts. They may be asserted and released at any time with respect to the
clocks, but each must stay low for its minimum length, and both clocks must
run while either is low.

==============  ========  ======================================  =====================
Reset           Domain    Clears                                  Minimum assertion
==============  ========  ======================================  =====================
``core_rst_n``  core_clk  loader, engine, output skid, registers  64 ``core_clk`` cycles
                          and the core side of the APB handshake  (58.2 ns)
``apb_rst_n``   apb_clk   APB completer and ``irq``               4 ``apb_clk`` cycles
                                                                  (40 ns)
==============  ========  ======================================  =====================

The core minimum is set by the APB side's view of the handshake, not by the
core domain itself. The closing edges of the ports, and what a reset does to
an access in flight, are in the interface document, section Resets.

The range coder must be reset together with ``core_rst_n`` and discard any
tile whose ``cdr_last`` it has not received (interface document, section
Coder port). A core reset loses the tiles in flight, and the next beat after
it starts a new tile. A coder that kept its open tile would join the rest of
the lost tile to the next one, so the coder's reset should come from the same
source as ``core_rst_n``.

The NPU is not reset with the block. After a core reset or a framing error
the loader halts with ``npu_tready`` low, and the NPU simply waits with its
beat held. Software then restarts the loader:

1. Wait until ``STATUS.LOADER`` reads ``HALTED`` (after a framing error,
   ``EVENTS.HALT`` is set when it gets there).
2. After a core reset, write ``CHANNELS`` and ``IRQ_ENABLE`` again, since
   both are cleared. Tables and weights live in the macros and survive.
3. Write ``RESTART`` with ``OCTET`` set to the octet of the NPU's next tile,
   and with ``DISCARD`` set if the NPU stopped in the middle of a tile. The
   loader then drops the rest of that tile and counts it in ``DROP_COUNT``.

Interrupt
---------

``irq`` is an active-high level in the ``apb_clk`` domain and should be taken
as a level by the cluster's interrupt controller. It is high while any bit of
``EVENTS`` that ``IRQ_ENABLE`` selects is set, and it falls a few ``apb_clk``
cycles after software clears those bits. A core reset clears ``EVENTS`` and
``IRQ_ENABLE``, so ``irq`` stays low until software enables an event again.
An APB reset holds ``irq`` low only while it lasts.

Scan
----

Every flop of the logic is on a scan chain. The SRAM contents and the 122
spare flops (section Spare cells and metal revisions) are on none. The block has eight chains with their own ports. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``apb_clk``, so the chip's test
controller must shift chain 7 on ``apb_clk``. No chain crosses between the
clocks, and none needs a lockup latch at the block's boundary.

The scan flop (SDFH) has only an inverted output, so each flop inverts and a
chain of odd length inverts from ``scan_in`` to ``scan_out``. The pattern
tool must be told which chains invert. The lengths come from the flow's
stitch report, and the scan shift simulation on the final netlist of
release-5 passed every chain with them.

=====  ========  =====  =======  =============  ==============  =========
Chain  Clock     Flops  Inverts  ``scan_in`` x  ``scan_out`` x  Run
=====  ========  =====  =======  =============  ==============  =========
0      core_clk  775    yes      37.068         68.652          release-5
1      core_clk  775    yes      70.284         78.828          release-5
2      core_clk  775    yes      87.660         95.340          release-5
3      core_clk  775    yes      96.204         105.036         release-5
4      core_clk  775    yes      106.284        117.420         release-5
5      core_clk  774    no       117.708        129.708         release-5
6      core_clk  774    no       167.532        253.548         release-5
7      apb_clk   90     no       132.108        151.596         release-5
=====  ========  =====  =======  =============  ==============  =========

The ``shift`` SDC runs both clocks at 10 ns, holds ``scan_en`` at 1 and gives
every data port 4 ns each way against the mean arrival of its own clock. In
``func`` ``scan_en`` is held at 0, and the scan ports keep the budgets of the
interface document, section Port timing. ``scan_en`` also drives the test
enable of every clock gate.

Neither sign-off mode times ``scan_en`` itself, because each holds it
constant. The ``shift`` timing model (section Timing model) times it as an
input of both clocks at 10 ns and gives its setup and hold at the block's
pin; that is a figure of the model, not of sign-off. There is no capture
mode, so capture at the functional clock rate is not timed beyond the
``func`` mode.

Spare cells and metal revisions
-------------------------------

The base carries spare cells for changes made in metal alone, and a version
byte that such a change can move. The plan (section Spare cells and metal
revisions) gives the mix and the lattice. Figures here are those of run
release-5 (``runs/release-5.rst``).

There are 61 clusters of 14 cells, 854 spares and 8 revision partners, or
2.07% of the standard cells. Each cluster holds two SDFHx1 flops, one
XNOR2x1, AOI21x1, OAI21x1 and NOR2x1, two NAND2x1, a BUFx2, a BUFx4f, an
INVx1, an INVx3 and a tie-low and a tie-high cell, in two adjacent rows. The
spares are named ``spare_cNN_<kind>_<n>`` (``spare_c07_nand2_1``), and each
cluster's inputs are tied to its net ``spare_cNN_low``. Cluster centres are
listed in ``build/flow/reports/spare_clusters.txt`` and drawn in black in the
README's picture. The placed block has 49,571 instances with the spares and
48,709 without (40,682 logic cells, 8,008 taps and 19 macros; fill not
counted).

Every logic cell lies within 25 um of a cluster (centre to centre) except 8
cells of the pin channel east of the bank 1 group 1 hyperprior macro on the
south edge (x 80 to 100 um), which are up to 27.3 um away, because the
lattice point there falls on the macro and moves to the channel west of it.
The 95th percentile is 14.2 um. ``make spare-reach`` writes the figures by
unit (``runs/excerpts/release-5/spare_reach.txt``) and fails if a spare has
moved, changed master or orientation, or gone since the floorplan.

The spare flops hang on the ``core_clk`` tree, with their scan enable and
scan input tied low, so they belong to no chain and a metal change that uses
one needs no clock wiring. A change that needs an ``apb_clk`` flop must move
the flop's clock pin to an ``apb_clk`` net. The spares are timed as sinks
with constant data and do not appear in the timing models.

The low byte of ``ID`` reads 0x01 in the base. Each bit comes from its own
tie cell (``u_regfile.g_revision[N].u_revision_tie``), and a tie of the
other value (``spare_revisionN``) stands beside it. All sixteen stand in one
row at x 122.6 to 125.2 um, y 118.8 um, next to cluster ``spare_c45``. A
metal revision moves a bit's net from its tie to the partner, so software
reads the revision from ``ID[7:0]``.

Metal revisions
~~~~~~~~~~~~~~~

A metal revision of the block is made by ``make metal-eco`` on the released
base's routed database, with a change list written against the base netlist
(``flow/README.rst``, Metal-only ECO). The stage guarantees and checks the
following, and stops without writing a database where it cannot:

- Every new or changed gate is a free spare of its function within 60 um of
  its drivers and loads, and a new net over 60 um gets a spare buffer.
- No cell is added, removed, moved or resized, fill included, and the pins,
  abstract and outline stay those of the base.
- Only the nets that changed are routed again, on M2 to M7, and every other
  net's wires are compared with the base's shape for shape.
- The base's extraction, views and GDS stages then run on the result.

Sign-off judges the revision through ``signoff/gherla_epq_trial.toml``: its
``[frozen]`` check holds the base layers, placement, pins and outline to the
base's database, and ``equiv`` proves the netlist against the changed RTL
resynthesised. A revision must also move the version byte, so that software
reads it from ``ID[7:0]``. Run trial-1 qualified the stage on a trial change
(``runs/trial-1.rst``).

Open items at hand-off
----------------------

Release-5 signs off in both modes, with no routing violation and every
supply pin on its net. These items still reach the chip:

- The pins stand on the edges and in the groups of release 1.2, but at other
  places, and ``npu_tlast``, ``npu_tready``, ``npu_tvalid`` and ``cdr_last``
  are on M4 instead of M6 (section Pins). A chip floorplan made for release
  1.2's abstract must take the release 1.3 abstract.
- Setup at SS holds by 10.8 ps, on the path from ``u_coder_tx.cdr_valid``
  to the output ``cdr_valid``. The budget of ``cdr_valid`` counts from the
  mean register arrival (see Port budgets and the reference pin), so a chip
  clock that shortens it by more than 10.8 ps at SS fails this path.
- The SRAM macros have only a typical timing view, derated by 10%. Every
  path through an SRAM, and the SRAM part of the power and IR figures, are
  estimates.
- In ``shift`` mode, OpenSTA with the kit's Liberty does not time the
  registers behind the clock gates when ``scan_en`` is held at 1 (section
  Constraints). Sign-off times them; a chip that times the hand-off ``shift``
  SDC in OpenSTA with the kit's Liberty does not.
- Each input's ``max_transition`` is the transition that the SDC's BUFx4
  driver gives, 5.6 to 30.0 ps over the corners (release-5). A chip that
  drives a pin more slowly must time that port from the block's netlist.
- Sign-off's DRC check ran on sampled windows of the die. Release-5's own
  draw covered 98 of its 486 windows with no marker beyond a stock block's.
  The ten further draws of run drc-coverage (``runs/drc-coverage.rst``) were
  made on the layout of release-2 and release-4, which release-5 does not
  share, so the other 388 windows of release-5's die have not been checked
  by the deck.

The block also misses two clock targets of the plan (own clock report of
release-5):

- Register skew of ``core_clk`` is 83.3 ps at SS against 30 ps.
- 11 of the 19 SRAM clock pins lead the register mean at SS by less than
  40 ps or by more than 60 ps. Six of the eight CDF macros lead by 27.3 to
  35.0 ps and the weight macro by 22.0 ps, while the four tile-buffer macros
  of bank 0 lead by 80.4 to 80.8 ps.

Setup and hold pass at every corner in both modes with these leads and this
skew, and the port registers stay within sign-off's port skew limit of
45.45 ps (27.4 ps at SS). The two misses stay inside the block and are in the
README's table of results.

The ECO has an optional clock balance (``ECO_CLOCK_BALANCE=1``) that pads
early register groups and early SRAM clocks with buffers on the extracted
arrivals. It is off by default and was off in release-5, so the hand-off
views contain no such pads. Run release-3 built the block with it and did
not sign off (one hold miss of 2.2 ps at SS). Its clock figures (42.0 ps of
register skew at SS, six SRAM leads over 60 ps) therefore do not describe the
hand-off views. The run record "Clock balance on the extracted layout" gives
the details.

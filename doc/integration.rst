Gherla-EPQ integration notes
============================

``gherla_epq`` is the entropy-parameter quantization engine of one compute
cluster, and the chip holds eight of them. It takes latent tiles from the
cluster's NPU on an AXI4-Stream port at its west edge, hands 192-bit beats to
the range coder at its east edge, and is programmed over APB at its south
edge. It is hardened flat in ASAP7 on the chip's M1-M7 stack, with 19 SRAM
macros inside.

Every measured figure below names its run in the last column of its table or
in the sentence that gives it. The figures come from run release-6, the build
of release 1.4: ``make signoff SIGNOFF_ARGS=--record`` on a clone of commit
a019497, which gave SIGNOFF PASS in both modes with 28 checks passing. Make
exited with status 2 on its clock report (``MISS clock-report``), whose misses
are the plan's clock targets listed at the end. The build ran in two parts in
the same clone. The first ``make signoff`` stopped at the ECO stage, because
``eco.tcl`` could not read its list of kept nets. After a019497 fixed
``eco.tcl``, the second ``make signoff`` found only the inputs of the ECO and
finish stages changed and started again from the routed database, so
synthesis to routing come from the first part. Run release-7 then built a019497 in one
call from a clean clone and gave the same final database, DEF and netlist
byte for byte, the same GDS apart from its dates, and the same sign-off
figures.

Release 1.4 keeps the outline, grid and pins of release 1.3. It adds one
spare-cell cluster (62 in all), puts the register file's staging registers
and the context multipliers' operands and products behind clock gates, and
starts every clock buffer that drives registers from BUFx4, upsizing only
those over the slew limit. Its placement is therefore
not that of release-5, and every figure measured on the layout was read
again. The hand-off views are those of release-6, and the items that still
reach the chip are listed at the end. The pin comparison, the abstract's
figures, the model figures, the feed currents and the power by unit were read
for these notes from the routed database, the views, the power breakdown and
the sign-off outputs of release-6, without a flow run of their own. The IR
drop comes from the static IR check of release-6's sign-off.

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
and the models give ``VDD`` and ``VSS`` as pg_pins (release-6). The
abstract's pin section is the same as release-5's, line for line.
``make check-views``, part of ``make signoff``, holds the abstract, the
models and the SDCs to the routed block and to the rules of the sections
Constraints and Timing model below, and compares each SDC's timing in a timer
of its own. It also holds the leakage of each model to the leakage that a
separate OpenSTA session finds on the hand-off netlist (section Leakage in
the model). It passed in release-6 with no miss.

Grid track share
~~~~~~~~~~~~~~~~

The project's track-share script reads the final database and gives the
share of the M6 and M7 tracks that the grid takes, over the core. A track is
taken along the stretch where a minimum-width wire on it would overlap a grid
shape, or come closer to it than the spacing that the layer's rules ask next
to a shape of that width. That width-dependent figure is the one held to the
limit. The figure with the plain minimum spacing is printed beside it.
Release 1.4 did not change the grid, and release-6 gives the same figures as
release-5.

=====  =====  ===============  ===============  =========
Layer  Limit  Width-dependent  Minimum spacing  Run
=====  =====  ===============  ===============  =========
M6     12%    11.63%           9.51%            release-6
M7     20%    19.58%           16.02%           release-6
=====  =====  ===============  ===============  =========

Outline and stack
-----------------

The outline is 268.92 x 179.28 um, and the core is 262.44 x 174.96 um with
its lower-left corner at (3.24, 2.16) um. Both are frozen, and the die area
and the rows of release-6's routed block are those of release-5. Every
coordinate in these notes is in um from the lower-left corner of the outline,
with the block placed in R0.

Nothing of the block lies above M7 in the GDS or the abstract (stack check of
release-6). The block is built on the installed kit's technology with M8, M9
and their vias removed by a build-time script, which changes nothing else, so
the kit's decks apply as shipped.

Signals route on M2 to M7, and the block's grid shares M6 and M7 with them.
The abstract obstructs M1 to M7 over the outline, so chip routes must go
around the block. In release-6 the obstructions end at y = 178.781 um, 0.499
um short of the north edge, and the chip should keep that strip clear too.
The strip is 0.186 um narrower than in release-5's abstract. The two
abstracts differ in nothing else.

Pins
----

Pins stand on three edges, and the north edge has none. They abut the
outline. The pins on M4 are 0.084 um deep and 0.024 um wide,
those on M6 0.069 um deep and 0.032 um wide, and those on M5 0.024 um wide
and 0.084 um deep. The two clock pins on M5 are 0.2 um deep.

The floorplan creates every signal pin, fixed, from the pin plan
(``flow/pin_plan.def``), which holds the pins of release 1.3's routed block
(run release-5). Placement and routing do not move them. Release 1.3's
placer chose those places next to the logic that serves each pin, so the
bits of a bus are not in order along the edge. The tables give the span of
the pin centres of each bus, and the LEF gives the place of every bit.

The tables were first read from release-5's routed database. In release-6's
routed block every one of the 431 pins (429 signal pins and the two supply
pins) has the same layer, rectangle and place as in release-5's, so the
tables hold for both. The floorplan check of release-6, on its global
placement, also found none of the 429 planned pins differing from the pin
plan.

West edge (x = 0), 131 pins, places along y:

==================  ===  =====  ====  ======  ======  =========
Port                Dir  Layer  Pins  From    To      Run
==================  ===  =====  ====  ======  ======  =========
``npu_tdata``       in   M4     122   46.188  60.588  release-6
``npu_tdata``       in   M6     6     53.008  56.208  release-6
``npu_tlast``       in   M4     1     82.092          release-6
``npu_tvalid``      in   M4     1     82.476          release-6
``npu_tready``      out  M4     1     82.668          release-6
==================  ===  =====  ====  ======  ======  =========

The M6 bits of ``npu_tdata`` are [99:95] and 9.

East edge (x = 268.92), 195 pins, places along y:

==================  ===  =====  ====  ======  =======  =========
Port                Dir  Layer  Pins  From    To       Run
==================  ===  =====  ====  ======  =======  =========
``cdr_data``        out  M4     121   46.476  107.340  release-6
``cdr_data``        out  M6     71    58.000  99.216   release-6
``cdr_valid``       out  M4     1     79.596           release-6
``cdr_ready``       in   M4     1     79.692           release-6
``cdr_last``        out  M4     1     79.884           release-6
==================  ===  =====  ====  ======  =======  =========

The M6 bits of ``cdr_data`` are [178:176], [166:165],
[162:161], [159:147], 144, [131:128], [110:101], [95:80], 78, [47:39], 31,
24, [19:18], [10:6] and 4.

South edge (y = 0), 103 pins, all on M5, places along x:

=====================  ===  ====  ========  =======  =========
Port                   Dir  Pins  From      To       Run
=====================  ===  ====  ========  =======  =========
``apb_paddr[1:0]``     in   2     2.028     2.124    release-6
``scan_en``            in   1     22.092             release-6
``scan_in[7:0]``       in   8     see Scan           release-6
``scan_out[7:0]``      out  8     see Scan           release-6
``apb_paddr[11:2]``    in   10    125.100   130.668  release-6
``apb_pwdata[31:0]``   in   32    125.196   172.812  release-6
``apb_pwrite``         in   1     125.484            release-6
``irq``                out  1     131.148            release-6
``apb_rst_n``          in   1     131.724            release-6
``core_rst_n``         in   1     133.068            release-6
``apb_psel``           in   1     134.028            release-6
``apb_pready``         out  1     134.124            release-6
``apb_prdata[31:0]``   out  32    134.220   141.324  release-6
``core_clk``           in   1     134.460            release-6
``apb_penable``        in   1     135.756            release-6
``apb_clk``            in   1     136.380            release-6
``apb_pslverr``        out  1     136.524            release-6
=====================  ===  ====  ========  =======  =========

``apb_paddr[1:0]`` is not read by the block, and its two pins stand near
the south-west corner.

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
core_clk  SS      5,547      262.4  307.1  349.8  87.4   35.8       release-6
core_clk  TT      5,547      197.4  232.4  269.0  71.5   29.6       release-6
core_clk  FF      5,547      161.2  190.4  223.0  61.8   25.4       release-6
apb_clk   SS      90         71.9   87.1   90.4   18.5   15.1       release-6
apb_clk   TT      90         53.0   64.1   66.9   13.9   11.1       release-6
apb_clk   FF      90         42.1   51.0   53.6   11.5   9.0        release-6
========  ======  =========  =====  =====  =====  =====  =========  =========

The ``core_clk`` registers include the 124 spare flops. The register skew of
``core_clk`` misses the block's own 30 ps target at SS. That miss stays
inside the block, since the port registers sit within the port skew above,
which sign-off limits to 45.45 ps on ``core_clk``. The port skew at SS has
grown from 27.4 ps in release-5 to 35.8 ps, on
``u_coder_tx.cdr_data[52]``.

Port budgets and the reference pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are given in the interface document, section Port timing.
The hand-off SDCs set each input and output delay with ``-reference_pin`` on
one register clock pin of its clock. At each corner the flow's port-budget
script picks a register whose arrival is nearest the mean of the table above
(307.1 ps on ``core_clk`` and 87.1 ps on ``apb_clk`` at SS in release-6).
A budget therefore counts from the moment the clock edge reaches the block's
registers, not from the edge at the block's clock pin. At SS, for example,
an ``npu_`` input with its 364 ps budget must be stable at the pin 364 ps
after the edge reaches the registers, which is about 671 ps after the edge at
the input of the assumed driver of ``core_clk``.

For the chip this means:

- The chip's registers that talk to the block should see each edge when the
  block's registers do. The chip's tree should reach the block's clock pin
  earlier than those registers by the mean arrival, which a tree builder takes
  as the insertion delay of a macro clock pin.
- Any difference between the arrival at a chip register and the block's mean
  shortens that port's budget for setup or for hold, depending on its sign.
- The mean changes with the corner (307.1, 232.4 and 190.4 ps on
  ``core_clk`` in release-6). A chip tree balanced at SS keeps the balance at
  TT and FF only as far as its own delays scale with the block's.

The reference pins differ by corner but not by mode. Each hand-off SDC names
them in its header and in every port delay, and the SDCs that sign-off timed
in release-6 name the same pins in both modes:

======  ======================================================  ===========================================  =========
Corner  ``core_clk``                                            ``apb_clk``                                  Run
======  ======================================================  ===========================================  =========
SS      ``g_lane[3].u_quant_lane.scale_step[6]$_DFF_P_/CLK``    ``u_apb_slave.req$_SDFFE_PP0P_/CLK``         release-6
TT      ``u_npu_rx.hold_data[75]$_DFF_P_/CLK``                  ``u_apb_slave.prdata[0]$_DFFE_PP_/CLK``      release-6
FF      ``u_context_mac.product[473]$_DFF_P_/CLK``              ``u_apb_slave.req_wdata[5]$_DFFE_PP_/CLK``   release-6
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
func   SS      +15.290      +15.290          +15.290          +25.073     +25.073         +25.073         release-6
func   TT      +99.209      +99.209          +99.209          +12.538     +12.538         +12.538         release-6
func   FF      +140.936     +140.936         +140.936         +4.043      +4.043          +4.043          release-6
shift  SS      +668.331     +668.331         +668.331         +37.625     +37.625         +25.073         release-6
shift  TT      +741.486     +741.486         +741.486         +21.499     +21.499         +12.538         release-6
shift  FF      +782.387     +782.387         +782.387         +12.330     +12.330         +4.043          release-6
=====  ======  ===========  ===============  ===============  ==========  ==============  ==============  =========

The hand-off SDCs agree with the flow to 0.000 ps in every figure. In
``shift`` mode both read more hold slack than sign-off at every corner.
Sign-off's worst ``shift`` hold path is the ``func`` one at each corner, and
each ends on a register behind a clock gate (at SS, ``window[339]`` into the
scan input of ``fill_pending`` in ``u_anchor_store``, behind
``u_stage_gate``). With ``scan_en`` held at 1, OpenSTA passes no rising edge
through a clock gate of the kit's Liberty, whose clock arc carries the
condition ``(ENA) + (!ENA * SE)``, so the registers behind the gates are not
timed in ``shift`` mode by the flow, by the comparison, or by a chip that
times the hand-off SDC in OpenSTA with the kit's Liberty. Sign-off reads a
copy of the kit's sequential Liberty without that condition and times them;
its figures are the block's ``shift`` timing. A chip timer that passes the
clock through the held-open gates should read sign-off's figures.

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

At SS, ``scan_en`` must be stable 1,913.1 ps before the rising edge of
``core_clk`` at the block's pin and stay 217.0 ps after it, and 1,441.7 ps
before the rising edge of ``apb_clk`` (the larger of rise and fall in
``gherla_epq_shift_slow.lib``, release-6). The test controller must allow
for that when it switches between shift and capture.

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

=======  ==============  ===============  ============  =====================  =========
Corner   ``func`` (mW)   ``shift`` (mW)   SRAMs (mW)    standard cells (mW)    Run
=======  ==============  ===============  ============  =====================  =========
SS       3.016           3.015            2.449         0.567                  release-6
TT       2.527           2.527            2.449         0.078                  release-6
FF       2.498           2.498            2.449         0.049                  release-6
=======  ==============  ===============  ============  =====================  =========

The figures are those of release-6's models and leakage reports, and the SRAM
and standard-cell columns are those of the ``func`` models. The SRAM part is
an estimate, since it rests on the typical-only views.

Note that OpenSTA weights each leakage state of a cell by its probability
and takes the cell's pins as independent. The kit's states name the output
pin as well as the inputs, so their weights add up to less than one, and the
standard cells come out about 29% below the kit's state-averaged figures
(0.794, 0.111 and 0.069 mW at SS, TT and FF, ``make check-views`` of
release-6). The whole block is then 7.0%, 1.3% and 0.8% below its
state-averaged leakage (3.243, 2.560 and 2.518 mW). The cause was read from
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
SS       11.6 to 34.3 ps              89.30 to 91.99 fF              release-6
TT       7.4 to 23.5 ps               89.30 to 91.99 fF              release-6
FF       5.6 to 17.6 ps               89.30 to 91.99 fF              release-6
=======  ===========================  =============================  =========

``write_timing_model`` writes each setup and hold value as one number, taken
at the input transition of its session. The flow writes each model twice,
with 0 ps at every input and with every input at its limit, and keeps the
larger of the two values of every setup and hold, so that each check holds
for any transition up to the limit. The other arcs (clock to output, clock
tree paths) are those at the limit; between 0 ps and the limit they differ
by at most 9.0, 5.7 and 3.7 ps at SS, TT and FF (a minimum clock tree path),
and the checks by at most 4.6, 2.7 and 1.8 ps (``model_<mode>_<corner>.txt``
in the views, release-6). A chip that drives an input
more slowly than its limit must time that port from the block's netlist.

Resets in the model
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``apb_rst_n`` have no timing arc in either model: they are
asynchronous inputs, and each passes a two-flop synchronizer in its own clock
domain before it acts (section Resets). The block's own constraint on them is
in the hand-off SDC: ``set_max_delay 909 -ignore_clock_latency`` from the pin
to the first synchronizer stage, with no hold check. That bound lies inside
the block and is held by its sign-off (release-6). The chip needs no recovery
or removal check at the block's pin; it must meet each reset's minimum
assertion length (section Resets).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Dynamic power. The files carry the leakage (above) but no internal or
  switching power tables. The block's power is 88.7 mW at TT on the workload
  run (release-6 sign-off), 69.4 mW of it in the SRAMs (section Power).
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
core_clk  SS      223.1 / 229.9    351.5 / 374.1    5.62         release-6
core_clk  TT      171.7 / 178.5    269.7 / 286.9    5.80         release-6
core_clk  FF      142.6 / 148.8    224.1 / 237.8    6.07         release-6
apb_clk   SS      60.7 / 67.0      82.7 / 87.3      7.98         release-6
apb_clk   TT      45.7 / 49.2      62.1 / 65.0      8.16         release-6
apb_clk   FF      36.9 / 39.0      50.2 / 52.3      8.44         release-6
========  ======  ===============  ===============  ===========  =========

Power
-----

Sign-off's power check gives the block's power at TT (0.70 V, 25 C) in
``func`` mode on the testbench's workload run. Over the 4,291 ns that it
counts, the NPU sends four channels a cycle and the coder is always ready,
with ``core_clk`` at 0.909 ns and ``apb_clk`` at 10 ns. The activity comes
from a simulation without cell delays, so glitch power is left out. Every
SRAM counts at its Liberty power plus the power that the specification gives
it for IR analysis (3 mW per 256x128, 2 mW per 256x64 or 64x256, 1 mW per
128x64), 44.0 mW over the 19 macros. The SRAM figures, and therefore the
total, are estimates.

By class, in mW:

=============================  =======  =========
Class                          Power    Run
=============================  =======  =========
Clock network                  4.62     release-6
Registers                      6.02     release-6
Combinational logic            8.61     release-6
SRAMs                          69.45    release-6
Total                          88.70    release-6
=============================  =======  =========

Of the total, the Liberty gives 32.95 mW of internal power, 9.21 mW of
switching power and 2.53 mW of leakage, and the SRAMs' specified power adds
44.00 mW. The workload's energy is 380.6 nJ (release-6).

``make power-breakdown`` sums sign-off's instance power by unit. A cell
counts in the unit of its instance name. A synthesized gate, which keeps no
module name, counts in the unit of the nearest register or SRAM that it
feeds, and a clock buffer behind a clock gate counts in the gate's unit, so
the clock trunk ahead of the gates counts in the top level. The standard
cells of each unit are summed into one row, in mW:

==========================  ========  =========  =======  ======  =========
Unit                        Internal  Switching  Leakage  Total   Run
==========================  ========  =========  =======  ======  =========
``u_context_mac``           2.431     1.786      0.050    4.266   release-6
``u_anchor_store``          1.553     0.812      0.007    2.371   release-6
``u_tile_buffer``           0.667     1.563      0.001    2.232   release-6
top level, clock trunk      0.742     0.940      0.004    1.687   release-6
``u_coder_tx``              0.973     0.463      0.001    1.439   release-6
``u_weight_store``          0.565     0.584      0.003    1.151   release-6
``g_lane[1].u_quant_lane``  0.664     0.413      0.002    1.079   release-6
``g_lane[0].u_quant_lane``  0.662     0.408      0.002    1.072   release-6
``g_lane[3].u_quant_lane``  0.669     0.370      0.002    1.040   release-6
``u_npu_rx``                0.696     0.292      0.001    0.989   release-6
``g_lane[2].u_quant_lane``  0.630     0.354      0.002    0.985   release-6
``u_sequencer``             0.190     0.082      0.000    0.272   release-6
``u_regfile``               0.217     0.003      0.003    0.225   release-6
spare cells                 0.171     0.000      0.000    0.171   release-6
``g_lane[3].u_cdf_table``   0.016     0.060      0.000    0.076   release-6
``g_lane[2].u_cdf_table``   0.014     0.052      0.000    0.066   release-6
``g_lane[1].u_cdf_table``   0.012     0.043      0.000    0.055   release-6
``g_lane[0].u_cdf_table``   0.012     0.039      0.001    0.052   release-6
``u_apb_slave``             0.011     0.000      0.000    0.011   release-6
``u_core_reset``            0.006     0.000      0.000    0.006   release-6
``u_readback_gate``         0.001     0.000      0.000    0.001   release-6
``u_apb_reset``             0.001     0.000      0.000    0.001   release-6
Standard cells              10.903    8.264      0.079    19.247  release-6
==========================  ========  =========  =======  ======  =========

The SRAMs, in mW:

==========================  ======  ========  =========  ======  =========
Unit                        Macros  Liberty   Specified  Total   Run
==========================  ======  ========  =========  ======  =========
``u_tile_buffer``           8       11.564    16.0       27.564  release-6
``g_lane[3].u_cdf_table``   2       3.069     6.0        9.069   release-6
``g_lane[2].u_cdf_table``   2       3.057     6.0        9.057   release-6
``g_lane[0].u_cdf_table``   2       3.043     6.0        9.043   release-6
``g_lane[1].u_cdf_table``   2       3.013     6.0        9.013   release-6
``u_anchor_store``          2       1.563     2.0        3.563   release-6
``u_weight_store``          1       0.140     2.0        2.140   release-6
SRAMs                       19      25.449    44.0       69.449  release-6
==========================  ======  ========  =========  ======  =========

The spare cells draw 0.171 mW because their 124 flops hang on the
``core_clk`` tree.

The workload runs the engine at its full rate with no stall at the coder
port, so the chip should budget about 88.7 mW at TT for each engine that
streams, or about 710 mW for all eight. Of that, 44 mW is the SRAM power
that the specification gives for IR analysis rather than a measured figure.
Power at SS and FF, and on other workloads, was not measured.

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
VDD    24      9.488 to 259.488, every 50 um   14.672 to 164.672, every 50 um  release-6
VSS    15      34.488 to 234.488, every 50 um  39.672 to 139.672, every 50 um  release-6
=====  ======  ==============================  ==============================  =========

The grid and its feed points are those of release 1.3, and release-6's feed
point list is the same as release-5's. Every IR figure in these notes comes
from the static ``ir`` check of release-6's own sign-off, which ran on the
final database with every supply pin on its net (grid check 7 of 7) and
passed on both rails.

The analysis takes the block's power at TT on the workload run and holds
every feed point of a rail at the ideal supply of 0.7 V. Each point's current
is the sum of the branch currents that leave its node in the analysis, added
up for these notes from the branch currents that the check wrote. Each rail
sums to 126.7 mA, which is 88.7 mW at 0.7 V. The SRAM power is only what
the macros' Liberty and the specified SRAM powers give, so the currents are
estimates.

VDD currents in mA, run release-6:

=======  =====  ======  =======  =======  =======  =======
y \\ x   9.488  59.488  109.488  159.488  209.488  259.488
=======  =====  ======  =======  =======  =======  =======
164.672  5.47   7.46    4.94     4.73     6.10     2.51
114.672  2.93   6.18    5.33     5.53     6.78     3.64
64.672   3.61   6.39    5.98     5.88     6.88     3.74
14.672   5.59   7.69    5.77     4.97     6.19     2.42
=======  =====  ======  =======  =======  =======  =======

VSS currents in mA, run release-6:

=======  ======  ======  =======  =======  =======
y \\ x   34.488  84.488  134.488  184.488  234.488
=======  ======  ======  =======  =======  =======
139.672  10.92   9.98    6.75     10.04    7.84
89.672   7.19    6.79    6.47     7.09     6.66
39.672   11.72   11.44   7.27     9.25     7.30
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
VDD    21.0 mV              15.0 mV, 2.15%   south tile-buffer SRAM                            release-6
                                             ``u_tile_buffer.g_bank[1].g_group[1].u_hyper``
                                             at (81.8, 23.328)
VSS    21.0 mV              18.3 mV, 2.62%   south-west tile-buffer SRAM                       release-6
                                             ``u_tile_buffer.g_bank[1].g_group[0].u_latent``
                                             at (11.6, 22.944)
=====  ===================  ===============  ================================================  =========

Both rails are inside the share, with 6.0 mV to spare on ``VDD`` and 2.7 mV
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
   and with ``DISCARD`` set if a core reset caught the NPU in the middle of a
   tile. The loader then drops the rest of that tile and counts it in
   ``DROP_COUNT``. After a halt without a core reset, a beat kept at the halt
   starts the next tile, so ``DISCARD`` is 0.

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

Every flop of the logic is on a scan chain. The SRAM contents and the 124
spare flops (section Spare cells and metal revisions) are on none. The block
has eight chains with their own ports. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``apb_clk``, so the chip's test
controller must shift chain 7 on ``apb_clk``. No chain crosses between the
clocks, and none needs a lockup latch at the block's boundary.

The scan flop (SDFH) has only an inverted output, so each flop inverts and a
chain of odd length inverts from ``scan_in`` to ``scan_out``. The pattern
tool must be told which chains invert. The lengths come from the flow's
stitch report, and the scan shift simulation on the final netlist of
release-6 passed every chain with them. The ``scan_in`` and ``scan_out`` pins
are those of the pin plan (section Pins).

=====  ========  =====  =======  =============  ==============  =========
Chain  Clock     Flops  Inverts  ``scan_in`` x  ``scan_out`` x  Run
=====  ========  =====  =======  =============  ==============  =========
0      core_clk  775    yes      37.068         68.652          release-6
1      core_clk  775    yes      70.284         78.828          release-6
2      core_clk  775    yes      87.660         95.340          release-6
3      core_clk  775    yes      96.204         105.036         release-6
4      core_clk  775    yes      106.284        117.420         release-6
5      core_clk  774    no       117.708        129.708         release-6
6      core_clk  774    no       167.532        253.548         release-6
7      apb_clk   90     no       132.108        151.596         release-6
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
release-6, from ``make spare-reach`` on its routed block.

There are 62 clusters of 14 cells, so 868 spares, and 8 revision partners, 876
cells in all or 2.09% of the standard cells. Each cluster holds two SDFHx1
flops, one XNOR2x1, AOI21x1, OAI21x1 and NOR2x1, two NAND2x1, a BUFx2, a
BUFx4f, an INVx1, an INVx3 and a tie-low and a tie-high cell, in two adjacent
rows. The spares are named ``spare_cNN_<kind>_<n>`` (``spare_c07_nand2_1``),
and each cluster's inputs are tied to its net ``spare_cNN_low``. Cluster
centres are listed in ``build/flow/reports/spare_clusters.txt`` and drawn in
black in the README's picture. The placed block has 49,899 instances with the
spares and 49,023 without (40,996 logic cells, 8,008 taps and 19 macros; fill
not counted).

Every logic cell lies within 25 um of a cluster (centre to centre). The
worst distance is 24.0 um and the 95th percentile 13.9 um. The south and
north rows west of the CDF columns now take a lattice point in every gap
between the edge macros, which gives the pin channel east of the bank 1
group 1 hyperprior macro a cluster of its own. ``make spare-reach`` writes
the figures by unit (``build/flow/reports/spare_reach.txt``) and fails if a
spare has moved, changed master or orientation, or gone since the floorplan.
In release-6 none had.

The spare flops hang on the ``core_clk`` tree, with their scan enable and
scan input tied low, so they belong to no chain and a metal change that uses
one needs no clock wiring. A change that needs an ``apb_clk`` flop must move
the flop's clock pin to an ``apb_clk`` net. The spares are timed as sinks
with constant data and do not appear in the timing models.

The low byte of ``ID`` reads 0x01 in the base. Each bit comes from its own
tie cell (``u_regfile.g_revision[N].u_revision_tie``), and a tie of the
other value (``spare_revisionN``) stands beside it. All sixteen stand in one
row at x 122.6 to 125.2 um, y 118.8 um, next to cluster ``spare_c46``. A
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
on release 1.3 (``runs/trial-1.rst``). On release 1.4 the same change
passed its sign-off in run trial-4 (``runs/trial-4.rst``): base layers,
placement, ports, pins, pin order and outline unchanged, no cell added,
removed, moved or resized, 31 nets routed again, and setup and hold as the
base's within 0.5 ps. Its first ECO build, in trial-3, had failed sign-off's
routing check on one corner spacing marker of a new net
(``runs/trial-3.rst``); the stage now checks the routing after the splice
and routes such a net again around the spot.

Open items at hand-off
----------------------

Release-6 signs off in both modes, with no routing violation and every
supply pin on its net. These items still reach the chip:

- The pins are those of release 1.3 in layer, size and place (section Pins),
  so a chip floorplan made for the release 1.3 abstract keeps its pin
  connections. The abstract's obstructions reach 0.186 um further north than
  in release 1.3 (section Outline and stack). A chip floorplan made for
  release 1.2's abstract must take the new one, since the pins moved along
  their edges and ``npu_tlast``, ``npu_tready``, ``npu_tvalid`` and
  ``cdr_last`` went from M6 to M4 in release 1.3.
- The ports with the least setup slack at SS are the output ``cdr_data[2]``,
  from ``u_coder_tx.cdr_data[2]``, with 17.6 ps, and the input ``cdr_ready``
  into ``u_coder_tx.stall`` with 21.4 ps (sign-off of release-6). Both
  budgets count from the mean register arrival (see Port budgets and the
  reference pin), so a chip clock that shortens them by more than that at SS
  fails these paths. The block's own worst setup path at SS holds by
  15.3 ps.
- The SRAM macros have only a typical timing view, derated by 10%. Every
  path through an SRAM, and the SRAM part of the power and IR figures, are
  estimates.
- In ``shift`` mode, OpenSTA with the kit's Liberty does not time the
  registers behind the clock gates when ``scan_en`` is held at 1 (section
  Constraints). Sign-off times them; a chip that times the hand-off ``shift``
  SDC in OpenSTA with the kit's Liberty does not.
- Each input's ``max_transition`` is the transition that the SDC's BUFx4
  driver gives, 5.6 to 34.3 ps over the corners (release-6). A chip that
  drives a pin more slowly must time that port from the block's netlist.
- Sign-off's DRC check ran on sampled windows of the die. Release-6's own
  draw covered 98 of its 486 windows with no marker beyond a stock block's.
  The ten further draws of run drc-coverage (``runs/drc-coverage.rst``) were
  made on the layout of release-2 and release-4, which release-6 does not
  share, so the other 388 windows of release-6's die have not been checked
  by the deck.

The block also misses two clock targets of the plan (own clock report of
release-6):

- Register skew of ``core_clk`` is 87.4 ps at SS against 30 ps.
- 11 of the 19 SRAM clock pins lead the register mean at SS by less than
  40 ps or by more than 60 ps. Six of the eight CDF macros lead by 23.4 to
  30.4 ps and the bank 1 anchor macro by 0.4 ps, while the four tile-buffer
  macros of bank 0 lead by 71.3 to 73.0 ps. The weight macro, which missed
  in release-5, leads by 46.0 ps.

Setup and hold pass at every corner in both modes with these leads and this
skew, and the port registers stay within sign-off's port skew limit of
45.45 ps (35.8 ps at SS). The two misses stay inside the block and are in the
README's table of results.

The ECO has an optional clock balance (``ECO_CLOCK_BALANCE=1``) that pads
early register groups and early SRAM clocks with buffers on the extracted
arrivals. It is off by default and was off in release-6, so the hand-off
views contain no such pads. Run release-3 built the block with it and did
not sign off (one hold miss of 2.2 ps at SS). Its clock figures (42.0 ps of
register skew at SS, six SRAM leads over 60 ps) therefore do not describe the
hand-off views. The run record "Clock balance on the extracted layout" gives
the details.

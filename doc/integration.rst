Gherla-EPQ integration notes
============================

``gherla_epq`` is the entropy-parameter quantization engine of one compute
cluster, and the chip holds eight of them. It takes latent tiles from the
cluster's NPU on an AXI4-Stream port at its west edge, hands 192-bit beats to
the range coder at its east edge, and is programmed over APB at its south
edge. It is hardened flat in ASAP7 on the chip's M1-M7 stack, with 19 SRAM
macros inside.

Every measured figure below names its run in the last column of its table or
in the sentence that gives it. The figures come from run release-4, the build
of release 1.2: one ``make signoff SIGNOFF_ARGS=--record`` of commit e74035a
from an empty build folder, which gave SIGNOFF PASS in both modes with 27
checks passing; the release run of sign-off, with the lock and the record,
passed 29 (``runs/release-4.rst``). Its layout is that of release-2, the
build of release 1.1: the final database, netlist, DEF and abstract are byte
for byte the same files, and the GDS differs only in the dates written into
its headers. The hand-off views are those of release-4, and the items that
still reach the chip are listed at the end. The pin map, the abstract's
figures and the clock driver figures were read for these notes from the
routed database, the views and the sign-off outputs of release-2, without a
flow run of their own; release-4's database is the same file. The IR drop and
the feed currents come from the static IR check of release-2's sign-off;
release-4's IR check wrote the same current and voltage files.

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
and the models give ``VDD`` and ``VSS`` as pg_pins (release-2, the same
layout as release-4). ``make check-views``, part of ``make signoff``, holds
the abstract, the models and the SDCs to the routed block and to the rules
of the sections Constraints and Timing model below, and compares each SDC's
timing in a timer of its own. It passed in release-4 with no miss.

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
M6     12%    11.63%           9.51%            release-4
M7     20%    19.58%           16.02%           release-4
=====  =====  ===============  ===============  =========

Outline and stack
-----------------

In release-2 the outline is 268.92 x 179.28 um, and the core is 262.44 x
174.96 um with its lower-left corner at (3.24, 2.16) um. Every coordinate in
these notes is in um from the lower-left corner of the outline, with the block
placed in R0.

Nothing of the block lies above M7 in the GDS or the abstract (stack check of
release-2). The block is built on the installed kit's technology with M8, M9
and their vias removed by a build-time script, which changes nothing else, so
the kit's decks apply as shipped.

Signals route on M2 to M7, and the block's grid shares M6 and M7 with them.
The abstract obstructs M1 to M7 over the outline, so chip routes must go
around the block. In release-2 the obstructions end at y = 178.601 um, 0.679
um short of the north edge, and the chip should keep that strip clear too.

Pins
----

Pins stand on three edges, and the north edge has none. They abut the
outline. In release-2 the pins on M4 are 0.084 um deep and 0.024 um wide,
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
``npu_tdata``       in   M4     121   54.540  67.500  release-2
``npu_tdata``       in   M6     7     67.728  69.264  release-2
``npu_tlast``       in   M6     1     90.768          release-2
``npu_tready``      out  M6     1     91.408          release-2
``npu_tvalid``      in   M6     1     91.664          release-2
==================  ===  =====  ====  ======  ======  =========

In release-2 the M6 bits of ``npu_tdata`` are 24, 23, 21, 19, 17, 10 and 7.

East edge (x = 268.92), 195 pins, places along y:

==================  ===  =====  ====  ======  =======  =========
Port                Dir  Layer  Pins  From    To       Run
==================  ===  =====  ====  ======  =======  =========
``cdr_data``        out  M6     63    43.024  99.344   release-2
``cdr_data``        out  M4     129   45.516  108.588  release-2
``cdr_ready``       in   M4     1     89.292           release-2
``cdr_valid``       out  M4     1     89.580           release-2
``cdr_last``        out  M6     1     89.616           release-2
==================  ===  =====  ====  ======  =======  =========

In release-2 the M6 bits of ``cdr_data`` are [184:181], [179:177],
[166:150], [132:128], [119:111], 88, [80:77], 51, [48:40], [31:29], [7:4] and
[2:0].

South edge (y = 0), 103 pins, all on M5, places along x:

=====================  ===  ====  ========  =======  =========
Port                   Dir  Pins  From      To       Run
=====================  ===  ====  ========  =======  =========
``apb_paddr[1:0]``     in   2     2.028     2.124    release-2
``scan_en``            in   1     26.028             release-2
``scan_in[7:0]``       in   8     see Scan           release-2
``scan_out[7:0]``      out  8     see Scan           release-2
``apb_pwdata[31:0]``   in   32    118.188   139.884  release-2
``apb_paddr[11:2]``    in   10    126.924   130.956  release-2
``apb_pwrite``         in   1     131.244            release-2
``apb_rst_n``          in   1     132.588            release-2
``core_rst_n``         in   1     133.452            release-2
``irq``                out  1     133.548            release-2
``core_clk``           in   1     134.460            release-2
``apb_psel``           in   1     134.700            release-2
``apb_pready``         out  1     135.276            release-2
``apb_clk``            in   1     136.380            release-2
``apb_pslverr``        out  1     136.428            release-2
``apb_penable``        in   1     136.716            release-2
``apb_prdata[31:0]``   out  32    137.004   149.100  release-2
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
core_clk  SS      5,423      288.7  309.2  349.7  61.0   40.4       release-4
core_clk  TT      5,423      216.2  233.2  266.6  50.4   32.8       release-4
core_clk  FF      5,423      174.5  190.7  220.4  45.9   28.2       release-4
apb_clk   SS      90         76.8   81.7   86.8   10.0   5.1        release-4
apb_clk   TT      90         56.7   62.1   67.3   10.6   5.4        release-4
apb_clk   FF      90         45.8   51.5   56.8   11.0   5.7        release-4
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
(at SS, 309.2 ps for the ``core_clk`` reference and 81.6 ps for the
``apb_clk`` reference). A budget therefore counts from the moment the clock
edge reaches the block's registers, not from the edge at the block's clock
pin. At SS, for example, an ``npu_`` input with its 364 ps budget must be
stable at the pin 364 ps after the edge reaches the registers, which is
673.2 ps after the edge at the input of the assumed driver of ``core_clk``.

For the chip this means:

- The chip's registers that talk to the block should see each edge when the
  block's registers do. The chip's tree should reach the block's clock pin
  earlier than those registers by the mean arrival, which a tree builder takes
  as the insertion delay of a macro clock pin.
- Any difference between the arrival at a chip register and the block's mean
  shortens that port's budget for setup or for hold, depending on its sign.
- The mean changes with the corner (309.2, 233.2 and 190.7 ps on
  ``core_clk``). A chip tree balanced at SS keeps the balance at TT and FF
  only as far as its own delays scale with the block's.

The reference pins differ by corner but not by mode. Each hand-off SDC names
them in its header and in every port delay; sign-off chose the same pins in
both modes:

======  ======================================================  ===========================================  =========
Corner  ``core_clk``                                            ``apb_clk``                                  Run
======  ======================================================  ===========================================  =========
SS      ``u_weight_store.group1_weights[214]$_DFF_P_/CLK``      ``u_apb_slave.prdata[8]$_DFFE_PP_/CLK``      release-4
TT      ``u_regfile.weight_staging_q[162]$_DFFE_PP_/CLK``       ``u_apb_slave.prdata[8]$_DFFE_PP_/CLK``      release-4
FF      ``u_regfile.weight_staging_q[168]$_DFFE_PP_/CLK``       ``u_apb_slave.prdata[10]$_DFFE_PP_/CLK``     release-4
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
func   SS      +0.989       +0.989           +0.989           +15.903     +15.903         +15.903         release-4
func   TT      +93.290      +93.290          +93.290          +10.905     +10.905         +10.905         release-4
func   FF      +143.594     +143.594         +143.594         +3.998      +3.998          +3.998          release-4
shift  SS      +655.448     +655.448         +655.448         +26.788     +26.788         +15.903         release-4
shift  TT      +738.437     +738.437         +738.437         +14.094     +14.094         +10.905         release-4
shift  FF      +785.476     +785.476         +785.476         +6.080      +6.080          +3.998          release-4
=====  ======  ===========  ===============  ===============  ==========  ==============  ==============  =========

The hand-off SDCs agree with the flow to 0.000 ps in every figure. In
``shift`` mode both read more hold slack than sign-off. With ``scan_en`` held
at 1, OpenSTA passes no rising edge through a clock gate of the kit's
Liberty, whose clock arc carries the condition ``(ENA) + (!ENA * SE)``, so
the registers behind the gates are not timed in ``shift`` mode by the flow,
by the comparison, or by a chip that times the hand-off SDC in OpenSTA with
the kit's Liberty (for example, ``u_weight_store.group1_weights[214]`` has no
path). Sign-off reads a copy of the kit's sequential Liberty without that
condition and times them; its figures are the block's ``shift`` timing. A
chip timer that passes the clock through the held-open gates should read
sign-off's figures.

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

At SS, ``scan_en`` must be stable 1,656.5 ps before the rising edge of
``core_clk`` at the block's pin and stay 252.8 ps after it, and 1,281.7 ps
before the rising edge of ``apb_clk`` (the larger of rise and fall, release-4);
the test controller must allow for that when it switches between shift and
capture.

There is no combinational arc in either model, since no input reaches an
output without a register. ``VDD`` and ``VSS`` are pg_pins with a voltage map
at the corner's voltage.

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
SS       11.6 to 34.8 ps              88.64 to 91.97 fF              release-4
TT       7.4 to 23.8 ps               88.64 to 91.97 fF              release-4
FF       5.6 to 17.9 ps               88.64 to 91.97 fF              release-4
=======  ===========================  =============================  =========

``write_timing_model`` writes each setup and hold value as one number, taken
at the input transition of its session. The flow writes each model twice,
with 0 ps at every input and with every input at its limit, and keeps the
larger of the two values of every setup and hold, so that each check holds
for any transition up to the limit. The other arcs (clock to output, clock
tree paths) are those at the limit; between 0 ps and the limit they differ
by at most 9.2, 5.9 and 4.0 ps at SS, TT and FF (a minimum clock tree path),
and the checks by at most 4.4, 2.5 and 1.6 ps (``model_<mode>_<corner>.txt``
in the views, release-4). A chip that drives an input
more slowly than its limit must time that port from the block's netlist.

Resets in the model
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``apb_rst_n`` have no timing arc in either model: they are
asynchronous inputs, and each passes a two-flop synchronizer in its own clock
domain before it acts (section Resets). The block's own constraint on them is
in the hand-off SDC: ``set_max_delay 909 -ignore_clock_latency`` from the pin
to the first synchronizer stage, with no hold check. That bound lies inside
the block and is held by its sign-off (release-4). The chip needs no recovery
or removal check at the block's pin; it must meet each reset's minimum
assertion length (section Resets).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Power. The files carry no power tables. The block's power is 95.5 mW at TT
  on the workload run (release-4 sign-off), 69.5 mW of it in the SRAMs.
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
core_clk  SS      238.9 / 252.7    350.2 / 374.7    6.50         release-4
core_clk  TT      176.6 / 183.2    266.6 / 281.6    6.68         release-4
core_clk  FF      141.6 / 145.2    222.1 / 236.6    6.96         release-4
apb_clk   SS      64.2 / 67.9      80.0 / 84.4      8.05         release-4
apb_clk   TT      48.7 / 51.9      63.5 / 68.0      8.23         release-4
apb_clk   FF      40.2 / 42.6      54.4 / 58.7      8.51         release-4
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
VDD    24      9.488 to 259.488, every 50 um   14.672 to 164.672, every 50 um  release-2
VSS    15      34.488 to 234.488, every 50 um  39.672 to 139.672, every 50 um  release-2
=====  ======  ==============================  ==============================  =========

Every IR figure in these notes comes from the static ``ir`` check of
release-2's own sign-off, which ran on the final database with every supply
pin on its net (grid check 7 of 7) and passed on both rails.

The analysis takes the block's power at TT on the workload run and holds
every feed point of a rail at the ideal supply of 0.7 V. Each point's current
is the sum of the branch currents that leave its node in the analysis. Each
rail sums to 136.4 mA, which is 95.5 mW at 0.7 V. The SRAM power is only what
the macros' Liberty and the specified SRAM powers give, so the currents are
estimates.

VDD currents in mA, run release-2:

=======  =====  ======  =======  =======  =======  =======
y \\ x   9.488  59.488  109.488  159.488  209.488  259.488
=======  =====  ======  =======  =======  =======  =======
164.672  5.63   8.20    5.96     5.08     6.17     2.52
114.672  3.16   7.43    6.81     5.93     6.87     3.65
64.672   3.97   7.14    7.08     6.12     6.99     3.75
14.672   5.61   8.09    6.33     5.20     6.26     2.47
=======  =====  ======  =======  =======  =======  =======

VSS currents in mA, run release-2:

=======  ======  ======  =======  =======  =======
y \\ x   34.488  84.488  134.488  184.488  234.488
=======  ======  ======  =======  =======  =======
139.672  11.68   11.70   7.76     10.40    7.87
89.672   8.03    8.24    7.49     7.21     6.78
39.672   12.12   12.44   7.87     9.42     7.45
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
VDD    21.0 mV              17.4 mV, 2.48%   ``scan_out[2]`` output buffer and hold buffer     release-2
                                             ``hold9162``, which share the node at
                                             (92.691, 2.43)
VSS    21.0 mV              18.8 mV, 2.68%   south-west tile-buffer SRAM at (11.6, 22.944)     release-2
=====  ===================  ===============  ================================================  =========

Both rails are inside the share, with 3.6 mV to spare on ``VDD`` and 2.2 mV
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

Every flop of the block is a scan flop, and the SRAM contents are on no
chain. The block has eight chains with their own ports. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``apb_clk``, so the chip's test
controller must shift chain 7 on ``apb_clk``. No chain crosses between the
clocks, and none needs a lockup latch at the block's boundary.

The scan flop (SDFH) has only an inverted output, so each flop inverts and a
chain of odd length inverts from ``scan_in`` to ``scan_out``. The pattern
tool must be told which chains invert. The lengths come from the flow's
stitch report, and the scan shift simulation on the final netlist of
release-2 passed every chain with them.

=====  ========  =====  =======  =============  ==============  =========
Chain  Clock     Flops  Inverts  ``scan_in`` x  ``scan_out`` x  Run
=====  ========  =====  =======  =============  ==============  =========
0      core_clk  775    yes      31.596         69.132          release-4
1      core_clk  775    yes      69.324         82.764          release-4
2      core_clk  775    yes      92.364         93.708          release-4
3      core_clk  775    yes      96.396         103.020         release-4
4      core_clk  775    yes      105.804        117.228         release-4
5      core_clk  774    no       117.036        126.828         release-4
6      core_clk  774    no       165.516        253.644         release-4
7      apb_clk   90     no       125.964        149.292         release-4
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

Open items at hand-off
----------------------

Release-4 signs off in both modes, with no routing violation and every
supply pin on its net. These items still reach the chip:

- Setup at SS holds by only 1.0 ps, on ``cdr_ready`` into
  ``u_coder_tx.stall``. The budget of ``cdr_ready`` counts from the mean
  register arrival (see Port budgets and the reference pin), so a chip clock
  that shortens it by more than 1.0 ps at SS fails this path.
- The SRAM macros have only a typical timing view, derated by 10%. Every
  path through an SRAM, and the SRAM part of the power and IR figures, are
  estimates.
- In ``shift`` mode, OpenSTA with the kit's Liberty does not time the
  registers behind the clock gates when ``scan_en`` is held at 1 (section
  Constraints). Sign-off times them; a chip that times the hand-off ``shift``
  SDC in OpenSTA with the kit's Liberty does not.
- Each input's ``max_transition`` is the transition that the SDC's BUFx4
  driver gives, 5.6 to 34.8 ps over the corners. A chip that drives a pin
  more slowly must time that port from the block's netlist.
- Sign-off's DRC check ran on sampled windows of the die. Eleven draws
  (release-4's own and ten seeds) covered 276 of its 486 windows with
  no marker beyond a stock block's (``runs/drc-coverage.rst``); the rest of
  the die has not been checked by the deck.

The block also misses two clock targets of the plan (own clock report of
release-4):

- Register skew of ``core_clk`` is 61.0 ps at SS against 30 ps.
- 12 of the 19 SRAM clock pins lead the register mean at SS by less than
  40 ps, and none by more than 60 ps. The eight CDF macros lead by 23.5 to
  37.0 ps and the four tile-buffer macros of bank 1 by 29.9 to 30.4 ps.

Setup and hold pass at every corner in both modes with these leads and this
skew, and the port registers stay within sign-off's port skew limit of
45.45 ps (40.4 ps at SS). The two misses stay inside the block and are in the
README's table of results.

The ECO has an optional clock balance (``ECO_CLOCK_BALANCE=1``) that pads
early register groups and early SRAM clocks with buffers on the extracted
arrivals. It is off by default and was off in release-4, so the hand-off
views contain no such pads. Run release-3 built the block with it and did
not sign off (one hold miss of 2.2 ps at SS). Its clock figures (42.0 ps of
register skew at SS, six SRAM leads over 60 ps) therefore do not describe the
hand-off views. The run record "Clock balance on the extracted layout" gives
the details.

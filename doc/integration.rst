Gherla-EPQ integration notes
============================

``gherla_epq`` is the entropy-parameter quantization engine of one compute
cluster, and the chip holds eight of them. It takes latent tiles from the
cluster's NPU on an AXI4-Stream port at its west edge, hands 192-bit beats to
the range coder at its east edge, and is programmed over APB at its south
edge. It is hardened flat in ASAP7 on the chip's M1-M7 stack, with 19 SRAM
macros inside.

Every measured figure below names its run in the last column of its table or
in the sentence that gives it. The figures come from run release-2, the
signed-off build. It was built from an empty build folder, at commit fdaddc2
through detailed routing and at commit 928fd2f from the ECO on. Its
``make signoff`` gave SIGNOFF PASS in both modes with 27 checks passing, and
the release run of sign-off, with the lock and the record, passed 29. The
hand-off views are those of release-2, and the items that still reach the
chip are listed at the end. The pin map, the abstract's figures, the reference
pins and the clock driver figures were read for these notes from the routed
database, the views and the sign-off outputs of release-2, without a new flow
run. The IR drop and the feed currents come from the static IR check of
release-2's own sign-off.

Hand-off views
--------------

``make views`` writes every view from the final routed database of the block.

==============  ======================  =========================================
View            Format                  Content
==============  ======================  =========================================
layout          GDS                     M1 to M7 only. The SRAMs are empty
                                        cells, because the kit has no layout for
                                        them.
abstract        LEF                     outline, signal pins on M4, M5 and M6,
                                        supply pins on every M6 and M7 strap,
                                        obstructions on M1 to M7
netlist         Verilog                 final netlist with the scan chains
                                        stitched, without fill and tap cells
placement       DEF                     the routed block
timing model    Liberty, one a corner   ``slow`` (SS, 0.63 V, 100 C),
                                        ``typical`` (TT, 0.70 V, 25 C) and
                                        ``fast`` (FF, 0.77 V, 0 C), ``func``
                                        mode only
parasitics      SPEF, one a corner      the same extraction in every corner,
                                        because the kit has one set of rules
constraints     SDC, ``func`` and       the block's own clocks, port budgets
                ``shift``               and exceptions
==============  ======================  =========================================

The SRAM macros have only a typical timing view, which the block's timing
derates by 10%. Figures that rest on it are estimates.

In release-2 every M6 and M7 strap of the grid is 0.544 um wide. The abstract gives ``VDD``
supply pins on 10 M6 and 36 M7 straps and ``VSS`` on 19 M6 and 37 M7 straps,
and the models give ``VDD`` and ``VSS`` as pg_pins. ``make check-views``, part
of ``make signoff``, holds the abstract and the models to the routed block,
and it passed in release-2 with no miss.

The block's SDC files source the sign-off tool's port-budget script
(``/opt/signoff/sdc.tcl``) to find the reference pin of each clock (see
Clocks). A tool that reads them outside this flow needs that file.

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
M6     12%    11.63%           9.51%            release-2
M7     20%    19.58%           16.02%           release-2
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
core_clk  SS      5,423      288.7  309.2  349.7  61.0   40.4       release-2
core_clk  TT      5,423      216.2  233.2  266.6  50.4   32.8       release-2
core_clk  FF      5,423      174.5  190.7  220.4  45.9   28.2       release-2
apb_clk   SS      90         76.8   81.7   86.8   10.0   5.1        release-2
apb_clk   TT      90         56.7   62.1   67.3   10.6   5.4        release-2
apb_clk   FF      90         45.8   51.5   56.8   11.0   5.7        release-2
========  ======  =========  =====  =====  =====  =====  =========  =========

The register skew of ``core_clk`` misses the block's own 30 ps target at SS.
That miss stays inside the block, since the port registers sit within the
port skew above.

Port budgets and the reference pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are given in the interface document, section Port timing.
The block's SDC sets each input and output delay with ``-reference_pin`` on
one register clock pin of its clock. At each corner that script picks
a register whose arrival is nearest the mean of the table above (at SS in
release-2, 309.2 ps for the ``core_clk`` reference and 81.6 ps for the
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

The reference pins that sign-off used in release-2:

======  ======================================================  ===========================================  =========
Corner  ``core_clk``                                            ``apb_clk``                                  Run
======  ======================================================  ===========================================  =========
SS      ``u_weight_store.group1_weights[214]$_DFF_P_/CLK``      ``u_apb_slave.prdata[8]$_DFFE_PP_/CLK``      release-2
TT      ``u_regfile.weight_staging_q[162]$_DFFE_PP_/CLK``       ``u_apb_slave.prdata[8]$_DFFE_PP_/CLK``      release-2
FF      ``u_regfile.weight_staging_q[168]$_DFFE_PP_/CLK``       ``u_apb_slave.prdata[10]$_DFFE_PP_/CLK``     release-2
======  ======================================================  ===========================================  =========

Timing model
------------

The Liberty models are written by OpenROAD's ``write_timing_model`` on the
final database with its extracted parasitics, one session a corner, in the
``func`` mode. They are meant for the chip's own static timing, with the
block as one cell. Every arc counts from the clock at the block's pin, so chip
timing with the model needs no port budget.

The model contains these arcs:

- Setup and hold to the rising edge of the port's clock for every data input.
  ``scan_in[7]`` is on ``apb_clk`` with chain 7, and the other scan inputs
  are on ``core_clk``.
- Clock to output on the rising edge for every output.
- A setup arc without hold for ``core_rst_n`` and ``apb_rst_n``. It comes
  from the SDC's bound on the reset pins, not from a synchronous use.
- A min and a max clock tree path on ``core_clk`` and ``apb_clk``.

There is no combinational arc, since no input reaches an output without a
register. ``VDD`` and ``VSS`` are pg_pins with a voltage map at the corner's
voltage. ``scan_en`` and ``apb_paddr[1:0]`` have no arc, because ``scan_en``
is held at 0 in ``func`` and the two address bits are not read.

The model leaves out the following, and the chip must cover each some other
way:

- Power. The files carry no power tables. The block's power is 95.5 mW at TT
  on the workload run (release-2 sign-off), 69.5 mW of it in the SRAMs.
- The ``shift`` mode. Shift timing across the block needs the block's
  netlist, parasitics and ``shift`` SDC.
- Paths inside the block. They are the block's own sign-off, and its SRAM
  paths are estimates, because the SRAM timing comes from typical-only views
  derated by 10%.
- Source latency. It is set to 0 before the model is written, because
  ``write_timing_model`` would count it into every arc. The chip adds its own.
- Input drivers. The model is written from the ``func`` SDC without its
  BUFx4 driving cell, which would also be counted into every arc. The chip's
  own drivers are timed by the chip.
- Limits on slew and load at the pins. None are written.
- The asynchronous nature of the resets. Chip timing should not hold the
  resets to the setup arc as if they were synchronous, because each passes a
  two-flop synchronizer inside the block.

The clock tree paths of the model are measured from the block's pin without
an input driver and with the SDC's derates. They differ from the means of the
clock table, which are midpoints and include the BUFx4 driver. On the
release-2 database at SS that driver moves the earliest ``core_clk``
register arrival by 14.9 ps and the latest by 17.7 ps, and those of
``apb_clk`` by 16.0 and 18.2 ps.

Tree paths in ps (rise / fall), capacitance in fF:

========  ======  ===============  ===============  ===========  =========
Clock     Corner  Min tree path    Max tree path    Capacitance  Run
========  ======  ===============  ===============  ===========  =========
core_clk  SS      230.8 / 243.9    342.2 / 365.9    6.50         release-2
core_clk  TT      171.8 / 177.4    261.9 / 275.9    6.68         release-2
core_clk  FF      138.5 / 141.2    219.2 / 232.7    6.96         release-2
apb_clk   SS      56.9 / 58.7      73.0 / 75.6      8.05         release-2
apb_clk   TT      44.6 / 46.0      59.6 / 62.5      8.23         release-2
apb_clk   FF      37.9 / 39.1      52.4 / 55.4      8.51         release-2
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
0      core_clk  775    yes      31.596         69.132          release-2
1      core_clk  775    yes      69.324         82.764          release-2
2      core_clk  775    yes      92.364         93.708          release-2
3      core_clk  775    yes      96.396         103.020         release-2
4      core_clk  775    yes      105.804        117.228         release-2
5      core_clk  774    no       117.036        126.828         release-2
6      core_clk  774    no       165.516        253.644         release-2
7      apb_clk   90     no       125.964        149.292         release-2
=====  ========  =====  =======  =============  ==============  =========

The ``shift`` SDC runs both clocks at 10 ns, holds ``scan_en`` at 1 and gives
every data port 4 ns each way against the mean arrival of its own clock. In
``func`` ``scan_en`` is held at 0, and the scan ports keep the budgets of the
interface document, section Port timing. ``scan_en`` also drives the test
enable of every clock gate.

Neither mode times ``scan_en`` itself, because each holds it constant. The
test controller must let it settle across the block before the next clock
edge after it changes, and that settling time is not measured. There is no
capture mode, so capture at the functional clock rate is not timed beyond
the ``func`` mode.

Open items at hand-off
----------------------

Release-2 signs off in both modes, with no routing violation and every
supply pin on its net. These items of release-2 still reach the chip:

- Setup at SS holds by only 1.0 ps, on ``cdr_ready`` into
  ``u_coder_tx.stall``. The budget of ``cdr_ready`` counts from the mean
  register arrival (see Port budgets and the reference pin), so a chip clock
  that shortens it by more than 1.0 ps at SS fails this path.
- The SRAM macros have only a typical timing view, derated by 10%. Every
  path through an SRAM, and the SRAM part of the power and IR figures, are
  estimates.

The block also misses two clock targets of the plan (own clock report of
release-2):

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
arrivals. It is off by default and was off in release-2, so the hand-off
views contain no such pads. Run release-3 built the block with it and did
not sign off (one hold miss of 2.2 ps at SS). Its clock figures (42.0 ps of
register skew at SS, six SRAM leads over 60 ps) therefore do not describe the
hand-off views. The run record "Clock balance on the extracted layout" gives
the details.

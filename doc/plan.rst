Gherla-EPQ design plan
======================

Gherla-EPQ quantizes the entropy parameters of one 16x16 latent tile for the
range coder. The NPU streams eight channels of a tile into one bank of a
ping-pong tile buffer while the engine processes the tile in the other bank.
The engine runs two passes over one pipeline, four lanes wide, and hands one
48-bit result per lane and cycle to the coder. The block is hardened flat as
``gherla_epq`` in ASAP7 on the reduced M1-M7 stack, at 1.1 GHz in the slow
corner.

This document is the specification. The ports, registers, handshakes and
resets are specified in the Gherla-EPQ interface document.

Function
--------

A tile is 256 positions (row ``r`` and column ``c``, 0 to 15) of eight
channels. The channels form two groups of four (group 0 holds channels 0 to 3
of the octet, group 1 channels 4 to 7). Lane ``k`` of the pipeline always
serves channel ``k`` of the group in its slot.

- Positions with ``(r + c)`` even are anchors, the others non-anchors. Each
  kind has 128 positions.
- Pass one visits the anchors in raster order, and group 0 then group 1 at
  each position. It quantizes each anchor against its hyperprior mean alone
  and stores its reconstruction as INT8 in the anchor bank of the tile.
- Pass two visits the non-anchors in the same order. The four neighbours of a
  non-anchor (north, south, west and east) are anchors. Their reconstructions
  feed the context convolution, whose two terms adjust the mean and the
  log-scale before the element is quantized. A neighbour outside the tile
  reads as zero.
- Both passes look up the start and frequency of the element's symbol in the
  CDF table of its lane and send them with the residual to the coder.

A tile therefore takes 512 issue slots (256 in each pass) and gives 512 coder
beats in issue order.

Number formats
--------------

All fields are two's complement unless marked unsigned. ``Qm.f`` has ``f``
fraction bits.

========================  =======  ========  ==================================
Quantity                  Bits     Format    Meaning of one LSB
========================  =======  ========  ==================================
latent ``y``              16       Q7.8      1/256
mean ``mu``               8        Q5.2      1/4
log-scale ``s``           8        unsigned  1/4 of one scale step (UQ6.2)
context weight ``w``      8        INT8      integer
anchor reconstruction     8        INT8      1 (integer latent units)
adjusted mean             10       Q7.2      1/4
scale index               6        unsigned  one scale step
residual ``q``            16       integer   1
symbol                    5        unsigned  code, see below
========================  =======  ========  ==================================

Arithmetic
----------

Every shift below is arithmetic and rounds toward minus infinity. ``sat_n``
clamps to the ``n``-bit two's complement range.

Context terms (pass two). With the neighbours ``a_N``, ``a_S``, ``a_W``,
``a_E`` and the channel's eight weights (four for the mean, four for the
scale)::

    sum_mu = w_mu_N*a_N + w_mu_S*a_S + w_mu_W*a_W + w_mu_E*a_E    (18 bits)
    sum_s  = w_s_N*a_N  + w_s_S*a_S  + w_s_W*a_W  + w_s_E*a_E     (18 bits)
    ctx_mu = sum_mu >>> 4                                         (14 bits)
    ctx_s  = sum_s  >>> 4                                         (14 bits)

In pass one both context terms are zero.

Adjusted parameters::

    mu_adj = sat_10(mu + ctx_mu)                 Q7.2
    s_adj  = s + ctx_s                           exact, 15 bits signed
    index  = clamp(s_adj >>> 2, 0, 63)

The two fraction bits of the log-scale are dropped by the shift, and the
integer part is clamped to the 64 table rows.

Residual and symbol::

    d      = y - (mu_adj << 6)                   Q8.8, 17 bits
    q      = (d + 128) >>> 8                     round half up
    symbol = q + 15   when -15 <= q <= 15
    symbol = 31       otherwise (escape)

The coder receives ``q`` as a 16-bit signed field. With the formats above
``|q| <= 256``, so the saturation to 16 bits that the coder port allows never
acts.

Anchor reconstruction (pass one), in integer latent units::

    a = sat_8(q + ((mu + 2) >>> 2))

This is ``q`` plus the mean rounded half up to an integer, clamped to INT8.
In pass one ``mu_adj`` equals ``mu``.

CDF table
---------

Each lane holds a copy of one table of 2,048 entries. An entry is 32 bits,
with the start in [15:0] and the frequency in [31:16], and is addressed by
``{index[5:0], symbol[4:0]}``. Each copy spans two fakeram_256x128 macros.

- ``index[5]`` selects the macro (0 or 1) of the lane.
- The macro word address is ``{index[4:0], symbol[4:2]}``.
- ``symbol[1:0]`` selects the entry in the 128-bit word, entry ``e`` at bits
  ``[32e+31:32e]``.

Software writes the table by word. The 9-bit table word number is
``{index[5:0], symbol[4:2]}``, so its bit 8 is the macro select. One word
write reaches the same word of all four lanes' copies.

Context weights
---------------

The weight macro (fakeram7_64x256) holds 64 words of four channels. Word
``2*o + g`` holds group ``g`` of octet ``o``, so 32 octets cover 256 channels.
In a word, lane ``k`` occupies bits ``[64k+63:64k]``, and in that field weight
``j`` is at bits ``[8j+7:8j]``:

===  ==========
j    weight
===  ==========
0    ``w_mu_N``
1    ``w_mu_S``
2    ``w_mu_W``
3    ``w_mu_E``
4    ``w_s_N``
5    ``w_s_S``
6    ``w_s_W``
7    ``w_s_E``
===  ==========

Both words of the tile's octet are read once a tile, during pass one, into
512 weight register bits that serve all of pass two.

Memories
--------

=================  ================  =====  ================================
Use                Macro             Count  Word
=================  ================  =====  ================================
tile latents       fakeram_256x64    4      4 x 16-bit latent, lane k at
                                            [16k+15:16k]
tile hyperprior    fakeram_256x64    4      means in [31:0] (lane k at
                                            [8k+7:8k]), log-scales in
                                            [63:32] (lane k at [8k+39:8k+32])
anchors            fakeram7_128x64   2      8 x INT8, channel c of the octet
                                            at [8c+7:8c]
context weights    fakeram7_64x256   1      see above
CDF tables         fakeram_256x128   8      see above
=================  ================  =====  ================================

The tile buffer has two banks. Each bank has a latent and a hyperprior macro
for each group, addressed by the position ``16*r + c``. The anchor macro of a
tile is addressed by the anchor number ``(16*r + c) >> 1`` (``8*r + c/2``
rounded down), which numbers the anchors in raster order. The two anchor
macros alternate by tile.

Every macro is single-port with a synchronous read. In the platform's models
``rd_out`` takes the addressed word at each clock edge with ``ce_in`` high and
becomes unknown at an edge with ``ce_in`` low, and a write returns the old
word. The project's macro models keep that read behaviour, and store the
written word as it is (the shipped fakeram models OR it into the old word).

Tile framing and the loader
---------------------------

A tile is the run of beats up to and including the beat with ``npu_tlast``.
The loader writes beat ``i`` (0 to 511) to position ``i >> 1`` of group
``i & 1`` in the bank that it fills. A tile is processed only if it has
exactly 512 beats. The loader counts the octet of each tile, and the tile
carries that octet to the engine.

The loader has three states.

- ``HALTED``. ``npu_tready`` is low from the edge after the loader halts (a
  beat transferred at that edge is kept for the next tile). This is the state
  after a core reset.
- ``RUN``. ``npu_tready`` is high while a bank is free. A 512th beat with
  ``npu_tlast`` commits the bank with its octet, and the octet then counts up,
  wrapping from ``CHANNELS/8 - 1`` to 0.
- ``DISCARD``. ``npu_tready`` is high and every beat is taken and discarded
  through the next beat with ``npu_tlast``.

A framing error drops the tile whole, sets the sticky ``FRAME_ERR`` event and
counts one dropped tile.

- ``npu_tlast`` on beat 1 to 511 (counting from 1): the tile ends there and
  the loader goes to ``HALTED``.
- Beat 512 without ``npu_tlast``: the loader goes to ``DISCARD`` and then to
  ``HALTED`` after the beat with ``npu_tlast``.

After a framing error or a core reset the loader cannot know which octet the
NPU sends next, so it waits in ``HALTED`` for software. Software stops the
NPU between tiles or lets it wait at ``npu_tready``, programs ``CHANNELS`` if
needed, and writes ``RESTART`` with the octet of the next tile. With
``RESTART.DISCARD`` set, the loader first discards the rest of a tile that the
NPU was sending (through its ``npu_tlast``), counts it as dropped without
setting ``FRAME_ERR``, and then runs. No tile is therefore processed with
another octet's weights. Software can also write ``STOP`` to make the loader
halt at the next tile boundary, for example to reload tables.

Pipeline and latency
--------------------

Cycle 0 is the clock edge at which the tile-buffer macro samples the read
address. Every stage ends in a register.

====  ==============================================================
Edge  Stage
====  ==============================================================
0     tile-buffer read issued (latent and hyperprior of one group)
1     macro output (218 ps clock-to-output)
2     tile data registered through the bank and group mux, MAC
      operands registered from the anchor window
3     32 products
4     eight four-term sums, shifted
5     adjusted mean and log-scale, saturated
6     residual, symbol, escape, scale index, CDF address register
7     CDF macro samples the address
8     CDF read and lane select registered (48-bit lane result)
9     output skid register drives ``cdr_data``
====  ==============================================================

The schedule takes 9 cycles against the limit of 11 from tile-buffer read to
the coder port. At the pins, a tile that finds the engine idle has its first
beat on ``cdr_data`` at the 11th ``core_clk`` edge after the transfer of its
512th beat (one edge to the loader, one to hand over the bank, nine through
the pipeline). Pass one uses the same stages with the context terms forced to
zero, so the latency does not depend on the pass. The anchor value leaves the
quantizer at edge 6, and the word of both groups is written at edge 7 of the
slot of group 1.

We placed the registers so that each cycle holds one step of the data path:

- The tile macros answer 218 ps after their clock, 240 ps with the 10% SRAM
  derate. The bank and group mux and the wire from the west group into the
  middle band therefore get a cycle of their own (edge 2).
- The products (edge 3) and their four-term sums (edge 4) are separate
  stages, and the adjusted mean and log-scale (edge 5) come before the
  residual and the scale index (edge 6), which both need them saturated.
- The CDF address register stands in its lane's channel and drives the
  lane's two macros a cycle later (edge 7). The read and the lane select take
  the next cycle (edge 8, see Timing budgets).
- The output register sits in the east strip (edge 9), so the coder port is
  driven by a register with no logic before the pin.

The 2 spare cycles are held for registers that placement may show to be
needed. Either one keeps the latency within the limit. The engine still issues
a slot a cycle, so the throughput does not change.

Stalls. ``cdr_ready`` drives only the two registers of the output skid and
its occupancy. The registered ``full`` of the skid is the stall, which stops
every stage in the next cycle through the stage clock gates. Each macro's
clock passes its own clock gate, which opens only in cycles in which the
macro's owner advances, so a stalled macro sees no edge and its ``rd_out``
holds the word of its last access. No macro output is used after an edge at
which its ``ce_in`` was low. A tile bank or anchor bank is released only after
its last read has been captured.

Two skid entries are enough. When ``cdr_ready`` is low at an edge, the beat
at the port stays and the beat that leaves the lane select at the same edge
takes the second entry. The stall is registered at that edge, and no stage
advances at the next one.

Throughput
----------

The engine issues one slot a cycle. The next tile starts in the slot after the
last slot of the current one when its bank is loaded. The context window for
pass two is filled during pass one on the anchor port's free cycles, so the
passes join without a bubble. A bank hand-over costs at most 4 cycles each
way, so a tile takes at most 520 cycles in steady state against the limit of
544.

The NPU side runs at the same rate. A tile is 512 beats and the loader takes
at most one a cycle, so filling a bank takes 512 cycles, as many as the engine
needs to process one. Neither side has cycles to spare, and the hand-overs
decide the tile period.

The passes join without a bubble for two reasons:

- Pass one writes the anchor port only in the slots of group 1, so every
  other cycle is free. Pass two starts on anchor rows 0 and 1, which pass one
  writes within its first 40 cycles, so they are read back into the window
  long before slot 256. In pass two the window loads the next anchor row
  (8 words) during the 16 slots of the current row.
- The weight registers and the window are refilled for the next tile only
  after the last element of the current tile has passed the stage that reads
  them (edge 3 for the weights, edge 2 for the window). The next tile's pass
  one has no use for either, so the wait costs no slot.

Each bank goes round the loader (512 cycles), the hand-over to the engine (at
most 4), the engine (512 slots) and the release back to the loader (at most 4,
which includes capturing its last read). The two banks take turns. If tile
``k`` starts in the engine at cycle ``E(k)``, then::

    E(k+1) - E(k) <= max(512, 1032 - (E(k) - E(k-1))) <= 520

With hand-overs of exactly 4 cycles and an empty start, the spacing
alternates between 512 and 520 cycles, a mean of 516. The coder is always
ready in the workload run and the latency is fixed, so the ``cdr_last``
transfers are spaced the same way, and the run reports the largest spacing.

=====================================  ======
Item                                   Cycles
=====================================  ======
slots of a tile                        512
hand-over from loader to engine        4
release from engine to loader          4
largest spacing of consecutive tiles   520
limit                                  544
margin                                 24
=====================================  ======

Units and cell estimate
-----------------------

Every unit is one module in its own file. The planned figures are estimates
before scan, clock tree, hold and repair buffers and taps, which bring the
placed count near 48,000 instances. The last column is the hierarchical
synthesis of the RTL at commit 08d1d64 (``make synth-units``, recorded in
``runs/synthesis.rst``). Each count includes the unit's wrappers, with an SRAM
or a clock gate counted as one cell, and the total includes 1,134 cells of
top-level logic (mainly the table read-back register). The flat synthesis
that the flow uses gives 33,034 cells.

==========================  ====================================  ===========  ===========
Module                      Job                                   Planned      First
                                                                  cells        synthesis
==========================  ====================================  ===========  ===========
``epq_npu_rx``              AXI4-Stream slave with a registered   1,000        930
                            skid slice at the west edge, beat
                            counter, tile-buffer write steering,
                            framing checks
``epq_tile_buffer``         8 SRAM wrappers, bank ownership       900          721
                            between loader and engine, read mux
``epq_sequencer``           pass and position counters, bank      900          254
                            hand-over, weight fetch, stall and
                            clock-gate enables, tile counter
``epq_anchor_store``        2 anchor SRAM wrappers, word          3,500        4,294
                            assembly in pass one, row window for
                            pass two
``epq_weight_store``        weight SRAM wrapper, 512 weight       no separate  2,148
                            register bits                         estimate
``epq_context_mac``         32 INT8 multipliers, 8 four-term      13,000       16,500
                            sums, shift and saturate
``epq_quant_lane`` (x4)     mean and scale adjust, residual,      4 x 1,400    3,855
                            symbol with escape, scale index, CDF
                            address, lane select
``epq_cdf_table`` (x4)      2 CDF SRAM wrappers, shared           4 x 300      104
                            broadcast write
``epq_coder_tx``            two-entry output skid, stall          1,000        1,263
``epq_apb_slave``           APB3 completer, four-phase request    400          379
                            to the core domain
``epq_regfile``             registers, table and weight staging,  2,000        3,147
                            interrupt
wrappers                    ``epq_sram_*``, ``epq_clock_gate``,   no estimate  in units
                            ``epq_sync``, ``epq_reset_sync``
total of the estimates                                            29,500       34,739
==========================  ====================================  ===========  ===========

The lane count ``LANES`` (3 or 4) is the sizing parameter, and four lanes are
built. The per-lane units are the MAC array, the quantizer lanes, the CDF
wrappers and the coder skid, 20,800 planned cells with four lanes. Three lanes
would save about a quarter of them and two CDF macros (2,809 um2).

Three lanes cannot keep the four-channel slot. Two slots a group give 1,024
slots a tile and three a position give 768, against 683 at one element per
lane per cycle. The three-lane schedule is therefore channel-serial. Slot
``k`` carries elements ``3k`` to ``3k+2`` of the tile's position-major channel
stream (683 slots), a slot that straddles the two groups reads both groups'
macros, and the four CDF macro pairs become three.

==============================  ==================  ==========================
Figure                          Four lanes (built)  Three lanes
==============================  ==================  ==========================
slots a tile                    512                 683
multipliers                     32                  24
CDF macros                      8                   6
per-lane units, planned cells   20,800              about 15,600
cells at synthesis              34,739              about 29,300 (estimate)
placed instances after repair   see runs/           about 36,000 (estimate)
==============================  ==================  ==========================

We build three lanes only if that estimate comes nearer the planned 48,000
placed instances than four lanes do. The three-lane figure takes a quarter of
the MAC array (4,125 cells), one quantizer lane (964), one CDF wrapper (26) and
a quarter of the coder skid (316) off the four-lane synthesis, about 5,430
cells. Four lanes place at about 42,000 instances before the clock tree and
hold buffers, which bring them near 48,000, while three lanes would stay near
36,000. We therefore keep four lanes. The tile-cycle limit then follows at one
element per lane per cycle. Note that 683 slots cannot meet 544 cycles, so that
choice also restates the tile-cycle goal in the sign-off limits.

Timing budgets
--------------

The port budgets are given in the interface document, section Port timing.
They count from the mean clock arrival at the registers. Below we derive what
they leave inside the block at SS with 27 ps setup uncertainty.

East edge. The coder samples our fields 591 ps into the cycle and decodes its
ready just as late.

- Outputs keep 909 - 591 - 27 = 291 ps for the skid register's clock to
  output, one buffer and the wire to the pin. We estimate that path at about
  125 ps, and the rest covers the register's clock offset from the mean and the
  derates.
- ``cdr_ready`` keeps the same 291 ps for the wire from the pin, the fan-out
  to about 390 enables (two entries of 193 bits and the occupancy) and the
  setup of those flops. This is why ``cdr_ready`` reaches nothing but the
  skid, and the stall that the stages see is a register.

West edge. Inputs keep 909 - 364 - 27 = 518 ps from the pin to the skid
slice, and ``npu_tready`` keeps 909 - 409 - 27 = 473 ps from its register to
the pin. Both are comfortable because the slice stands at the pins.

CDF read and select. This is the tightest path inside the block. The SRAM
clock lead (see Clock tree) adds to the cycle.

======================================================  ======
Item                                                    ps
======================================================  ======
period                                                  909
setup uncertainty                                       -27
SRAM clock lead, least                                  +40
macro clock to output, 218 ps with 10% derate           -240
left for the wire from the pin edge, the 8-to-1 select  682
of 32 bits and the register's setup
======================================================  ======

The select inputs (``index[5]`` and ``symbol[1:0]``) come from registers, so
only the data path counts. The select stands in the channel next to the macro
pins. The 218 ps comes from a typical-only macro view, so this budget is an
estimate until the path is timed at SS.

Hold at the SRAM inputs. The macros need 50 ps of input hold, and with no
clock lead a register-to-macro path at FF is estimated to be about 25 ps
short. There are
2,106 such inputs (8 x 74 on the tile macros, 2 x 73 on the anchors, 264 on
the weights, 8 x 138 on the CDF tables). We therefore hang the SRAM clock pins
40 to 60 ps ahead of the register mean instead of buffering each input. The
lead costs the paths into the macros up to 60 ps, which leaves them
909 - 27 - 60 - 55 = 767 ps after the macros' setup with derate. The lead is
set at SS, and at FF the tree's delays and the lead are shorter, so the FF
hold report decides where a buffer is still needed. The broadcast table
write data are delayed once at each lane pair's staging register, ahead of the
fan-out.

Floorplan
---------

The outline is a 3:2 rectangle, longer east to west, at 52% utilization. The
cell area ``A`` of the scan netlist and the 19,130 um2 of macros fix the core
width ``W`` and height ``H``::

    W = 1.5 H
    W H = (A + 19130) / 0.52
    H = sqrt((A + 19130) / 0.78)

==================  =====  ==================  ======  =======
Macro               Count  Size (um)           Each    Total
                                               (um2)   (um2)
==================  =====  ==================  ======  =======
fakeram_256x64      8      16.72 x 42.0        702     5,618
fakeram7_128x64     2      16.72 x 21.6        361     722
fakeram7_64x256     1      33.25 x 46.8        1,556   1,556
fakeram_256x128     8      16.72 x 84.0        1,404   11,236
all                 19                                 19,132
==================  =====  ==================  ======  =======

We planned for 6,600 um2 of cells and show 30% either side. These are
planning figures, and the outline is fixed at RTL freeze from the measured
area.

======================================  ======  ======  ======
Figure (um or um2)                      -30%    plan    +30%
======================================  ======  ======  ======
cell area ``A``                         4,620   6,600   8,580
core area                               45,673  49,481  53,288
width ``W``                             261.7   272.4   282.7
height ``H``                            174.5   181.6   188.5
band between the tile rows, H - 84      90.5    97.6    104.5
CDF column gap, H - 168                 6.5     13.6    20.5
each of channels A and B                14.9    20.3    25.4
======================================  ======  ======  ======

Each 1,000 um2 of cells adds 3.5 um to ``H`` and 5.3 um to ``W``. The CDF
columns need ``H`` of at least 168 um, which holds down to 2,885 um2 of cells.
The channel width assumes the middle group ends at x = 150 um.

The outline was fixed at RTL freeze from the measured area. Synthesis gives
33,360 standard cells of 4,001.8 um2 and 19 macros of 19,132.2 um2 (run
synth at commit 08d1d64). The swap to scan flops at the floorplan brings the
cells to 4,819.2 um2, so

==========================  ========================
Figure                      Value at RTL freeze
==========================  ========================
cell area ``A`` (scan)      4,819.2 um2
macro area                  19,132.2 um2
core                        262.44 x 174.96 um (45,916.5 um2)
die                         268.92 x 179.28 um (48,212.0 um2)
utilization at floorplan    52.2%
==========================  ========================

The core edges are snapped to the placement grid, which leaves the ratio at
1.500 and the utilization 0.1 point above the target.

Macro pins all sit on one long edge of each macro on M4, on a 0.048 um pitch
that has no legal access when the macro is turned by 90 degrees. Macros are
therefore placed in R0, MY, MX or R180 only, stand in columns with their pin
edges facing a channel, and are flush with a core edge. Data flows west to
east.

- West group (x 0 to about 90 um). Bank 0 of the tile buffer is a row of four
  macros along the north edge and bank 1 a row along the south edge. In each
  row the latent and hyperprior macros of one group face each other across a
  10 um channel (MY, then R0). The band between the rows holds the NPU skid
  slice at the west pins, the write steering and the read mux.
- Middle (x 90 to about 150 um). The weight macro is flush north and the two
  anchor macros flush south, upright (R0 or MY), each with its pin edge facing
  a short vertical channel that opens into the band. The band holds the weight
  registers, the anchor window and the MAC array.
- East group (x 150 um to the edge). Each lane's two CDF macros stand in a
  column, one flush north and one flush south. Lanes 0 and 1 face channel A
  (MY, R0) and lanes 2 and 3 face channel B. The quantizer lanes and lane
  select sit in the channels. Lane results, MAC outputs and table data cross
  the columns on M5 to M7 over the macros, and the column gap is not relied on
  for routing.
- A 15 um strip on the east edge holds the output skid.

Pins are placed by group. The horizontal layers M4 and M6 serve the east and
west edges, and the vertical layer M5 the south edge. The block's boundary is
the chip's interface, so the pins keep the places of release 1.3 from one
release to the next. The flow reads them with the die and the rows from the
pin plan (``flow/pin_plan.def``, generated from that release's final
database) and places no pin of its own.

==========================================  =====  ======  ====
Pins                                        Edge   Layers  Count
==========================================  =====  ======  ====
``npu_``, opposite the middle band          west   M4, M6  131
``cdr_``                                    east   M4, M6  195
``apb_``, ``irq``, ``scan_``, clocks and    south  M5      103
resets, with the clocks at the centre
==========================================  =====  ======  ====

Signals route on M2 to M7, and nothing is drawn above M7.

Power grid
----------

The grid is built from the stack up:

- M1 and M2 rails along the rows.
- M5 stripes of 0.6 um, one of each rail every 2.7 um.
- M6 straps of 0.544 um: VSS every 10 um, VDD every 50/3 um, and two more
  VSS straps 2.5 um inside the south and north core edges (29 in all).
- M7 straps of 0.544 um, the two rails alternating, seven straps of each
  every 50 um (73 in all).
- Over the macros, the M5 stripes pick up the macros' M4 rails and join the
  M6 and M7 mesh.

The grid may take at most 12% of the M6 tracks and 20% of the M7 tracks. The
share of a layer is the track length that the grid takes over the layer's
whole track length in the core. A track is taken where a minimum-width wire
on it would overlap a grid shape or come closer to it than the spacing that
the layer's spacing table asks next to that shape's width. On M6 and M7 that
is 0.072 um next to any shape wider than 0.033 um, against a minimum spacing
of 0.032 um, and a signal wire on such a track would be a spacing violation.
``scripts/track_share.tcl`` measures the share this way and prints the
figure with the minimum spacing for comparison.

With a track pitch of 0.064 um and a 0.032 um wire, a strap of width w takes
the tracks that lie within w/2 + 0.088 um of its centre. M6 and M7 accept the
widths 0.032, 0.16, 0.288, 0.416 and 0.544 um:

==========  ===================  =======================  ======================
Strap (um)  Tracks, on a track   Tracks, between tracks   Metal per track (um)
==========  ===================  =======================  ======================
0.16        5                    6                        0.032
0.288       7                    8                        0.041
0.416       9                    10                       0.046
0.544       11                   12                       0.049
==========  ===================  =======================  ======================

Every M6 and M7 strap is therefore 0.544 um wide and snapped to a track.
Within the two shares this gives about the metal that the backend-3 grid had
(15.8 against 16.7 um of strap width across the core on M6, 39.7 against
39.9 um on M7), so the drop has to be cut on M5 and by where the straps go.

The feed points of one rail stand 50 um apart, and those of VSS 25 um off
those of VDD. Straps of the two rails that alternate at a pitch p meet the
feed points of both rails only when p is 50 um over an odd number (10, 50/3
or 50/7 um). M7 alternates at 50/7 um. At 10 um it would take about 14% of
the tracks, and a third strap every 10 um would take 21%. M6 cannot carry both
rails every 10 um (14.1%), so VSS, with 15 feed points to the 24 of VDD,
keeps a strap every 10 um and VDD gets one every 50/3 um. The two straps
that the share still allows go to VSS along the south and north edges,
beside the tile-buffer macros, which lie farthest from a VSS feed.

M5 has no share limit, but it carries vertical signal routing. The 0.6 um
stripes cut the routed drop by about 11% on VDD and 14% on VSS against
0.216 um ones (runs grid-1 and grid-3), and global route on the backend-3 placement with them ends
without overflow, with 22% of the remaining M5 capacity used. The shares
by both measures:

=====  ==============================  =========================
Layer  Share, width-dependent spacing  Share, minimum spacing
=====  ==============================  =========================
M5     55.96%                          48.92%
M6     11.63%                          9.51%
M7     19.58%                          16.02%
=====  ==============================  =========================

The chip feeds the block on our M7 straps at points on a 50 um square lattice
for each rail, with VSS offset by 25 um in both directions. The lattice is
centred on the core: the first VDD point lies half the remainder of the core
width (height) over 25 um from the west (south) core edge, snapped to the
M7 (M6) track grid, so that the last columns and rows stand near the east and
north edges. The chip must place the block so that its feed points land on
those points, which the flow writes out with the power grid. Those points are
the sources of the IR analysis, and the strap pitches put every one of them
on an M6 and M7 crossing of its own rail. The budget is 3% static drop on
each rail with the macro powers below.

================  =====  ========  ==========
Macro             Count  mW each   mW in all
================  =====  ========  ==========
fakeram_256x128   8      3         24
fakeram_256x64    8      2         16
fakeram7_64x256   1      2         2
fakeram7_128x64   2      1         2
================  =====  ========  ==========

Over half of the macro power sits in the east group, and over the macros only
M6 carries current east to west. A lattice taken from the core's south-west
corner would leave the east strip 47 um beyond the last VSS column at the
planned width of 272 um. Centring the lattice cuts the worst distance to
about 26 um at the placed width of 262.44 um (run flow-place-4).

We expect 2.45% (17.1 mV) on VDD and 2.62% (18.4 mV) on VSS at 94.7 mW. This
is sign-off's own IR analysis on the routed backend-3 block with its grid
replaced by this one (run grid-6). The worst VSS point is the south-west
tile-buffer macro, which reaches 31 um west of the first VSS feed column, and
the worst VDD point is a cell at the south edge near x = 93 um. The release
build places and routes with this grid, and its sign-off gives the figures of
record.

The grid has been set from measured drop maps twice. At placement
(run ir-place-1) the west group and the south anchor macros dropped 25 to
45 mV while the east edge held 15 to 16 mV, so the first plan's denser M6
near the east and west edges gave way to uniform M6 and 0.216 um M5 stripes
(``runs/ir-place.rst``). That grid signed off at 2.72% on VDD and 3.18% on
VSS in backend-3, and by the width-dependent spacing its straps took 12.84%
of the M6 tracks and 21.99% of the M7 tracks, over both limits. The present
grid is candidate grid-6 of ``runs/grid-study.rst``.

Clock tree
----------

``core_clk`` enters at the south centre and drives a placed trunk to four
branch points along the middle of the core (west group, middle, channel A,
channel B). The tree builder works below the branch points.

- Register skew is held under 30 ps at SS.
- The SRAM clock pins hang on the register tree after it is built, behind
  their own clock gates, and arrive 40 to 60 ps ahead of the register mean at
  SS. The lead covers the macros' input hold (see Timing budgets) and
  lengthens the CDF read cycle.
- The stage clock gates carry the stall, and each macro's gate opens only when
  its owner advances.

The ``apb_clk`` tree is local to the south edge, where the APB completer, its
synchronizers and the interrupt register sit.

The tree as built by ``flow/cts.tcl`` has these levels:

- A root buffer at the pin and a centre buffer on the middle line drive four
  branch buffers, one for each band (west group, middle, channel A, channel
  B). Each branch buffer drives a register buffer, whose net takes the clock
  gates, and below it a tap buffer, under which the tree builder builds the
  tree of the band's ungated registers. The tree builder also builds a tree
  below every stage gate.
- Right after the tree is built, every leaf net is cut into clusters at most
  20 um across with at most 16 registers. The largest cluster keeps the leaf
  driver, which moves onto it, and each other cluster gets a copy of the
  driver on the same input net. The global router keeps the clock layers
  (M4 to M7) only for nets between buffers, so this keeps the long reach off
  M2 and M3. Clock pin slew is then held to 60 ps at SS on placement
  estimates, by upsizing a leaf driver or a buffer next to far registers.
- The stage clock gates are hung on the band net whose arrival brings their
  registers nearest one target, the latest band mean, and a band whose
  ungated registers come early gets one more buffer ahead of its tap. The
  SRAM gates (ICGx5) are hung to lead the register mean by 50 ps. A gate
  that stays over 12 ps early gets a delay buffer ahead of its clock pin.

Each level of the trunk has its reason. The root buffer gives the port one
load and a sharp edge at the pin, which the chip drives like any input. The
centre buffer starts the four branches from one point of the middle line.
A branch buffer's net is where its band's SRAM gates hang. The register
buffer puts the registers one stage behind the SRAMs, which makes the SRAM
lead, and the tap buffer delays the ungated registers by about what a stage
gate delays its own, so that both meet one target. Delay buffers ahead of a
tap, and pad buffers ahead of a gate, are added only where a group comes
over 12 ps early. The first five levels drew 0.34 mW of release-5's 7.50 mW
of clock power (``runs/excerpts/release-5/power_breakdown.txt``, by level),
so release 1.4 keeps them and takes the power out of the leaf level (section
Power).

In release-2 the leaf step moved 65 drivers and copied 93, and the tree
stage ended with a register target of 322.3 ps at SS and SRAM leads of 35.8
to 55.6 ps on placement estimates (``runs/release-2.rst``). Once routed and
extracted, register skew at SS was 61.0 ps and 12 of the 19 SRAM leads lay
outside 40 to 60 ps (release-1: 82.6 ps, 6 leads). The registers of one leaf
net lie within 3 ps of each other; the spread is between leaf nets and gated
trees, which the tree stage balances on placement estimates and which
routing moves against each other by up to 20 ps.

The ECO can balance the tree again on the extracted arrivals
(``flow/clock_balance.tcl``, off by default, ``ECO_CLOCK_BALANCE=1``): each
group of registers on one clock net that is early against the latest gets
BUFx2 delay buffers ahead of its driver, round by round, and each SRAM that
leads by over 57 ps one ahead of its gate. On release-2's routed block it
brought the estimate to 21.5 ps, but the routed result was 42.0 ps with 6
SRAM leads above 60 ps (run release-3, ``runs/clock-balance.rst``), because
the rerouted clock nets that carry the new buffers moved the arrivals again.
A second pass on that routed block (``ECO_CLOCK_BALANCE=2``, probe
balance-2) reached 31.7 ps, with six SRAM leads still above 60 ps. The
plan's 30 ps and 40 to 60 ps stand, and are open.

Power
-----

The workload (``+test=workload``, four channels a cycle with the coder
always ready) sets the power budget: at most 90.9 mW at TT over the bench's
traffic window, which leaves the logic and clock at most 80% of what release
1.3 drew. The SRAMs dominate and are not touched here. Each is already
clocked only when its owner reads or writes it, and 44.0 mW of their 69.5 mW
in release-5 is the specified power per macro.

In release-5 the logic and clock drew 26.8 mW (``make power-breakdown`` on
sign-off's instance table, ``runs/excerpts/release-5/power_breakdown.txt``):

=====================================  ========  ======================================
Class                                  mW        Main part
=====================================  ========  ======================================
combinational logic                    11.57     context MAC 5.84
clock buffers                          7.50      leaf level 5.39, of 1,446 buffers
registers behind a stage gate          6.30      context MAC 1.38, anchor window 0.86
registers on the bare clock            1.27      register file 0.66, spare flops 0.17
clock gates                            0.18
=====================================  ========  ======================================

``make register-duty`` gives the share of the window in which each register
group loads a new value (``runs/excerpts/release-5/register_duty.txt``).
Every stage gate of the pipeline is open in all cycles of the workload,
because the coder never stalls it, so the stage gates save nothing here. Two
things were clocked for no use:

- The context multipliers' operands (``neighbors``, 128 bits, and
  ``weights``, 256 bits) and their 512 product bits loaded in 86% of the
  cycles, but pass one clears the context terms after the products. Their
  registers now sit behind gates that open only for pass-two slots
  (``u_anchor_store.u_operand_gate``, ``u_weight_store.u_operand_gate``,
  ``u_context_mac.u_product_gate``), so the multipliers' inputs hold through
  pass one and the 16,000 cells of the array do not switch then. The
  sequencer gives the stage-2 pass bit for the product gate.
- The register file's staging registers (320 bits) load only on APB writes to
  the data windows and were on the bare clock. They now have their own gate
  (``u_regfile.u_staging_gate``). The other rarely loaded registers of the
  register file are the endpoints or sources of the APB crossings and keep
  their enables, so that the crossings keep their checked structure.

The clock tree's leaf buffers drove 2/3 of its power. The tree builder and
the leaf step used BUFx12f for clusters of at most 16 registers, so the tree
stage now sets every buffer that drives registers to BUFx4 and lets the slew
repair grow those over 60 ps at SS. Making the buffers above them BUFx8 as
well saved another 0.33 mW on release-5's placement but added 9 ps of
insertion and 13 ps of setup loss before repair, so they keep the tree
builder's cell.

Vt mix
------

LVT gives the flops and clock buffers. Synthesis maps with LVT, RVT and SLVT
cells, and in practice most logic comes out RVT (54.7% of cells after repair
in flow-place-5, LVT 27.8%, SLVT 17.6%). SLVT is used on critical paths, at
most 35% of cells, and we aim under 30%. ``make check-slvt`` holds a database
to the limit.

Scan and modes
--------------

Every flop is a scan flop except the SRAM contents. The scan flop is SDFH,
which has only a QN output, so the chains invert.

- Chains 0 to 6 hold the ``core_clk`` flops, balanced by length and stitched
  by placement. Chain 7 holds the ``apb_clk`` flops.
- ``scan_en`` also drives the test enable of every clock gate.
- No chain ends on a synchronizer's first stage. No chain crosses between the
  clocks, so no lockup latch is needed.

=========  ===========  ==========  ==========
Mode       ``scan_en``  core_clk    apb_clk
=========  ===========  ==========  ==========
``func``   held at 0    0.909 ns    10 ns
``shift``  held at 1    10 ns       10 ns
=========  ===========  ==========  ==========

Spare cells and metal revisions
-------------------------------

Once the base layers are out, every change to the block is made in metal. The
base therefore carries spare cells for functional and timing fixes, and a
version byte that a metal change alone can move, so that software can tell a
metal revision from the base.

Spare clusters
~~~~~~~~~~~~~~

Every cluster holds the same 14 cells in two adjacent rows. The mix follows the
cell mix of the synthesized netlist (run release-5: 33,151 cells), with more
inverters and buffers than the netlist has, because a metal fix also needs them
to adapt polarity (the scan flop has only QN) and to drive new long nets.

=======================  ==================  =====  ==============================
Function                 Cell                Count  Share in the netlist
=======================  ==================  =====  ==============================
flip-flop                SDFHx1 (LVT)        2      16.6% flops
XNOR                     XNOR2x1             1      13.7% XOR and XNOR
AOI, OAI                 AOI21x1, OAI21x1    1 + 1  26.5% AO, OA, AOI, OAI and MAJ
NAND, NOR                NAND2x1, NOR2x1     2 + 1  22.7% NAND, NOR, AND and OR
buffer                   BUFx2, BUFx4f       1 + 1  5.4%
inverter                 INVx1, INVx3        1 + 1  14.9%
tie                      TIELOx1, TIEHIx1    1 + 1  inputs of the cluster
=======================  ==================  =====  ==============================

Logic spares are RVT, so they add little leakage, and the flops are the LVT
scan flop that the design uses. Every input is tied to the cluster's tie-low
cell, the outputs are left open, and the tie-high cell is spare as well. The
flops' clock pins are on the ``core_clk`` tree: with their clocks on a tie they
would be unclocked registers to the flow's timing and to sign-off, and on the
tree a metal change uses them without new clock wiring. Their scan enable and
scan input are tied low, so they are in no chain, and the chain lengths are
those of the design's own flops.

The clusters stand on a lattice. Six rows of points are 29.16 um apart, with
columns every 30 um west of the CDF columns, and the logic band between the
tile-buffer rows gets a second set of points at the centres of the lattice
cells. In the first and last rows, west of the CDF columns, the macros flush
with the core edge leave logic only in the gaps between them, so these rows
get one point on the centre line of each gap instead. Each CDF channel and
the coder strip gets a column of points on its centre line, and the gap
between the two halves of the CDF columns gets a point over each column. A
point moves to the nearest free two-row slot within 15 um, and is dropped if
there is none. A gap narrower than a cluster (the 5 um gaps between the bank 1
group 1 hyperprior and anchor bank 0 macros and between anchor bank 1 and the
first CDF column) thus sends its cluster just beyond the end of the anchor
macro. This gives 62 clusters, that is 868 spare cells, or about 2% of the
standard cells.

Every logic cell should lie within 25 um of a cluster. Release-5 had 61
clusters, because the rows then used the 30 um columns, and the gap east of
the bank 1 group 1 hyperprior macro had no point of its own: its 8 port and
hold buffers lay 26.5 to 27.3 um from a cluster
(``runs/excerpts/release-5/spare_reach.txt``). The present lattice, applied to
release-5's floorplan and measured against its final placement, puts every
logic cell within 24.0 um, and so does a placement of its own (run
spare-lattice-1).

The clusters are created and fixed (``FIRM``) at the floorplan, before global
placement. From the power grid stage on, every spare but the flops is kept
(``dont_touch``), so that no repair resizes, buffers or removes them or their
tie nets. The clock tree builder refuses a kept sink, so the flops are left
free, and their fixed place, constant inputs and open output give repair
nothing to change. Spare names begin with ``spare_``, as ``spare_c07_nand2_1``,
and each cluster's tie net is ``spare_cNN_low``.

Version byte
~~~~~~~~~~~~

The low byte of ``ID`` (0x01 in the base) is the metal revision. Each of its
bits comes from its own tie cell in the RTL (``epq_revision_tie``), so that
synthesis cannot fold the constant into the read path. The floorplan places a
partner tie of the other value beside each of the eight, named
``spare_revisionN``, and fixes all sixteen next to one cluster near the
register file. Each partner drives a net of its own without loads
(``spare_revisionN_out``), so that every tie of the pair is on a net in the
base. A metal revision swaps the two ties' nets: the partner takes the bit's
net, the RTL's tie takes the net without loads, and ``ID`` then reads the new
revision. No cell is connected or left open, so sign-off's frozen check, which
counts a cell only while one of its pins is on a net, sees no cell added or
removed. The kit's tie cells are named in the
RTL, as the clock gate is.

Verification plan
-----------------

The reference model (``model/epq_model.py``) is written from this document
alone. It covers the framing, the loader states, both passes, the CDF lookup
and the coder beats, bit for bit, and has unit tests of its own on
hand-worked cases (``model/test_epq_model.py``). Its generator
(``tests/cases/gen_golden.py``) writes the golden cases in
``tests/cases/golden/``. These are four tiles with ``CHANNELS`` = 16 and a
first octet of 1, so the octet wraps.

The self-checking testbench is written from this document and the interface
document, not from the RTL. It carries its own model of the
function and compares every coder beat, ``npu_tready``, every APB response
and ``irq``. It has eleven runs.

==================================  =============================================  ========
Run                                 Stimulus and checks                            Findings
==================================  =============================================  ========
``workload``                        at least six tiles, a beat offered every
                                    cycle, the coder always ready. It prints
                                    ``FIGURE tile_cycles N`` (limit 544) and
                                    gives the activity for power.
``stall_fixed``                     ``cdr_ready`` low for 1, 2 and 200 cycles,     R1
                                    starting at every slot phase across the
                                    pipeline and a bank hand-over
``stall_random``                    ``cdr_ready`` toggling every cycle, then       R1
                                    random gaps of 1 to 20 cycles, and random
                                    gaps in ``npu_tvalid``
``reset_core``                      core reset alone in mid-traffic and at every   R3, R4,
                                    cycle offset, no transfer after a port has     R5
                                    closed or before the logic has left reset,
                                    an access in the first cycle after, then
                                    ``RESTART`` with ``DISCARD``
``reset_apb``                       APB reset alone in mid-access and              R3
                                    mid-traffic, the engine running on, an
                                    access in the first cycle after
``reset_both``, all-ones start      both resets at their minimum lengths, alone,   R3
                                    together and in each cycle of an APB
                                    transfer, then every register read
``reset_both``, random start        as above from a random start state             R3
``framing``                         core reset after beats 1, 200 and 511,         R5
                                    ``npu_tlast`` at beat 300, none at beat 512,
                                    each with its recovery, and a core reset
                                    between two coder beats with the coder
                                    model reset too
``apb``                             every register, the access errors, ``W1C``,
                                    ``irq``, table and weight load and read-back,
                                    access while busy, ``CHANNELS``, ``RESTART``
                                    and ``STOP``
``edges``                           neighbours outside the tile, saturation of
                                    latent, mean, log-scale, adjusted mean and
                                    anchors, escapes, scale index at 0 and 63,
                                    octet wrap
``golden``                          the golden cases, beat by beat, which checks
                                    the testbench's model against the reference
                                    model
==================================  =============================================  ========

The findings column names the design review findings that each run covers
(Gherla-EPQ design review). The sign-off command repeats the runs on the
synthesized and final netlists and measures coverage and mutants on them,
against its own bars. A surviving mutant gets a better test. Short
simulations of our own complete the plan:

- a scan shift through every chain of the scan netlist,
- a four-state Icarus run in which no control output is unknown after reset,
- the latency of every slot of a tile, from its tile-buffer read to its coder
  beat (``make check-latency``),
- a core reset at each ``core_clk`` edge of an APB access
  (``make bench-reset-sweep``, ``tests/reset_sweep/epq_reset_sweep_tb.sv``).
  For an ``IRQ_ENABLE`` write, a read of entry 0 of a table word and a write
  of entry 3, which commits the word, ``core_rst_n`` falls at 32 successive
  ``core_clk`` offsets from the setup phase, so that its closing edge meets
  every phase of the handshake (Interface, Colliding requests, Core reset
  during an APB access). An access that ends before ``core_rst_n`` rises
  again must have its own response, and one that ends later must end with
  ``apb_pslverr`` and ``apb_prdata`` 0. After each reset ``IRQ_ENABLE``,
  ``TABLE_ADDR``, ``EVENTS`` and ``STATUS`` must read 0 and the table word
  must hold what it held before. The bench runs in ``make test``, not in
  sign-off, whose bench runs are those of the specification's testbench.
  A core side that keeps its handshake state through a core reset (the
  reset of ``epq_regfile``'s handshake state removed in a copy of the RTL)
  passes all eleven runs above, and this bench fails on it
  (``runs/reset-sweep.rst``).

The mutation run on commit a1b58fe's RTL met its bars and left four survivors.
We rebuilt each by hand and ran every bench run against it. None can be caught
by behaviour that this specification defines, so they stay listed here:

- ``epq_npu_rx`` beat count also advancing in ``DISCARD``. The count is back
  at 0 on the closing ``npu_tlast`` and reaches the tile buffer only with a
  write, which never happens in ``DISCARD``. A SymbiYosys comparison of the
  two loaders (k-induction, depth 8, run once on a scratch copy that is not
  kept) showed no difference at the outputs.
- Lane 3 CDF macro 0 also read when macro 1 is read. The extra read has the
  same address, and macro 0's output is used only after its own read.
- The core-side APB address register loading every cycle. The APB side holds
  the address for the whole handshake, so no access sees a difference.
- ``TILE_COUNT`` bit 13 losing its carry, which shows only after 8,192 tiles
  (about 4.2 million cycles), beyond the time budget of the bench.

The last one is caught outside sign-off. ``make bench-wrap``
(``tb/wrap/epq_wrap_tb.sv``) sends 65,540 tiles and 65,540 dropped tiles and
reads ``TILE_COUNT`` and ``DROP_COUNT`` on both sides of every carry. It
passes on the frozen RTL and fails on the bit 13 mutant at tile 8,192
(bench-wrap, ``runs/bench-wrap.rst``). It takes about 100 s, so it is not
one of the bench runs that sign-off repeats for every mutant, and sign-off
still lists the mutant as a survivor. Two more runs outside sign-off,
``make bench-stall-phase`` and ``make bench-halt``, cover a stall at every
beat phase and the ``npu_tready`` edges at a loader halt
(``runs/review-runs.rst``).

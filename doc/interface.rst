Gherla-EPQ interface
====================

This document gives what is seen at the ports and registers of
``gherla_epq``. Number formats, tile framing and the arithmetic are in the
Gherla-EPQ design plan.

Ports
-----

===================  =====  ======  ========  =====================================
Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  =====================================
``core_clk``         in     1       \-        engine clock, 1.1 GHz
``core_rst_n``       in     1       async     core reset, active low
``apb_clk``          in     1       \-        APB clock, 100 MHz
``apb_rst_n``        in     1       async     APB reset, active low
``npu_tvalid``       in     1       core_clk  NPU beat valid
``npu_tready``       out    1       core_clk  NPU beat ready
``npu_tdata``        in     128     core_clk  NPU beat
``npu_tlast``        in     1       core_clk  last beat of a tile
``cdr_valid``        out    1       core_clk  coder beat valid
``cdr_ready``        in     1       core_clk  coder ready
``cdr_data``         out    192     core_clk  coder beat, 48 bits a lane
``cdr_last``         out    1       core_clk  last beat of a tile
``apb_psel``         in     1       apb_clk   APB select
``apb_penable``      in     1       apb_clk   APB enable
``apb_pwrite``       in     1       apb_clk   APB write
``apb_paddr``        in     12      apb_clk   APB byte address
``apb_pwdata``       in     32      apb_clk   APB write data
``apb_prdata``       out    32      apb_clk   APB read data
``apb_pready``       out    1       apb_clk   APB ready
``apb_pslverr``      out    1       apb_clk   APB error
``irq``              out    1       apb_clk   interrupt, active-high level
``scan_en``          in     1       \-        scan shift enable, 0 in function
``scan_in``          in     8       chain     scan chain inputs
``scan_out``         out    8       chain     scan chain outputs
===================  =====  ======  ========  =====================================

Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``apb_clk``. In the
RTL ``scan_out`` is driven low and ``scan_in`` is not read, and the chains are
stitched in the layout. In function mode ``scan_out`` then carries the last
flop of each chain, so its value is not defined there.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, and every
minimum delay is 0. Each input, the clocks included, is driven by
``BUFx4_ASAP7_75t_L``, and each output drives 10 fF.

=================================  =====  =======  =======  ==================
Ports                              Mode   Input    Output   Clock
=================================  =====  =======  =======  ==================
``npu_*``                          func   364 ps   409 ps   ``core_clk``
``cdr_*``                          func   591 ps   591 ps   ``core_clk``
``apb_*``, ``irq``                 func   5 ns     5 ns     ``apb_clk``
``scan_in[6:0]``,                  func   300 ps   300 ps   ``core_clk``
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``    func   300 ps   300 ps   ``apb_clk``
every port                         shift  4 ns     4 ns     its clock at 10 ns
=================================  =====  =======  =======  ==================

``scan_en`` is held at 0 in func and at 1 in shift. ``core_rst_n`` and
``apb_rst_n`` are asynchronous, and their paths to the first stage of their
synchronizers are bounded by a maximum delay of 0.909 ns. The ``npu_`` ports
and the ``cdr_`` outputs are driven from, and captured by, registers next to
their edges, with no logic between the register and the pin. ``cdr_ready``
drives the enables of the output skid (design plan, section Timing budgets).
The margins that these budgets leave are derived in the design plan, section
Timing budgets.

NPU stream
----------

The stream follows AXI4-Stream. A beat is transferred at a rising edge of
``core_clk`` with ``npu_tvalid`` and ``npu_tready`` both high. The NPU must
keep ``npu_tvalid``, ``npu_tdata`` and ``npu_tlast`` steady from the cycle in
which ``npu_tvalid`` rises until the beat is transferred, and it may leave
gaps between beats. ``npu_tready`` comes from a register and does not wait
for ``npu_tvalid``. The block takes at most one beat a cycle.

===========  ==========================================
Bits         Field
===========  ==========================================
[63:0]       latents, lane k at [16k+15:16k] (Q7.8)
[95:64]      means, lane k at [8k+71:8k+64] (Q5.2)
[127:96]     log-scales, lane k at [8k+103:8k+96] (UQ6.2)
===========  ==========================================

Beats come position-major in raster order, group 0 then group 1, so beat
``i`` of a tile is position ``i >> 1`` of group ``i & 1``. A tile is 512 beats
and ``npu_tlast`` marks the last. ``npu_tready`` is low in ``HALTED``, in
``RUN`` while both banks hold tiles, and from the closing edge of a core reset
until the reset ends. While a ``STOP`` is pending, from the edge after the
transfer of the tile's 511th beat until its 512th is transferred,
``npu_tready`` is high in at most every other cycle, so that no beat of the
next tile is transferred behind the last one.

The stream pins are captured by registers with no logic in front of them, so
the loader sees a beat one cycle after it is transferred. The loader enters
``HALTED``, and ``npu_tready`` falls, at the first edge after the transfer of
the beat that halts it (the beat of a framing error, or the last beat of a
tile under a ``STOP`` that came too late for the rule above). One more beat
can therefore be transferred at that edge. That beat is kept, and it is the
first beat that the loader takes after ``RESTART``, so no beat of the stream
is lost. No further beat is transferred in ``HALTED``.

A first beat that finds both banks holding tiles waits until the engine frees
one, and the loader sees it only then. An ``npu_tlast`` on such a beat
therefore halts the loader at the edge after the bank is freed.

Coder port
----------

A beat is transferred at a rising edge of ``core_clk`` with ``cdr_valid`` and
``cdr_ready`` both high. Once ``cdr_valid`` is high it stays high, with
``cdr_data`` and ``cdr_last`` unchanged, until the beat is transferred, except
at a core reset. ``cdr_valid`` does not wait for ``cdr_ready``, and
``cdr_ready`` may change in any cycle. The coder may hold ``cdr_ready`` low for
any number of cycles, and the engine then stalls with no beat lost or
repeated.

===========  ==============================================
Bits         Field of lane k (base ``48k``)
===========  ==============================================
[15:0]       start of the symbol's CDF entry
[31:16]      frequency of the symbol's CDF entry
[47:32]      residual ``q``, signed
===========  ==============================================

The coder treats a residual outside -15 to 15 as the escape. The engine has
then already looked up the start and frequency of symbol 31. Beats leave in
issue order (pass one, then pass two), and ``cdr_last`` marks beat 512 of a
tile.

The coder must be reset together with ``core_rst_n``, and must discard any
tile that it has not received the ``cdr_last`` of. A core reset loses the
tiles in flight, and the next beat after it starts a new tile, so a coder that
kept its open tile would join the rest of the lost tile to the next one.

APB
---

The APB port is an APB3 completer in the ``apb_clk`` domain. Each access
crosses to ``core_clk`` with a four-phase handshake and is performed there
once, so ``apb_pready`` is low for a number of cycles that depends on both
clocks. ``apb_paddr[1:0]`` is ignored. ``apb_prdata`` is 0 with
``apb_pslverr``. An access with ``apb_pslverr`` has no effect, except one
answered so after a core reset, which may have taken effect before the reset.

An access starts with one setup cycle (``apb_psel`` high, ``apb_penable``
low), and its access phase (``apb_penable`` high) lasts until the rising edge
at which ``apb_pready`` is high. ``apb_prdata`` and ``apb_pslverr`` are valid
at that edge. The handshake behind it has four phases:

1. The completer raises its request at the ``apb_clk`` edge that samples the
   setup phase, or at the first later edge at which it is out of reset and
   sees the acknowledge low. It holds the address, data and direction steady
   while the request is high.
2. The core side sees the request through a two-flop synchronizer, performs
   the access once on its rising edge, and raises its acknowledge with the
   response held.
3. The completer sees the acknowledge through a two-flop synchronizer, ends
   the access with that response and drops its request.
4. The core side sees the request fall and drops its acknowledge.

The completer starts no new request until it has seen the acknowledge low.
The number of wait states therefore depends on the phase of the two clocks,
and it grows while the previous acknowledge is still high, while the core
side is in reset and after an APB reset (see Resets). Without a reset an
access has at most seven wait states, and most of the time goes to the
acknowledge's synchronizer, two or three ``apb_clk`` edges. Around a reset
their number has no bound, so the testbench must accept any number there.

An access ends with ``apb_pslverr`` when:

- its address is not in the register map;
- it writes a read-only register or reads a write-only one;
- it reaches a table or weight data register while the engine is not idle
  (idle: the loader is in ``HALTED`` and ``STATUS.ENGINE_BUSY`` is 0);
- it writes ``CHANNELS`` or ``RESTART`` with an illegal value or while the
  loader is not in ``HALTED``;
- it was already requested when the core left reset (see Resets).

Registers
---------

Offsets are byte addresses. Reset values are those after ``core_rst_n``.

======  ================  ======  ============  ====================================
Offset  Name              Access  Reset         Fields
======  ================  ======  ============  ====================================
0x000   ``ID``            RO      0x45505101    [31:8] block identifier, [7:0]
                                                metal revision (0x01 in the base)
0x004   ``CHANNELS``      RW      0             [8:0] channel count
0x008   ``RESTART``       WO      \-            [4:0] ``OCTET``, [8] ``DISCARD``
0x00C   ``STOP``          WO      \-            any value
0x010   ``STATUS``        RO      see fields    [1:0] ``LOADER``, [2]
                                                ``ENGINE_BUSY``, [3]
                                                ``STOP_PENDING``, [12:8]
                                                ``NEXT_OCTET``
0x014   ``EVENTS``        RW1C    0             [0] ``TILE_DONE``, [1]
                                                ``FRAME_ERR``, [2] ``HALT``
0x018   ``IRQ_ENABLE``    RW      0             [2:0], one bit an event
0x01C   ``TILE_COUNT``    RO      0             [15:0] tiles sent
0x020   ``DROP_COUNT``    RO      0             [15:0] tiles dropped
0x040   ``TABLE_ADDR``    RW      0             [8:0] ``WORD``, [13:12] ``LANE``
0x050   ``TABLE_DATA0``   RW      \-            entry 0 of the word
0x054   ``TABLE_DATA1``   RW      \-            entry 1
0x058   ``TABLE_DATA2``   RW      \-            entry 2
0x05C   ``TABLE_DATA3``   RW      \-            entry 3, commits the word
0x080   ``WEIGHT_ADDR``   RW      0             [5:0] ``WORD``
0x0A0   ``WEIGHT_DATA0``  RW      \-            bits [31:0] of the word
...     ...               ...     ...           ...
0x0BC   ``WEIGHT_DATA7``  RW      \-            bits [255:224], commits the word
======  ================  ======  ============  ====================================

Unused bits read as 0 and are ignored on writes.

``CHANNELS``
  The number of channels that the NPU cycles through, a multiple of 8 from 8
  to 256. Any other value is refused. The loader's octet wraps from
  ``CHANNELS/8 - 1`` to 0.

``RESTART``
  Moves the loader from ``HALTED`` to ``RUN``, or to ``DISCARD`` first when
  ``DISCARD`` is 1, with ``OCTET`` as the octet of the next tile. Refused when
  the loader is not in ``HALTED``, when ``CHANNELS`` is 0, or when ``OCTET``
  is not below ``CHANNELS/8``.

``STOP``
  The loader goes to ``HALTED`` at the next tile boundary: at once when it
  is in ``RUN`` and has taken no beat of a tile, else after the beat with
  ``npu_tlast`` (also in ``DISCARD``, which then ends in ``HALTED`` instead of
  ``RUN``). A ``STOP`` while in ``HALTED`` has no effect.

``STATUS``
  ``LOADER`` is 0 for ``HALTED``, 1 for ``RUN`` and 2 for ``DISCARD``.
  ``ENGINE_BUSY`` is 1 while a loaded tile waits, or any slot of a tile is in
  the pipeline or the output skid. ``STOP_PENDING`` is 1 from an accepted
  ``STOP`` until the loader is in ``HALTED``. ``NEXT_OCTET`` is the octet of
  the next tile that the loader will commit. Only a commit, which counts it
  up, and ``RESTART`` change it. A dropped tile and a ``CHANNELS`` write leave
  it. After a core reset ``LOADER`` is 0 and the other fields are 0.

``EVENTS``
  Sticky. ``TILE_DONE`` is set when the beat with ``cdr_last`` is
  transferred, ``FRAME_ERR`` on a framing error, and ``HALT`` when the loader
  enters ``HALTED`` from another state. Writing 1 to a bit clears it, and an
  event that meets its clear leaves the bit set (see Colliding requests).

``TILE_COUNT`` and ``DROP_COUNT``
  Both wrap at 16 bits. ``TILE_COUNT`` counts when the beat with ``cdr_last``
  is transferred. ``DROP_COUNT`` counts when a drop is recognised: at an early
  ``npu_tlast``, at a 512th beat without ``npu_tlast`` (``FRAME_ERR`` is set
  at that beat too), and at the ``npu_tlast`` that ends a discard after
  ``RESTART.DISCARD``.

``irq``
  High while ``EVENTS & IRQ_ENABLE`` is not 0, through a ``core_clk``
  register, a two-flop synchronizer and an ``apb_clk`` register. It rises and
  falls at the third or fourth ``apb_clk`` edge after the ``core_clk`` edge
  that follows the change.

Tables and weights
~~~~~~~~~~~~~~~~~~

``TABLE_DATA0`` to ``TABLE_DATA2`` write a 96-bit staging register. A write of
``TABLE_DATA3`` commits ``{TABLE_DATA3, staging}`` to word ``TABLE_ADDR.WORD``
of all four lanes' tables at once and then increments ``WORD`` (511 wraps to
0). A read of ``TABLE_DATAk`` returns entry ``k`` of word ``WORD`` of lane
``LANE``'s table, read from its macro, and a read of ``TABLE_DATA3``
increments ``WORD``. The weight registers work alike, with ``WEIGHT_DATA7`` as
the one that commits and increments.

Resets
------

Both resets are active low and asynchronous at the ports. Each passes a
two-flop synchronizer in its own clock domain and then acts synchronously.
Both clocks must run while either reset is asserted.

``core_rst_n`` alone
  Clears the loader (to ``HALTED``), the engine, the output skid, the
  registers and the core side of the APB handshake. ``npu_tready`` and
  ``cdr_valid`` fall at the third or fourth rising edge of ``core_clk`` after
  ``core_rst_n`` falls (the closing edge), the core side stops performing APB
  accesses at the same edge, and the rest of the domain is reset one edge
  later.
  After release the logic leaves reset first and the ports one edge later.
  The tiles in flight are lost, and the NPU is expected to keep sending (see
  ``RESTART.DISCARD``). The macros keep their contents, and the table and
  weight staging registers and the APB response registers are not reset. A
  request that is high when the core side leaves reset is answered with
  ``apb_pslverr`` and no effect, because it may have been performed before
  the reset. Minimum length: 64 ``core_clk`` cycles.

``apb_rst_n`` alone
  Clears the APB completer and ``irq``. Its synchronizers have no reset and are
  flushed by the clock while the reset is held. ``apb_pready``
  falls at the third or fourth rising edge of ``apb_clk`` after ``apb_rst_n``
  falls. An access in flight is abandoned, and its effect on the core side may
  or may not have taken place. After reset the completer waits until the
  acknowledge from the core side is low before it takes an access. The
  completer's address, data and direction registers are not reset and change
  only when it takes a new access, so a request that the core side sees late
  still carries its own address and data. This holds because the core side
  answers a request within about ten ``core_clk`` cycles, far inside the
  shortest APB reset. The engine keeps running. Minimum
  length: 4 ``apb_clk`` cycles.

Both together
  Each domain behaves as above. Because the core side's request
  synchronizer is not reset, a request left high by the APB side before its
  reset is answered with ``apb_pslverr`` once the core leaves reset, and the
  APB side waits for that acknowledge to fall.

The core side performs an access once, on the rising edge of the
synchronized request. It loads its response registers (read data and error)
only when it answers a new request, so an acknowledge that the APB side has
already sampled always returns its own response, even across a core reset.

Closing and opening
~~~~~~~~~~~~~~~~~~~

================  ===================  =========================  ==============================
Reset             Port                 Closed from                Open again
================  ===================  =========================  ==============================
``core_rst_n``    ``npu_tready``       third or fourth            after a ``RESTART`` is
                                       ``core_clk`` edge after    performed, because the loader
                                       the fall                   leaves reset in ``HALTED``
``core_rst_n``    ``cdr_valid``        third or fourth            when the first beat of a tile
                                       ``core_clk`` edge after    committed after the reset
                                       the fall                   reaches the output skid
``core_rst_n``    APB accesses         the same edge as           for requests that rise after
                                       ``npu_tready``             the core side has left reset
``apb_rst_n``     ``apb_pready``       third or fourth            when the APB side has left
                                       ``apb_clk`` edge after     reset and seen the acknowledge
                                       the fall                   low
================  ===================  =========================  ==============================

On release the logic leaves reset first and the port registers one edge
later. Every port then stays closed by function at first, because the loader
is in ``HALTED``, the engine is empty and no APB access is in flight. The
release edges therefore cannot be seen at the pins. A transfer can still
complete at the closing edge itself, because the port register falls only at
that edge. The testbench checks the closing edges, and that no transfer
completes after the closing edge until the logic behind the port has left
reset.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 64 ``core_clk`` cycles (58.2 ns).
The core domain alone is cleared within a few edges. The length is set by the
APB side's view of the handshake, because the core side must not leave reset
while the APB side may still hold a request that it has finished with or that
its own reset is about to clear.

- When ``apb_rst_n`` falls at the same time, the completer clears its request
  by the fifth ``apb_clk`` edge (at most 50 ns), and the core side's request
  synchronizer sees the fall within three ``core_clk`` edges (2.7 ns). The
  52.7 ns in all fit within the 58.2 ns of the core reset, so the core side
  leaves reset with the request low.
- With ``core_rst_n`` alone, an acknowledge that the APB side catches before
  it is cleared is followed by the fall of the request within four
  ``apb_clk`` edges, three to synchronize and one to end the access (40 ns).
  The core side sees the fall 2.7 ns later, also before it leaves reset.

``apb_rst_n`` must stay low for at least 4 ``apb_clk`` cycles (40 ns). Every
register of the APB side is cleared at a single edge. With 4 cycles low, the
synchronizer sees the reset at three edges or more, so the port and the rest
of the APB side are each held in reset for at least two edges. The request
falls at the first of them, and the core side drops its acknowledge within
four ``core_clk`` edges (3.6 ns), long before the APB side leaves reset.

Colliding requests
------------------

Where two requests can meet on one register, macro or port, the outcome is
given below. Where it depends on which request the core side sees first, each
outcome listed is allowed, and the testbench must accept either. The core
side performs one APB access at a time, so two APB accesses never meet. An
access is performed at one ``core_clk`` edge, and the rules below count from
that edge. That edge cannot be seen at the pins, so the testbench accepts
either outcome where a rule depends on it.

Registers
~~~~~~~~~

``EVENTS`` clear racing an event
  An event reaches ``EVENTS`` one ``core_clk`` edge after the transfer of the
  beat with ``cdr_last`` (``TILE_DONE``), one edge after the loader enters
  ``HALTED`` (``HALT``), and two edges after the transfer of the beat that
  shows a framing error (``FRAME_ERR``). For a beat that waited, ``FRAME_ERR``
  arrives three edges after the ``RESTART`` that takes a kept beat is
  performed, or two edges after the bank is freed (see NPU stream). An event
  that reaches the register at the edge at which the clear is performed, or
  later, leaves its bit set. One that reached it earlier is cleared with it.
  Software reads ``EVENTS`` and writes back the bits that it read as 1. An
  event of another kind is then never lost, while a second event of a kind
  already read merges with the first. ``irq`` falls at the third or fourth
  ``apb_clk`` edge after the ``core_clk`` edge that follows the clear, so it
  can still be high just after the write has ended.

``TILE_COUNT`` or ``DROP_COUNT`` read while it counts
  ``TILE_COUNT`` changes at the edge at which ``TILE_DONE`` reaches
  ``EVENTS``, and ``DROP_COUNT`` at the edge at which ``FRAME_ERR`` would for
  the same beat. A read performed at that edge returns the count before the
  change. Both counters can count at one edge, and each counts once. They have
  no clear. A core reset clears them, and a count that would reach them at the
  edge at which the logic enters reset is lost with it.

``CHANNELS`` or ``RESTART`` racing a halt
  Each is accepted only if the loader was in ``HALTED`` before the edge at
  which it is performed. One that meets the halt at that edge, or comes
  before it, ends with ``apb_pslverr`` and has no effect. Only ``RESTART``
  leaves ``HALTED``, so once a read of ``STATUS.LOADER`` has returned
  ``HALTED`` both are accepted with legal values. A ``CHANNELS`` write
  accepted while the engine still holds tiles does not change them, because
  each tile keeps the octet with which it was committed.

``RESTART`` while a tile is loading
  The loader is then in ``RUN`` or ``DISCARD``, so the access ends with
  ``apb_pslverr`` and has no effect. The loader's state and octet do not
  change.

``RESTART`` racing the NPU's last beat
  ``RESTART`` is performed only in ``HALTED``, where ``npu_tready`` is low
  and no beat moves other than the one kept at the halt, so the two never
  meet at the loader. A ``RESTART`` written soon after a ``STOP`` is refused
  if it is performed before the loader has reached ``HALTED``, as above.
  Software therefore waits for ``STATUS.LOADER`` to read ``HALTED``, or for
  ``EVENTS.HALT``, before it writes ``RESTART``. ``npu_tready`` rises after
  the ``RESTART`` is performed.

``STOP`` racing the NPU's last beat
  A tile is never cut. A beat counts as taken when it is transferred at the
  pins, and a beat transferred at the edge at which the ``STOP`` is performed
  counts as taken before it, because ``npu_tready`` was already high. A
  ``STOP`` performed at or before the edge of the tile's last beat halts the
  loader after that beat. A later one halts it at once if no beat of the next
  tile has been transferred, and otherwise after the next tile, even while
  that beat still waits for a free bank. Software reads
  ``STATUS.NEXT_OCTET`` to learn where the loader stopped.

``STOP`` meeting a halt for a framing error
  A ``STOP`` that is pending, or is performed, when the loader halts for a
  framing error merges with that halt. The loader halts once, ``HALT`` is set
  once and ``STOP_PENDING`` reads 0 in ``HALTED``. A ``STOP`` during the
  ``DISCARD`` that follows a missing ``npu_tlast`` only sets ``STOP_PENDING``,
  because that ``DISCARD`` ends in ``HALTED`` anyway.

Table or weight access while the engine is busy
  The access ends with ``apb_pslverr`` and has no effect. The staging
  registers, ``WORD`` and the macros are unchanged. An access performed at the
  edge at which ``ENGINE_BUSY`` falls is still refused. Idle cannot end under
  an access. In ``HALTED`` no tile is committed, so ``ENGINE_BUSY`` can only
  fall, and only ``RESTART``, itself an APB access, leaves ``HALTED``. An
  access that finds the engine idle therefore never meets the engine on a
  macro. ``TABLE_ADDR`` and ``WEIGHT_ADDR`` can be written while the engine
  is busy, and the engine does not use them.

Memories
~~~~~~~~

Every macro is single-port, and none of them is given two requests in one
cycle. The table gives the requesters of each and why they never meet.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Macros
     - Requesters
     - Outcome
   * - tile buffer, one bank (latent and hyperprior, both groups)
     - loader writes, engine reads
     - A bank belongs to one of them at a time. The loader's 512th write of
       a tile and the hand-over to the engine happen at one edge, and the
       engine reads from the next cycle on. The engine releases the bank at
       the edge that captures its last read, and the loader writes it from
       the next edge on. The two groups of a bank are separate macros.
   * - anchor macro of a bank
     - pass-one writes, window fill in pass one, row reads in pass two
     - Pass one writes a word in each slot of group 1. The window fill and
       the pass-two reads use slots of group 0, and the fill ends at anchor
       row 1, long before pass two reads, so no two share a cycle.
       Consecutive tiles use the two anchor macros in turn.
   * - weight macro
     - the fetch of a tile's two words in its first two slots, APB reads and
       writes
     - APB uses the macro only while the engine is idle, as above, so the
       two never meet. An APB read passes through the weight register of
       group 0, which every tile reloads before pass two, so no result
       changes.
   * - CDF macros of a lane
     - engine lookups, APB writes to all four lanes at once, APB reads of one
       lane
     - APB uses the macros only while the engine is idle, as for the weight
       macro.

Ports and resets
~~~~~~~~~~~~~~~~

Coder stall and a new beat
  When ``cdr_ready`` is low at an edge at which a beat leaves the pipeline,
  the beat at the port stays and the new one waits in the skid. Neither is
  lost or repeated, and the engine stalls from the next cycle.

Framing error while the other bank is being processed
  The engine finishes the tile that it holds. Its 512 beats reach the coder
  with ``cdr_last``, and ``TILE_DONE`` and ``TILE_COUNT`` follow as usual. No
  beat of the erroneous tile reaches the coder. ``FRAME_ERR`` is set,
  ``DROP_COUNT`` counts one, and the loader goes to ``HALTED``, through
  ``DISCARD`` when ``npu_tlast`` was missing, which sets ``HALT``. The bank
  that the loader was filling is free again. ``ENGINE_BUSY`` stays 1 until
  the held tile has left the output skid, and table and weight accesses are
  refused until then.

Core reset during an APB access
  The outcome depends on the phase of the handshake at the closing edge of
  the core reset. An access whose request rises after the core side has left
  reset is performed normally.

  ================================  ==========================================
  Phase                             Outcome at the APB port
  ================================  ==========================================
  request high, not yet performed   ends with ``apb_pslverr`` after the core
                                    side leaves reset, with no effect
  performed, acknowledge not yet    ends with its own response if the APB
  seen by the APB side              side sees the acknowledge before the
                                    closing edge clears it, else with
                                    ``apb_pslverr`` after the core side
                                    leaves reset. It has taken effect either
                                    way.
  acknowledge seen by the APB side  has ended with its own response, which
                                    the reset does not change
  no access in flight               an access that starts during the reset
                                    ends with ``apb_pslverr`` and no effect,
                                    unless its request reaches the core side
                                    only after the core side has left reset
  ================================  ==========================================

  An access that took effect before the reset keeps only what the reset does
  not clear (table and weight words and the staging registers). A register
  write is undone by the reset.

APB reset during an access
  The access is abandoned and never ends at the port. The core side may or
  may not have performed it, so a write may have taken effect and read data
  are lost. The core side drops its acknowledge once it sees the request
  fall. After the reset the completer waits for the acknowledge to be low, so
  an access in the first cycle after the reset gets extra wait states and is
  then performed normally. ``irq`` is low during the reset and follows
  ``EVENTS & IRQ_ENABLE`` again within three ``apb_clk`` edges after the APB
  side leaves reset.

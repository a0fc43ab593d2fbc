Trial metal revision: EVENTS.DROP
=================================

This trial change qualifies the metal-only ECO on the release 1.3 base. It is
built from spare cells alone and is not part of the product, whose registers
stay as the interface document gives them. The trial adds a sticky event for a
dropped tile and moves the metal revision in ``ID`` from 0x01 to 0x02.

In the release, a tile that ``RESTART.DISCARD`` skips is counted in
``DROP_COUNT`` but sets no event, so software that waits on ``EVENTS`` learns
of the loss only by polling the counter. We chose a sticky event bit for every
drop as the trial because it is the size of a real metal fix: one flop, a
dozen gates, and a change on a register read path.

Registers
---------

Only the rows below differ from the interface document.

======  ==============  ======  ============  ======================================
Offset  Name            Access  Reset         Fields
======  ==============  ======  ============  ======================================
0x000   ``ID``          RO      0x45505102    block identifier, metal revision 0x02
0x014   ``EVENTS``      RW1C    0             [0] ``TILE_DONE``, [1] ``FRAME_ERR``,
                                              [2] ``HALT``, [3] ``DROP``
======  ==============  ======  ============  ======================================

``DROP`` is set at the edge at which ``DROP_COUNT`` counts, so it is set for
each of the three drops that the counter counts:

- an early ``npu_tlast``, which also sets ``FRAME_ERR`` and ``HALT``
- a 512th beat without ``npu_tlast``, which also sets ``FRAME_ERR``
- the ``npu_tlast`` that ends a discard after ``RESTART.DISCARD``, which sets
  no other event

Writing 1 to bit 3 clears it, and writing 1 to bits [2:0] leaves it set. A drop
that reaches ``EVENTS`` at the edge at which the clear is performed leaves the
bit set, as for the other events. A core reset clears it, and a drop at the
edge at which the logic enters reset is lost with the count.

``DROP`` has no interrupt enable. ``IRQ_ENABLE`` keeps its three bits, and
``irq`` still follows ``EVENTS[2:0] & IRQ_ENABLE``.

Spare cells
-----------

The change list (``eco/trial/changes.txt``) moves two revision bits to their
partner ties and adds the event from spare cells. Its sources are register
pins and four decode nets of the register file. Net names change with every
build, so ``eco/trial/decode_nets.py`` finds the decode nets in a base
netlist by their function.

======================  =====  ==============================================
Cell                    Count  Use
======================  =====  ==============================================
SDFHx1 (spare flop)     1      ``EVENTS.DROP``
INVx1 or INVx3          3      bit, reset, old read data
OAI21x1                 2      held value, read data
AOI21x1                 1      next state of the flop
NAND2x1                 4      address select, refusal, state and bit, miss
NOR2x1                  2      execute, select without refusal
======================  =====  ==============================================

The twelve gates and the flop fit in two spare clusters of the base.

The read path joins the new bit onto the existing input of ``ack_rdata[3]``,
so a read of ``EVENTS`` returns it in bit 3 and every other read is unchanged.
The read select decodes the handshake state as the trial netlist does
(``state_q[2]`` high and ``state_q[1]`` low), so the two netlists agree in
every state code, the unused codes of the one-hot state included.

Verification
------------

The reference model (``model/epq_model.py``) sets ``DROP`` wherever it counts
a drop, and its unit tests expect it. The bench's register model does the
same, so every bench run checks the bit on each read of ``EVENTS``.

The bench run ``+test=drop_event``, the twelfth run of the trial's
``design.json``, covers the bit itself:

- each of the three drops sets ``DROP``
- a write of 7 to ``EVENTS`` leaves it set, and a write of 8 or of all ones
  clears it
- ``irq`` stays low while only ``DROP`` is set and ``IRQ_ENABLE`` is 7
- a core reset clears it
- ``ID`` reads 0x45505102

``make trial-bench`` runs the eleven release runs and the new one on the trial
RTL, each of which must pass, and the new run on the release RTL, which must
fail with ``EVENTS.DROP is 0 after a discard ended by npu_tlast``.

``make trial-synth`` synthesizes the trial RTL with the flow's own synthesis
rule and settings into ``build/trial/synth/1_synth.v``. The ECO netlist must
equal that netlist in sign-off's ``equiv``, register by register, with the
resets and the revision bits.

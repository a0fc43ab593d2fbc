Metal-only ECO on a base with partner nets (trial-2)
====================================================

In trial-1 sign-off's frozen check counted 2 cells added, because the
revision partners ``spare_revision0`` and ``spare_revision1`` had no net in
the base and the check counts a cell only while one of its pins is on a net.
From 602671a the floorplan gives each partner its own net without loads
(``spare_revisionN_out``), and a ``revision`` line swaps the nets of the two
ties: the partner takes the bit's net and the RTL's tie takes the net without
loads. No net is added or removed.

Base
----

No base has been built with partner nets yet. ``partner_nets.tcl``
(``runs/excerpts/trial-2``) copied release-5's ``10_final.odb`` and connected
the output of each of the eight partners to a new net
``spare_revisionN_out``, as the floorplan now does, without wires. Nothing
else changed. The copy's ``.lef`` and ``.gds`` are release-5's. Its ``.def``
was written from the copy. Its ``.v`` was not written.

Runs
----

All in a clone at bbdb87a, with ``ECO_BASE`` on the copy, the trial's change
list and ``ECO_THREADS=4``:

===================================  =======  ==============================================
Step                                 Seconds  Result
===================================  =======  ==============================================
``make metal-eco``                   551      17 changes, 32 nets changed, 30 routed again,
                                              0 router violations at the first attempt
``signoff run ... --only frozen``    192      6 of 6 items pass, cells added 0
``signoff run ... --only structure`` 52       7 of 7 items pass
``make metal-eco-stop-test``         45       6 of 6 change lists stop with their message
===================================  =======  ==============================================

A first run at 602671a, before the stop on a revision tie with loads was
moved ahead of the other checks, gave the same stage lines and the same
frozen figures. The route took 346 s here against 277 s then, as the clone's
global placement ran beside it.

The stage's own comparison (``excerpts/trial-2/metal_eco.txt``):

.. code-block:: text

   revision bit 0: u_regfile.g_revision\[0\].u_revision_tie.value from u_regfile.g_revision\[0\].u_revision_tie.g_high.u_tie to spare_revision0, which keeps spare_revision0_out without loads
   metal ECO: cells added 0, removed 0, moved 0, resized 0, of 632476 with fill
   metal ECO: 42363 unchanged nets compared with the base, 0 differences
   metal ECO: 32 nets changed, 30 routed again (M2 202.5 um, M3 243.4 um, M4 86.5 um, M5 25.2 um, M6 61.0 um, M7 0.2 um, 801 vias)
   metal ECO: without wires, as they have fewer than two pins: spare_revision0_out, spare_revision1_out

The mapping and the routed lengths are those of trial-1. The 32 changed nets
are trial-1's 30 routed nets and the two partner nets, which the RTL's ties
now hold in place of ``revision0_vacant`` and ``revision1_vacant``.

Sign-off
--------

``signoff run signoff/gherla_epq_trial.toml --only frozen -D
base=<copy>/10_final`` with its own ``--out`` (``excerpts/trial-2/signoff.txt``):

=================  ========  =======
Figure             trial-1   trial-2
=================  ========  =======
cells_added        2         0
cells_removed      0         0
cells_moved        0         0
cells_resized      0         0
nets_rerouted      30        30
=================  ========  =======

Base layers, placement, ports, pins, pin order and outline have 0 changes.
``--only structure`` on the same ECO netlist, which holds the eight tie nets
without loads (six on partners, two on the RTL's ties), found no latch, loop,
constant output, unread input, undriven net or fighting driver beyond those
listed.

``make metal-eco-stop-test`` has a sixth list, ``revision_already_set``,
which asks for bit 0 at 1 in a base that reads 0x01. It stops with ``line 5:
version bit 0 is already driven by the 1 tie``, because the tie's net has
loads.

Not done
--------

- Only the frozen and structure checks ran on this ECO. Views, equivalence,
  timing and the rest of the trial's sign-off were not run, because the
  change list, mapping and routed nets are trial-1's.
- The base is a patched copy, not a build. A build from 602671a on also has
  the lattice of spare-lattice-1 (62 clusters), so its cluster names and
  the trial's mapping will differ.

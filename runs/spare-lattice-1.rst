Spare lattice at the south edge gaps (spare-lattice-1)
======================================================

Release-5 left 8 logic cells beyond the 25 um aim for the spare reach, all
port and hold buffers in the gap between the bank 1 group 1 hyperprior macro
(x 73.44 to 90.16 um) and anchor bank 0 (x 95.256 to 111.976 um) on the south
edge. The lattice point of that column (78.2, 16.7 um) fell on the hyperprior
macro and moved to the free slot nearest to it, which is in the 10 um
channel west of the macro, so the gap was served by the clusters of the two
channels beside it:

.. code-block:: text

   cells beyond 25 um of a full cluster: 8, worst 27.3 um
     x  80-100 um, y   0- 20 um: 8 cells, worst 27.3 um
   MISS reach: worst 27.3 um, 95th percentile 14.2 um, aim 25 um

Rows are cut 2 um around every macro, so the gap holds only about 1.1 um of
row (x 92.16 to 93.26 um), and no cluster (3.35 um wide) fits in it.

Fix
---

At 3af127c, ``scripts/spare_cells.tcl`` gives the first and last lattice rows, west of
the CDF columns, one point on the centre line of each gap between the macros
flush with that core edge, in place of the 30 um columns. The gaps are found
from the macro boxes, as the channels of the CDF columns are. A point in a
gap narrower than a cluster moves to the nearest free slot, which is just
north of the anchor macro (23.76 um plus the 2 um cut). The south row gets
five points instead of four placed (and one dropped), and the north row four,
as before, so the lattice has 62 clusters: 868 spares and 8 revision
partners, 876 cells. The new cluster stands at (93.96, 26.19) um.

Measurement
-----------

Two measurements were made on release-5's data, without a full build:

- ``runs/excerpts/spare-lattice-1/lattice_on_release5.tcl`` removes the
  spares from a copy of release-5's ``2_floorplan.odb``, frees the revision
  ties and runs ``spare_cells.tcl`` again. With the script of f695ce2 it
  gives release-5's 61 cluster places exactly, and with 3af127c's the 62 in
  ``spare_clusters.txt``.
- ``nice make floorplan`` in a clone at 3af127c, on release-5's
  synthesized netlist (the synthesis inputs hash as release-5's), placed
  the same 62 clusters: ``spare cells: 62 clusters, 876 cells with the
  revision partners, 0 lattice points dropped`` and ``macro check: 19
  macros, 0 faults``, in 76 s. The eight partner ties each drive their own
  net ``spare_revisionN_out`` with one pin.

``reach_variant.py`` takes the logic cells of release-5's ``10_final.odb``
with the cell filter and centroid rule of ``scripts/spare_reach.py``, and
measures their distance to the full clusters of another floorplan:

=======================================  ========  ==========  ==========  ===========
Clusters                                 Clusters  Worst (um)  95th (um)   Beyond 25 um
=======================================  ========  ==========  ==========  ===========
release-5 lattice (f695ce2)              61        27.3        14.2        8
new lattice, ``make floorplan`` (3af127c)  62        24.0        14.0        0
=======================================  ========  ==========  ==========  ===========

The variant gives release-5's own figures on the old lattice, so it counts as
``make spare-reach`` does. The worst cells are now those of the two 5 um gaps
(``input6150`` at 92.4, 2.3 um and ``output6177`` at 141.2, 2.3 um, 24.0 um
each). A cell placed anywhere in either gap lies within about 24.2 um of its
cluster, because the row cut bounds the gap.

Global placement
----------------

The clone at 3af127c went on with ``make gplace`` (pdn 137 s, 760 kept cells;
global_place 940 s, restricted to four cores). ``scripts/check_floorplan.tcl``
on ``4_gplace.odb`` passed 8 of 8 items, with 124 spare flops left out of
the chains (``check_floorplan_gplace.txt``). ``scripts/spare_reach.py`` on
the same database found every spare where the floorplan put it, and 5 cells
beyond 25 um (26.2 um at worst, 95th percentile 13.7 um,
``spare_reach_gplace.txt``). All five are timing buffers that global
placement inserted and left over the CDF macros of lanes 1 and 2, before
legalization:

.. code-block:: text

   place5813 196.31 161.44 25.6 over a macro
   place5354 195.65 159.1 25.2 over a macro
   place5358 198.75 158.85 25.7 over a macro
   place5405 195.9 64.02 25.7 over a macro
   place5432 201.43 62.08 26.2 over a macro

None lies in the south edge gaps. These are not legal places, so the figure
at this stage does not judge the aim.

A second build in the same folder at cc7b25d (the script differs from
3af127c only in a comment, and the floorplan placed the same 62 clusters)
went on through ``make place``. On the legalized ``5_place.odb``,
``scripts/spare_reach.py`` passes (``spare_reach_place.txt``):

.. code-block:: text

   clusters: 62 (62 with every kind free)
   spares against build/flow/2_floorplan.odb: 0 moved, resized, turned or removed
   PASS reach: worst 24.0 um, 95th percentile 13.8 um, aim 25 um

Not checked
-----------

- The reach was measured with release-5's placement of the logic. A build
  with the new lattice places the logic around 62 clusters, and only ``make
  spare-reach`` on its final database judges the aim.
- The clone ran the flow through placement and repair only. The clock
  tree, routing, timing and sign-off with the extra cluster, and its two
  spare flops on the ``core_clk`` tree, were not run, so the reach on a
  final database is still to be read by ``make spare-reach``.

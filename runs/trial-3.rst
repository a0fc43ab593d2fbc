Metal-only ECO of the trial change on the release 1.4 base (trial-3)
====================================================================

The trial change of ``eco/trial`` (``EVENTS[3]`` DROP, ID 0x45505102) was
carried onto release-6's final database by ``make metal-eco`` and judged by
``signoff run signoff/gherla_epq_trial.toml --record -j 8`` in release-6's
checkout, with ``ECO_THREADS=4``, beside the release-7 build and the DRC
draws. Release-6's final database is byte for byte release-7's.

Attempts
--------

==========  =======  ================================================================
Attempt     Commit   Result
==========  =======  ================================================================
1           a019497  ``METAL ECO STOP: eco/trial/changes.txt line 31: _24644_ is
                     neither a net nor a pin of the base``: the list named release
                     1.3's decode nets
2           7a8415e  stage passed (second mapping, after the router left 3 violations
                     at cluster c31); sign-off FAIL on routing, one M3 corner
                     spacing marker between ``read_data`` and the unchanged
                     ``_00160_``, which the scratch router had seen only as a
                     special shape; frozen passed 6 of 6
3           9208e25  the new routing check after the splice stopped on a Tcl error
                     (``dbNet`` has no bounding box)
4           a1126ca  stopped without a database after three mappings: the router
                     left 3 violations at cluster c31, the routing check then
                     found 1 marker on ``read_data`` (spare_c24_oai21_1), and on
                     the third mapping 2 markers on changed nets (spares
                     spare_c23_inv_1, spare_c24_nand2_1)
==========  =======  ================================================================

The decode nets were found again with ``eco/trial/decode_nets.py`` on
release-6's ``10_final.v``. This base has the EVENTS write decode only in its
high form (``_24417_``), so the list takes one more spare inverter. The
routing check after the splice reruns the router's checker over the changed
nets with every net a normal one. In attempt 4 it found the marker of attempt
2 (``METAL ECO STOP: the routing check found 1 markers on changed nets, at
spare_c24_oai21_1``) and the stage mapped again without that spare.

Result
------

The trial has no passing sign-off on the release 1.4 base. Attempt 2's ECO
build passed the stage's own comparison (cells added 0, removed 0, moved 0,
resized 0 of 634,538 with fill; 0 differences on 42,663 unchanged nets; 33
nets changed, 31 routed again) and sign-off's frozen check (6 of 6 items),
but failed sign-off's routing check. Its run was stopped before the report
was written, so its frozen figures were not kept. Attempt 4 ran out of
mapping attempts (``ECO_ATTEMPTS`` 3). The markers of the third mapping were
not read: ``make metal-eco-views`` in the same script started the stage
again and removed the work folder before the script was stopped.
``make metal-eco-stop-test`` passed on this base in attempt 2's script (6 of
6 lists stop with their message).

Not done: the markers of attempt 4 are not known to be real, since the
checker also reports false markers near the edge of its box; a fourth
mapping, or a routing check that leaves out markers at the box edge, was not
tried. A trial script should also not call ``metal-eco-views`` after a
stopped stage.

Run trial-4 (``trial-4.rst``) carried the same change with the routing
check's markers turned into keep-outs for a new route of the same mapping,
and passed its sign-off.

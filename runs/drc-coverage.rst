Run drc-coverage: sign-off's DRC check on further draws of windows
==================================================================

Purpose
-------

Sign-off's drc check runs the flow's KLayout deck of the kit on a draw of
the die's windows, 98 of 486 here; ``--seed`` draws others. Before hand-off
the check was run again with further seeds, until every window had been
checked or ten seeds had run.

What was run
------------

``signoff run signoff/gherla_epq.toml --only drc --seed N -j 6 --out
DIR/seedN`` for N = 1 to 10, each with its own ``--out``, from a clone of
commit 928fd2f whose ``build/`` is release-2's build folder, two runs side
by side (seeds 5 to 10 at nice 10 beside the release build). The release build of 1.2
(run release-4, commit e74035a) wrote a GDS that equals release-2's record
for record except the dates in the library and structure headers
(``scripts/gds_compare.py``: 9,742,356 records, sha256 without dates
4f59e2d7...), so each of these runs judged the layout of release 1.2 as
well. Release-4's own sign-off drew the same 98 windows as
release-2's.

Sign-off's report gives the number of windows drawn but does not name
them. Each run leaves one clipped layout a window, ``drc/windowN.gds``, in
its folder; ``scripts/drc_windows.py`` (KLayout's Python) places each on the
die's grid of 27 x 18 equal windows of 9.96 um as the window that the most
of its shapes touch, each window widened by 0.6 um. In every run, each clip
had at least 98.4% of its shapes on its window, and no two clips of one
run fell on one window.

Results
-------

=========  ====  ==========  =======  ===========  =======  ==========================  =============
Draw       Seed  Cores (-j)  Windows  New windows  Covered  Stock markers (not judged)  Seconds (drc)
=========  ====  ==========  =======  ===========  =======  ==========================  =============
release-4  none  default     98       98           98       161,309                     936
seed1      1     6           98       46           144      162,863                     1,133
seed2      2     6           98       28           172      161,457                     1,133
seed3      3     6           98       18           190      162,405                     1,427
seed4      4     6           98       10           200      163,346                     1,396
seed5      5     6           98       20           220      161,224                     1,387
seed6      6     6           98       12           232      160,436                     1,379
seed7      7     6           98       9            241      162,975                     2,290
seed8      8     6           98       13           254      162,500                     2,304
seed9      9     6           98       12           266      164,164                     2,444
seed10     10    6           98       10           276      160,670                     2,371
=========  ====  ==========  =======  ===========  =======  ==========================  =============

Every run passed the drc check with ``drc_violations`` 0. The release-4 row
is the drc check of release-4's own ``make signoff``, which drew the same 98
windows as release-2's sign-off. The times of seeds 7 to 10 are longer
because they ran beside the release build.

No run found a marker outside the rules that stock blocks break too
(``drc_violations`` 0 in every run); the stock markers, which sign-off counts
and does not judge, are in the last column. No marker therefore called for a
fix in the flow.

276 of the 486 windows were drawn at least once over the eleven draws. The
draws are not uniform: seed 1 repeated 52 of the 98 windows of the first
draw and seed 2 repeated 70 of the 144 drawn before it, where independent
uniform draws would repeat about 20 and 29. Of the 210 windows that no draw
reached, 123 lie at least half over an SRAM macro, 17 lie at least 30%
outside the core, at the die's edge, and 70 are ordinary windows of the core
(read from the final database's macro and core boxes). The windows that no draw reached are listed by
``scripts/drc_windows.py`` (``excerpts/drc-coverage/coverage.txt``); the deck
has not checked them, and they are an open item of release 1.2. The check
stopped at ten seeds, as planned for a check whose reports do not name the
windows.

Not done
--------

The deck was not run over the whole die at once: sign-off runs it on its
draws, and the project does not run sign-off's deck on its own.

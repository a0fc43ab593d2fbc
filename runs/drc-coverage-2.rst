DRC draws on the release 1.4 layout (drc-coverage-2)
====================================================

Sign-off's drc check runs the kit's deck on 98 of the die's 486 windows,
and ``--seed`` draws others. Run drc-coverage drew seeds 1 to 10 on the
layout of release 1.2. This run draws those seeds and six more on release-6's layout,
whose final database, DEF and netlist are byte for byte those of release-7,
and whose GDS equals release-7's apart from its dates
(``scripts/gds_compare.py``).

Each draw was ``signoff run signoff/gherla_epq.toml --only drc --seed N -j 3
--out DIR/seedN`` from release-6's checkout, at nice 19, three at a time and
beside the release-7 build, the release check and the trial, so the times
are long (seeds 10 to 16 as told below). ``scripts/drc_windows.py`` places each
window clip on the 27 x 18 grid, as in drc-coverage.

=========  ====  =======  ===========  =======  ==========================  =============
Draw       Seed  Windows  New windows  Covered  Stock markers (not judged)  Seconds (drc)
=========  ====  =======  ===========  =======  ==========================  =============
release-6  none  98       98           98       160,720                     in sign-off
seed1      1     98       51           149      162,315                     4,118
seed2      2     98       27           176      160,156                     4,042
seed3      3     98       15           191      161,374                     4,064
seed4      4     98       12           203      160,811                     2,707
seed5      5     98       18           221      160,645                     2,712
seed6      6     98       10           231      161,212                     2,755
seed7      7     98       10           241      162,382                     2,540
seed8      8     98       11           252      159,084                     2,456
seed9      9     98       12           264      163,264                     2,455
seed10     10    98       9            273      160,725                     1,557
seed11     11    98       6            279      159,723                     1,705
seed12     12    98       8            287      162,542                     1,763
seed13     13    98       7            294      158,447                     1,623
seed14     14    98       8            302      162,585                     1,792
seed15     15    98       6            308      159,312                     1,730
seed16     16    98       6            314      162,622                     1,824
=========  ====  =======  ===========  =======  ==========================  =============

Every draw passed with ``drc_violations`` 0, so no marker beyond the rules
that stock blocks break too called for a fix. 314 of the 486 windows were
checked at least once (276 on release 1.2's layout after eleven draws). The
windows never drawn are listed in ``excerpts/drc-coverage-2/coverage.txt``;
the deck has not checked them on this layout.

Seeds 10 to 16 were drawn after the release had been recorded: seed 10
from 2026-12-26 22:22 UTC, with ``-j 4`` at normal priority beside the
trial-4 ECO stage and the ``--release`` check of release-7, and seeds 11 to
16 from 2026-12-27 00:35 UTC, three at a time with ``-j 4`` each, beside the
trial's ``make trial-signoff``. Seeds beyond 9 drew fewer new windows each
(6 to 9), since most of their windows had been drawn before.

Not done: 172 windows were never drawn on this layout.

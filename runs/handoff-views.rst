Run views-r2: hand-off views that stand alone, on release-2's database
======================================================================

Purpose
-------

The hand-off SDCs of release 1.1 sourced the sign-off tool's port-budget
script, and its Liberty models had no slew or load limits, setup arcs on the
asynchronous resets and no ``shift`` timing. Commit da191d4 rewrote the view
stage and ``make check-views``; commit e74035a moved the ``scan_en`` case
value of the ``shift`` SDC. This run tried both on release-2's final
database before the release build (run release-4) used them.

What was run
------------

- ``make check-views`` of commit da191d4 at 12 threads on a build folder
  whose ``10_final`` files were links to release-2's (``-o`` on them and in
  ``VIEW_MAKE_FLAGS``, so that make rebuilt nothing before the views). It
  wrote every view of the three corners (5 min 56 s with the three corners
  side by side) and passed: ``check_views: PASS, 0 misses``, 1,310 commands
  in each of the six hand-off SDCs, and the six comparisons in OpenSTA.
- The same with the ``shift`` SDC of commit e74035a (make redid the
  ``shift`` SDCs, models and comparisons).
- ``scripts/check_views.py`` on release-2's own views and on bad inputs
  made from the passing files; ``scripts/handoff_timing.tcl`` on two bad
  SDCs.

The SPEF of each corner equalled release-2's line for line but for the date
in its header.

Hand-off SDC against the flow
-----------------------------

Setup and hold WNS in ps (TNS 0 in every row), flow summary and hand-off SDC
in OpenSTA. The ``func`` rows equal sign-off's figures of release-2 to the
last digit.

=====  ======  ========  ========  ============  ============  ==========
Mode   Corner  Setup     Setup     Hold, flow    Hold,         Commit
               flow      hand-off                hand-off
=====  ======  ========  ========  ============  ============  ==========
func   SS      0.989     0.989     15.903        15.903        da191d4
func   TT      93.290    93.290    10.905        10.905        da191d4
func   FF      143.594   143.594   3.998         3.998         da191d4
shift  SS      655.448   655.448   26.788        26.788        da191d4
shift  TT      738.437   738.437   16.304        16.304        da191d4
shift  FF      785.476   785.476   6.080         6.080         da191d4
=====  ======  ========  ========  ============  ============  ==========

Sign-off's ``shift`` hold of release-2 is 15.903, 10.905 and 3.998 ps. Two
causes were found in the ``shift`` session, both from the kit's clock-gate
view, whose clock arc carries the condition ``(ENA) + (!ENA * SE)``:

- With ``scan_en`` held at 1, OpenSTA passes no rising edge through the
  gates, so the registers behind them are not timed in ``shift`` mode
  (``report_checks -to u_weight_store.group1_weights[214]$_DFF_P_/SI``:
  "No paths found"; in ``func`` the same endpoint has +59.2 ps of hold).
  Sign-off reads a copy of the kit's sequential Liberty in which that
  condition is removed, and times them.
- Those registers also dropped out of the mean arrival, so the flow's
  ``shift`` session chose ``readback_select[7]$_SDFFCE_PN0P_/CLK`` at SS
  as the ``core_clk`` reference (297.8 ps) where sign-off chose
  ``u_weight_store.group1_weights[214]$_DFF_P_/CLK`` (286.4 ps). Sign-off's
  worst ``shift`` hold path, ``npu_tvalid`` into
  ``u_npu_rx.beat_valid_q$_DFF_P_/D``, read +27.3 ps against the later pin
  and +15.9 ps against sign-off's.

Commit e74035a sets the case value after the reference pins are chosen; the
``shift`` SDCs then name sign-off's pins (``group1_weights[214]`` at SS).
The registers behind the gates stay untimed in the flow's and the hand-off
``shift`` sessions, so their hold figures remain above sign-off's. The
figures of release-4 are in its record.

Limits and arcs of the models
-----------------------------

From the port limits and the finisher's reports (``model_<mode>_<corner>.txt``):

======  ===========================  ==========================  =====================  =====================
Corner  ``max_transition``, inputs   ``max_capacitance``,        Largest check change   Largest delay change
                                     outputs                     0 ps to limit          0 ps to limit
======  ===========================  ==========================  =====================  =====================
SS      11.6 to 34.8 ps              88.64 to 91.97 fF           4.448 ps               9.178 ps
TT      7.4 to 23.8 ps               88.64 to 91.97 fF           2.534 ps               5.883 ps
FF      5.6 to 17.9 ps               88.64 to 91.97 fF           1.579 ps               3.968 ps
======  ===========================  ==========================  =====================  =====================

The largest input limits are those of the clock pins (``apb_clk`` 34.8 ps,
``core_clk`` 28.9 ps at SS), whose nets carry the most load. The largest
check change is a setup of ``npu_tvalid`` (SS, TT) and of ``cdr_ready`` (FF);
the largest delay change is the ``apb_clk`` minimum tree path (SS, TT) and
the ``core_clk`` minimum tree path (FF). Every output driver's Liberty
limit is 92.16 fF at all three corners, and the block's own capacitance on
an output net is 0.18 to 3.51 fF. Each finished model lost two timing groups
(the setup arcs of ``core_rst_n`` and ``apb_rst_n``). At SS the ``shift``
model gives ``scan_en`` 1,610.2 ps (rise) and 1,656.5 ps (fall) of setup and
243.6 / 252.8 ps of hold to ``core_clk``.

Checks seen to fail
-------------------

``scripts/check_views.py`` with release-2's own views (its three ``func``
models, the SS model standing in as a ``shift`` model, and its two SDCs):
FAIL, 1,854 misses: 764 inputs without ``max_transition`` and 952 outputs
without ``max_capacitance`` over the four files, the setup arcs of both
resets in each, no ``scan_en`` arcs in the stand-in ``shift`` model, and in
the SDCs 80 variables, 38 commands outside the SDC set (``source``,
``set``, ``if``, ``at_mean_arrival`` and others) and no reference pin.

Each bad input below, made from the passing files, gave exactly one miss
(``check_views.py``) or failed the comparison (``handoff_timing.tcl``):

==================================================  ======================================================================
Bad input                                           Result
==================================================  ======================================================================
``source /opt/signoff/sdc.tcl`` added to an SDC     command source (only SDC commands on the block's own objects may stand)
``max_transition`` of ``npu_tdata[5]`` removed      input npu_tdata[5] has no max_transition
a setup arc added to ``core_rst_n``                 asynchronous input core_rst_n has timing arcs (setup_rising)
clock-to-output arc of ``scan_out[3]`` removed      scan_out[3] has no clock-to-output arc
hold uncertainty of ``core_clk`` 9 ps in the SDC    hold_wns 15.903 against 14.903, difference 1.000: FAIL, exit 1
an exception on a pin that does not exist           Warning 363 ... pin 'u_npu_rx.no_such_register/D' not found, while
                                                    reading the SDC: the make rule's scan fails
==================================================  ======================================================================

The unit tests in ``tests/views`` (12 tests, ``make test``) hold the same
rules on small written files, each rule on a good and a bad input.

Not done
--------

No chip-level timer other than OpenSTA has read the hand-off SDCs or models.
The models' arc values were not compared with the block's timing beyond the
comparison of each model's two raw writes.

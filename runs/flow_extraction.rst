===========================================
Flow extraction against sign-off's
===========================================

At 7.5 ns the flow's setup margin must cover whatever its own extraction reads better than sign-off's.
Release 2.0's record found the flow at least 0.18 ns optimistic on the top's worst path, and ECO 2's record
0.5 to 0.85 ns on a long net's cone. We set the flow's extraction against sign-off's on release 2.1's
routed lane and top, both as the flow built them and as sign-off extracted them, with the 7.5 ns
constraints now in ``constraints/``.

The comparison is ``make extraction-gap GAP_BUILD=<release 2.1's build>`` (``flow/extraction.mk``). For
each level it extracts the routed database again with the flow's present settings
(``scripts/timing/flow_extraction.tcl``, which calls ``extract_corners`` as the ECO and final stages do),
then times the same netlist, slow libraries and constraints in two sessions of the open timer, once on the
flow's slow SPEF and once on sign-off's (``scripts/timing/endpoint_slack.tcl``), in mode func with
propagated clocks. The top reads each lane as a macro with release 2.1's timing views, as sign-off does.
``scripts/timing/extraction_gap.tcl`` takes sign-off's 100 worst setup, recovery and output endpoints,
finds each in the flow's session and prints both slacks and their difference (flow minus sign-off, so a
positive difference is optimistic). It fails when a SPEF or a session's results are missing, when a driver
has no parasitics, or when an endpoint has no path in the other session. We saw it fail on a missing
sign-off SPEF and on a flow table with one endpoint removed.

Cause
=====

Net by net, sign-off's slow SPEF and the flow's agree on capacitance. On nets over 50 fF the flow reads
0.97 to 1.02 times sign-off's total (5th to 95th percentile, median 0.99 to 1.01) on both levels, and on
nets under 10 fF its median is 7% (lane) and 11% (top) higher. Resistance is where they part. The flow's
total and driver-to-load resistance was 0.3 to 0.8 times sign-off's on nets over 200 fF and about 0.15
times on nets under 10 fF, and the driver-to-load difference came in steps of 36.1 ohm, which is two vias
at 18 ohm each. The cause is one setting:

* The platform's RC script sets every via layer for estimates with ``set_layer_rc -via`` at a tenth of the
  technology LEF's cut resistance (2 ohm for Via1 to Via4 against 20, 0.4 and 0.22 ohm for the top vias
  against 4 and 2.2). The router writes these values into the database's technology, where its extraction
  reads them, and every stage sources the script. The routed databases carry 2 ohm cuts. Sign-off extracts
  from the DEF and sets each cut layer to the LEF's value before it extracts.

The other settings were checked and match. Wire resistance comes from the kit's rules in both (the LEF's
sheet resistance, ``-lef_res``, would read 4 to 13% high on nets over 50 fF). Resistance is the same at
every corner in both, and both scale only capacitance, by 1.12 and 0.88. Sign-off grounds couplings under
0.1 fF and the flow keeps them, which moves no total, and the timer grounds couplings anyway. The flow's
extra capacitance on short nets stays with ``-cc_model 10 -context_depth 5``, sign-off's defaults, and it is
pessimistic.

Fix
===

* ``flow/lib/setup.tcl`` sets ``cut_resistance`` to the technology LEF's RESISTANCE of each cut layer
  (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). ``set_wire_estimates`` applies them to the via
  layers after the platform's script, so estimates count vias at these values too.
* ``extract_corners`` in ``flow/lib/parasitics.tcl`` writes them into the database's cut layers before it
  extracts, so no stage's extraction depends on what an earlier stage left in the technology.

After the fix, the flow's total and driver-to-load resistance is 0.99 to 1.01 times sign-off's (5th to
95th percentile) on every class of net on both levels. The extraction of the lane on the corrected settings
takes under a second, as before.

Results
=======

All figures are ns at the slow corner in mode func at 7.5 ns, over sign-off's 100 worst endpoints of release
2.1's routed lane and top, from ``make extraction-gap`` before the change (the flow as committed at
a2560c7) and after it (commit f860a96).

========= ======= ================ ================ ========= ================ =============
Level     Run     Worst, flow      Worst, sign-off  Median    Most optimistic  Within 50 ps
========= ======= ================ ================ ========= ================ =============
dse_lane  before  +0.120           +0.106           +0.036    +0.039           100
dse_lane  after   +0.110           +0.106           +0.005    +0.009           100
dse_top   before  +0.022           -0.157           +0.105    +0.871           24
dse_top   after   -0.179           -0.157           -0.045    +0.014           100
========= ======= ================ ================ ========= ================ =============

"Within 50 ps" counts the endpoints whose difference is at most +0.050 ns, pessimistic ones included. The
lane's worst paths start at the SRAMs and use short wires, so the cut resistance moved them by only about
30 ps.
The top's worst paths are the memory stream's capture registers along the spine, where the flow read up to
0.87 ns more slack before the change::

    rank check             flow   signoff      diff  endpoint
       1 setup            0.613    -0.157    +0.770  u_feed.cap_data_q[62]$_DFFE_PP0P_/D
      34 setup            1.000     0.129    +0.871  u_feed.cap_seg_q[102]$_DFFE_PP0P_/D
      68 setup            0.393     0.284    +0.109  u_lane1/cap_data[19]

and after it::

       1 setup           -0.179    -0.157    -0.022  u_feed.cap_data_q[62]$_DFFE_PP0P_/D
      34 setup            0.144     0.129    +0.014  u_feed.cap_seg_q[102]$_DFFE_PP0P_/D
      68 setup            0.263     0.284    -0.021  u_lane1/cap_data[19]

Every path is now within 50 ps of sign-off or pessimistic, so the flow needs no setup margin for
extraction. The flow is 45 ps pessimistic on the top's median path and up to 89 ps on one, from the extra
capacitance on short nets, so repair on the flow's extraction leaves up to that much to spare at sign-off.

Estimates
=========

The estimates had the same fault, since they take the vias from the same script. We read them on the
25 nets of the lane's worst path into the class registers (``flow/dse_lane/wires.tcl`` run by hand on
release 2.1's ``7_route.odb``), against the corrected extraction:

=================== ================ ================
Resistance          Before (median)  After (median)
=================== ================ ================
Global route        0.27 times       1.07 times
Placement           0.20 times       0.54 times
=================== ================ ================

Placement estimates count fewer vias than the routes get. We left the lane's per-length values as they
are, because these nets' wire delays are a few ps and the placement estimate's capacitance is 9% over
(median), so placement slack on that path stays pessimistic (0.417 ns against 0.596 ns extracted).

Not done
========

* No stage was rerun on the new settings in this record. The closure runs that followed (record
  ``speed_grade_closure``) read the top's worst setup at +0.447, +0.099 and +0.180 ns in the flow where
  sign-off read +0.471, +0.155 and +0.217 ns, and the lane's at +0.378 ns against +0.370 ns, so the flow
  stayed within 8 ps of sign-off or pessimistic on the worst path of each layout.
* The fast and typical corners were not timed. Both extractions scale one nominal extraction by the same
  factors, so the resistance fix holds there, but their slacks were not compared.
* The top's pre-route estimates, which follow the platform's values and the rules, were not set against the
  corrected extraction.

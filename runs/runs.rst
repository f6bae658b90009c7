====
Runs
====

One row a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates,
0.25 ns setup uncertainty, scan flops and clock gates in place. Before the clock tree, clocks are ideal.
Hold is reported where the stage times it. Overflow is the trial global route's, in tracks. Area is the
core area (the die at the top, whose rows are only the spine's). For sign-off rows, WNS is the
sign-off command's worst setup slack and DRC the count of its deck's markers. The record of each run is the file named in the first column.

============================== ========= ================ ========= ========= ======== ========== ===== ============
Run                            Commit    Stage reached    WNS (ns)  TNS (ns)  Hold     Overflow   DRC   Area (mm2)
============================== ========= ================ ========= ========= ======== ========== ===== ============
`lane_rules_sizing`_           d579d49   synthesis        n/a       n/a       n/a      n/a        n/a   n/a
`lane_place_r16`_              9476718   detailed place   0.000     0.000     n/a      0          n/a   2.172
`lane_place_r21`_              d579d49   detailed place   0.000     0.000     n/a      0          n/a   2.317
`top_place_first`_             f7a187c   detailed place   -0.093    -0.396    +0.323   151        n/a   9.43
`lane_route`_                  49c54a2   GDS, sign-off    0.000     0.000     +0.104   9          0     2.317
`signoff_lane`_                23a5eb9   SIGNOFF PASS     +0.077    0.000     +0.104   n/a        0     2.317
`signoff_top_first`_           d154501   sign-off, FAIL   +1.125    0.000     +0.088   n/a        0     10.09
`signoff_top`_                 b08db5d   SIGNOFF PASS     +0.630    0.000     +0.065   n/a        0     10.09
`signoff_top_hold_eco`_        438b326   sign-off, FAIL   n/a       n/a       n/a      n/a        n/a   10.09
`signoff_clean`_               a3f3342   SIGNOFF PASS     +1.614    0.000     +0.035   n/a        0     10.09
`lane_setup`_                  290d822   routed, slack    +0.970    0.000     +0.122   5          n/a   2.317
`top_hold_eco`_                43071b6   GDS, slack only  +1.212    0.000     +0.094   n/a        n/a   10.09
`signoff_record_lane`_         98f43da   SIGNOFF PASS     +0.970    0.000     +0.122   n/a        0     2.317
`signoff_record_top`_          98f43da   SIGNOFF PASS     +1.250    0.000     +0.134   n/a        0     10.09
`release_1_0_lane`_            d7c27bc   SIGNOFF PASS     +0.970    0.000     +0.122   n/a        0     2.317
`release_1_0_top`_             d7c27bc   SIGNOFF PASS     +1.250    0.000     +0.134   n/a        0     10.09
`top_eco1`_                    45e2f12   GDS, 9 groups    +0.355    0.000     +0.135   n/a        n/a   10.09
`signoff_eco1`_                9803daf   sign-off, FAIL   +0.355    0.000     +0.135   n/a        0     10.09
`release_1_1_first_lane`_      15ba045   SIGNOFF PASS     +0.970    0.000     +0.122   n/a        0     2.317
`release_1_1_first_top`_       15ba045   SIGNOFF PASS     +1.250    0.000     +0.134   n/a        0     10.09
`release_1_1_first_eco1`_      15ba045   FAIL, goals      +0.355    0.000     +0.135   n/a        0     10.09
`top_eco1_held`_               58b8845   GDS, flow        +0.296    0.000     +0.147   n/a        n/a   10.09
`signoff_eco1_record`_         67f3a70   SIGNOFF PASS     +0.127    0.000     +0.135   n/a        0     10.09
`release_1_1_lane`_            65265a6   SIGNOFF PASS     +0.970    0.000     +0.122   n/a        0     2.317
`release_1_1_top`_             65265a6   SIGNOFF PASS     +1.250    0.000     +0.134   n/a        0     10.09
`release_1_1_eco1`_            65265a6   SIGNOFF PASS     +0.127    0.000     +0.135   n/a        0     10.09
`clock_rule_lane`_             095c674   GDS, flow only   +0.990    0.000     +0.129   33         n/a   2.317
`clock_rule_top`_              095c674   GDS, trial only  +0.739    0.000     +0.151   49         n/a   10.09
`top_route_fold`_              95c03f7   global route     +1.398    0.000     +0.409   278        n/a   10.09
`top_route_whole`_             9fa1306   GDS, flow        +1.124    0.000     +0.157   0          0     10.09
`top_route_spares`_            a677974   GDS, flow        +0.855    0.000     +0.141   207        0     10.09
`release_2_0_first_lane`_      f080221   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`release_2_0_first_top`_       f080221   FAIL, record     +0.676    0.000     +0.146   n/a        0     10.09
`release_2_0_record_lane`_     94450b8   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`release_2_0_record_top`_      94450b8   SIGNOFF PASS     +0.676    0.000     +0.146   n/a        0     10.09
`release_2_0_lane`_            145d959   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`release_2_0_top`_             145d959   SIGNOFF PASS     +0.676    0.000     +0.146   n/a        0     10.09
`top_eco2`_                    bef08a7   GDS, flow        +0.854    0.000     +0.131   n/a        n/a   10.09
`release_2_1_first_lane`_      bef08a7   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`release_2_1_first_top`_       bef08a7   SIGNOFF PASS     +0.676    0.000     +0.146   n/a        0     10.09
`release_2_1_first_eco2`_      bef08a7   FAIL, record     +0.673    0.000     +0.141   n/a        0     10.09
`release_2_1_record_eco2`_     bef08a7   SIGNOFF PASS     +0.673    0.000     +0.141   n/a        0     10.09
`release_2_1_lane`_            b017cca   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`release_2_1_top`_             b017cca   SIGNOFF PASS     +0.676    0.000     +0.146   n/a        0     10.09
`release_2_1_eco2`_            b017cca   SIGNOFF PASS     +0.673    0.000     +0.141   n/a        0     10.09
`bench_periods_lane`_          85de75a   SIGNOFF PASS     +0.940    0.000     +0.118   n/a        0     2.317
`bench_periods_top`_           85de75a   SIGNOFF PASS     +0.676    0.000     +0.146   n/a        0     10.09
`bench_periods_eco2`_          85de75a   SIGNOFF PASS     +0.673    0.000     +0.141   n/a        0     10.09
`flow_extraction_lane`_        a2560c7   timing only      +0.106    n/a       n/a      n/a        n/a   2.317
`flow_extraction_top`_         a2560c7   timing only      -0.157    n/a       n/a      n/a        n/a   10.09
`lane_75_first`_               a3e6d4a   GDS, slack only  +0.445    0.000     +0.127   52         n/a   2.317
`lane_75_pins`_                8291879   GDS, slack only  +0.444    0.000     +0.129   n/a        n/a   2.317
`top_75_base`_                 a2560c7   global route     +0.485    0.000     -0.048   152        n/a   10.09
`top_75_copies`_               69a5ece   GDS, slack only  -0.051    -0.100    +0.143   152        n/a   10.09
`top_75_extraction`_           8291879   GDS, slack only  +0.471    0.000     +0.149   0          n/a   10.09
`top_75_spine`_                027577a   GDS, slack only  +0.155    0.000     +0.150   0          n/a   10.09
`lane_75_lead`_                ad85c86   GDS, slack only  +0.370    0.000     +0.131   n/a        n/a   2.317
`top_75_repair`_               af8807d   GDS, slack only  +0.217    0.000     +0.149   0          n/a   10.09
`record_3_0_lane`_             5d2488b   SIGNOFF PASS     +0.370    0.000     +0.131   n/a        0     2.317
`record_3_0_top`_              5d2488b   SIGNOFF PASS     +0.217    0.000     +0.149   0          0     10.09
`release_3_0_lane`_            a9f3f58   SIGNOFF PASS     +0.370    0.000     +0.131   n/a        0     2.317
`release_3_0_top`_             a9f3f58   SIGNOFF PASS     +0.217    0.000     +0.149   0          0     10.09
`lane_gated_trial`_            cc659df   clock tree       +0.366    0.000     +0.100   n/a        n/a   2.317
`lane_gated`_                  cc659df   GDS, flow        +0.357    0.000     +0.128   64         0     2.317
`top_gated_first`_             6866c61   GDS, flow        -0.058    -0.089    +0.112   0          0     10.09
`top_gate_copies`_             86a4654   GDS, flow        +0.208    0.000     +0.154   0          0     10.09
`record_3_1_lane`_             327265e   SIGNOFF PASS     +0.353    0.000     +0.132   n/a        0     2.317
`record_3_1_top`_              327265e   SIGNOFF PASS     +0.294    0.000     +0.152   0          0     10.09
`release_3_1_lane`_            12f2add   SIGNOFF PASS     +0.353    0.000     +0.132   n/a        0     2.317
`release_3_1_top`_             12f2add   SIGNOFF PASS     +0.294    0.000     +0.152   0          0     10.09
`lane_decaps`_                 207ac81   GDS, flow only   +0.358    0.000     +0.129   0          n/a   2.317
`lane_fill_decks`_             f08f768   drc, lvs, FAIL   n/a       n/a       n/a      n/a        51    2.317
`record_fill_lane`_            ffc0b56   SIGNOFF PASS     +0.353    0.000     +0.132   0          0     2.317
`record_fill_top`_             ffc0b56   SIGNOFF PASS     +0.419    0.000     +0.151   0          0     10.09
`release_fill_lane`_           5504f7f   SIGNOFF PASS     +0.353    0.000     +0.132   0          0     2.317
`release_fill_top`_            5504f7f   SIGNOFF PASS     +0.419    0.000     +0.151   0          0     10.09
`fill_workers_lane`_           a25b084   SIGNOFF PASS     +0.353    0.000     +0.132   0          0     2.317
`fill_workers_top`_            a25b084   SIGNOFF PASS     +0.419    0.000     +0.151   0          0     10.09
`fill_daemons_lane`_           1929997   SIGNOFF PASS     +0.353    0.000     +0.132   0          0     2.317
`fill_daemons_top`_            1929997   SIGNOFF PASS     +0.419    0.000     +0.151   0          0     10.09
============================== ========= ================ ========= ========= ======== ========== ===== ============

.. _lane_rules_sizing: lane_rules_sizing.rst
.. _lane_place_r16: lane_place.rst
.. _lane_place_r21: lane_place.rst
.. _top_place_first: top_place_first.rst
.. _lane_route: lane_route.rst
.. _signoff_lane: signoff_lane.rst
.. _signoff_top_first: signoff_top.rst
.. _signoff_top: signoff_top.rst
.. _signoff_top_hold_eco: top_hold_eco.rst
.. _signoff_clean: signoff_top.rst
.. _lane_setup: lane_setup.rst
.. _top_hold_eco: top_hold_eco.rst
.. _signoff_record_lane: signoff_release.rst
.. _signoff_record_top: signoff_release.rst
.. _release_1_0_lane: signoff_release.rst
.. _release_1_0_top: signoff_release.rst
.. _top_eco1: top_eco1.rst
.. _signoff_eco1: top_eco1.rst
.. _release_1_1_first_lane: signoff_release_1_1.rst
.. _release_1_1_first_top: signoff_release_1_1.rst
.. _release_1_1_first_eco1: signoff_release_1_1.rst
.. _top_eco1_held: top_eco1.rst
.. _signoff_eco1_record: top_eco1.rst
.. _release_1_1_lane: signoff_release_1_1.rst
.. _release_1_1_top: signoff_release_1_1.rst
.. _release_1_1_eco1: signoff_release_1_1.rst
.. _clock_rule_lane: clock_tree.rst
.. _clock_rule_top: clock_tree.rst
.. _top_route_fold: top_route_2_0.rst
.. _top_route_whole: top_route_2_0.rst
.. _top_route_spares: top_route_2_0.rst
.. _release_2_0_first_lane: signoff_release_2_0.rst
.. _release_2_0_first_top: signoff_release_2_0.rst
.. _release_2_0_record_lane: signoff_release_2_0.rst
.. _release_2_0_record_top: signoff_release_2_0.rst
.. _release_2_0_lane: signoff_release_2_0.rst
.. _release_2_0_top: signoff_release_2_0.rst
.. _top_eco2: top_eco2.rst
.. _release_2_1_first_lane: signoff_release_2_1.rst
.. _release_2_1_first_top: signoff_release_2_1.rst
.. _release_2_1_first_eco2: signoff_release_2_1.rst
.. _release_2_1_record_eco2: signoff_release_2_1.rst
.. _release_2_1_lane: signoff_release_2_1.rst
.. _release_2_1_top: signoff_release_2_1.rst
.. _release_2_1_eco2: signoff_release_2_1.rst
.. _bench_periods_lane: bench_periods.rst
.. _bench_periods_top: bench_periods.rst
.. _bench_periods_eco2: bench_periods.rst
.. _flow_extraction_lane: flow_extraction.rst
.. _flow_extraction_top: flow_extraction.rst
.. _lane_75_first: speed_grade_closure.rst
.. _lane_75_pins: speed_grade_closure.rst
.. _top_75_base: speed_grade_closure.rst
.. _top_75_copies: speed_grade_closure.rst
.. _top_75_extraction: speed_grade_closure.rst
.. _top_75_spine: speed_grade_closure.rst
.. _lane_75_lead: speed_grade_closure.rst
.. _top_75_repair: speed_grade_closure.rst
.. _record_3_0_lane: signoff_release_3_0.rst
.. _record_3_0_top: signoff_release_3_0.rst
.. _release_3_0_lane: signoff_release_3_0.rst
.. _release_3_0_top: signoff_release_3_0.rst
.. _lane_gated_trial: clock_gating.rst
.. _lane_gated: clock_gating.rst
.. _top_gated_first: clock_gating.rst
.. _top_gate_copies: clock_gating.rst
.. _record_3_1_lane: signoff_release_3_1.rst
.. _record_3_1_top: signoff_release_3_1.rst
.. _release_3_1_lane: signoff_release_3_1.rst
.. _release_3_1_top: signoff_release_3_1.rst
.. _lane_decaps: fill_density.rst
.. _lane_fill_decks: fill_density.rst
.. _record_fill_lane: fill_density.rst
.. _record_fill_top: fill_density.rst
.. _release_fill_lane: fill_density.rst
.. _release_fill_top: fill_density.rst
.. _fill_workers_lane: fill_workers.rst
.. _fill_workers_top: fill_workers.rst
.. _fill_daemons_lane: fill_workers.rst
.. _fill_daemons_top: fill_workers.rst

Records without a layout row: the mutant survivors and their tests (``mutants.rst``), the clock trees of
both levels in all three releases (``clock_tree.rst``), the power integrity results (``power_integrity.rst``),
the hand-off views with the check of their timing models (``handoff.rst``), and the hand-off of ECO 1 with
the shift timing models (``handoff_eco1.rst``). Release 2.0's hand-off, with the hold guard of its models,
is in its release record (``signoff_release_2_0.rst``), ECO 2's in release 2.1's
(``signoff_release_2_1.rst``), release 3.0's, with its power results, in release 3.0's
(``signoff_release_3_0.rst``), and release 3.1's, with its power by group, in release 3.1's
(``signoff_release_3_1.rst``). The proof of release 3.1's RTL against release 3.0's has a record of its own
(``rtl_equivalence_gating.rst``).

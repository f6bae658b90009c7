=========================
Sign-off of release 1.1
=========================

Release 1.1 is release 1.0 with ECO 1 (expression enable), built as a functional ECO on release 1.0's
routed top (ECO 1 record). ``make signoff`` ran once from a clean checkout of commit 65265a6, beside the
locked limits, with an empty build folder. It rebuilt the lane, release 1.0's top and the ECO'd top from
their committed sources, wrote the hand-off views of all three levels, ran ``signoff run --release`` whole
on ``dse_lane``, then on ``dse_top`` and ``dse_top_eco1`` side by side, and then the project's own checks
on release 1.0 and again on the ECO'd block. The whole run took 28 min 40 s on this machine. The final
DEFs of both tops were byte for byte those of the working build (``dse_top.def`` sha256 7262472d...,
the ECO's 2c11a0db...), and the committed views of every level equal the ones it built. Later commits
change only documents, pictures and run records.

Verdicts::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS dse_top_eco1: 33 passed; not applicable: faults
    29 of 29 passed

The ECO level's own checks, from its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 12 s
    PASS  frozen       6 of 6 items passed, 117 s
    PASS  drc          3 of 3 items passed, 418 s
    PASS  lvs          10 of 10 items passed, 447 s
    PASS  goals        6 of 6 items passed, 0 s
            cells_added 775 (at most 1250), cells_moved 0 (at most 0), cells_resized 0 (at most 0),
            nets_rerouted 2195 (at most 2500)
    PASS  record       19 of 19 items passed, 0 s

The 29 own checks that passed include all of release 1.0's and, on the ECO'd block::

    eco1/scan_shift/top          PASS  19 chains of 87 to 1301 flops shift a pattern through
    eco1/flat_timing             PASS  flat over both levels in 4 mode and corner runs, worst setup +0.126 ns, worst hold +0.122 ns
    eco1/clock_slew              PASS  every clock tree pin within its clock-path slew limit in 8 runs
    eco1/current_density/top     PASS  worst Metal1 at 75% of 70% of the LEF limit after scaling by 1.25
    eco1/pin_order               PASS  7 committed pin tables equal those of the final layout
    handoff_models               PASS  330 figures within 20 ps (60 ps on dse_top pass in, 60 ps on dse_top_eco1 pass in)

``make power-results`` on the working build, which equals this run's, gave the ECO's power integrity
figures quoted in the table below and in the README.

Before and after
----------------

Release 1.0 is its release run at d7c27bc, release 1.1 the run above. The lane is the same layout in both.

=========================================== ================ ================
Figure                                      Release 1.0      Release 1.1
=========================================== ================ ================
Lane setup slack, slow (ns)                 +0.970           +0.970
Lane hold slack, fast (ns)                  +0.122           +0.122
Top setup slack, slow (ns)                  +1.250           +0.127
Top hold slack, fast (ns)                   +0.134           +0.135
Flat setup over both levels (ns)            +0.970           +0.126
Flat hold over both levels (ns)             +0.121           +0.122
Top power at the peak workload (mW)         160.8            161.3
Top worst cell drop, VDD / VSS (%)          0.469 / 0.502    0.471 / 0.503
Both levels at 1.25 times peak, VDD (%)     0.581            0.582
Top current density, Metal1 (of the bar)    75%              75%
Top cells synthesized                       8,898            8,927
Top cell area (um2)                         287,893          295,085
Top wire length (um)                        2,285,040        2,405,360
Mean clk arrival at the top's flops, slow   2.714            3.038
Longest scan chain (flops)                  1297             1301
Bench runs                                  11               12
Mutants caught, top (all, control)          27/30, 20/20     27/30, 20/20
ECO cells added, removed, resized, moved    n/a              775, 136, 0, 0
ECO nets rerouted (target 2,500)            n/a              2195
Abstract (LEF)                              n/a              byte for byte release 1.0's
Top verdict                                 SIGNOFF PASS     SIGNOFF PASS
=========================================== ================ ================

The setup margin fell because the new valid logic reads the released record select across the spine,
and because the changed nets are routed round the held wires of every other net: they run longer in
places and take free tracks beside the clock wires, which made the clock later at the top's registers
(ECO 1 record). Power rose by 0.5 mW with the ECO's cells.

Not checked: fill and density (the GDS carries no fill, and the kit's density rules were not run), the
insides of the SRAMs, which are the kit's black boxes in DRC and LVS, and the ECO's hold at the
pass-through inputs against a model, which must be taken from flat timing as in release 1.0.

First release run
-----------------

The first ``make signoff`` of release 1.1, from a clean checkout of commit 15ba045, took 32 min and gave
SIGNOFF PASS on ``dse_lane`` and ``dse_top`` and 28 of 29 summary rows. ``dse_top_eco1`` passed 32 checks
and failed ``goals`` alone, on its target of at most 2,500 rerouted nets, which it missed with 2755: that
layout's router moved the wires of 1357 nets that the ECO does not change. Its setup slack was +0.355 ns,
its power 161.2 mW, and its abstract differed from release 1.0's in antenna figures at 125 capture bus
pins. The held-wire route of the ECO (ECO 1 record) closed the target.

::

    SIGNOFF FAIL dse_top_eco1 (not signed off): 32 passed; failed: goals; not applicable: faults
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 2755 (at most 2500)

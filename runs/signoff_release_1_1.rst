=========================
Sign-off of release 1.1
=========================

Release 1.1 is release 1.0 with ECO 1 (expression enable), built as a functional ECO on release 1.0's
routed top (ECO 1 record). ``make signoff`` ran once from a clean checkout of commit 15ba045, beside the
locked limits, with an empty build folder. It rebuilt the lane, release 1.0's top and the ECO'd top from
their committed sources, wrote the hand-off views of all three levels, ran ``signoff run --release`` whole
on ``dse_lane``, then on ``dse_top`` and ``dse_top_eco1`` side by side, and then the project's own checks
on release 1.0 and again on the ECO'd block. The whole run took 32 min on this machine. The final DEFs of
both tops were byte for byte those of the working build, and the committed views of every level equal the
ones it built. Later commits change only documents and run records.

Verdicts::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    SIGNOFF FAIL dse_top_eco1 (not signed off): 32 passed; failed: goals; not applicable: faults
    28 of 29 passed

The ECO level's one failing check is its own target of at most 2,500 rerouted nets, which stands in
``signoff/pending``. A release run accepts no open item, so the row fails there::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 2755 (at most 2500) [open: 2755 nets rerouted against the ECO's planned
            2500: the router moved the wires of 1357 unchanged nets, ...]

Every other check of the ECO level passed, ``lock``, ``frozen``, ``rebuilt``, ``record``, DRC and LVS among
them::

    PASS  frozen       6 of 6 items passed, 144 s
    PASS  rebuilt      9 of 9 items passed, 81 s
    PASS  record       19 of 19 items passed, 0 s

The 28 own checks that passed include all of release 1.0's and, on the ECO'd block::

    eco1/scan_shift/top          PASS  19 chains of 87 to 1301 flops shift a pattern through
    eco1/flat_timing             PASS  flat over both levels in 4 mode and corner runs, worst setup +0.355 ns, worst hold +0.122 ns
    eco1/clock_slew              PASS  every clock tree pin within its clock-path slew limit in 8 runs
    eco1/current_density/top     PASS  worst Metal1 at 76% of 70% of the LEF limit after scaling by 1.25
    eco1/pin_order               PASS  7 committed pin tables equal those of the final layout
    handoff_models               PASS  330 figures within 20 ps (60 ps on dse_top pass in, 60 ps on dse_top_eco1 pass in)

Before and after
----------------

Release 1.0 is its release run at d7c27bc, release 1.1 the run above. The lane is the same layout in both.

=========================================== ================ ================
Figure                                      Release 1.0      Release 1.1
=========================================== ================ ================
Lane setup slack, slow (ns)                 +0.970           +0.970
Lane hold slack, fast (ns)                  +0.122           +0.122
Top setup slack, slow (ns)                  +1.250           +0.355
Top hold slack, fast (ns)                   +0.134           +0.135
Flat setup over both levels (ns)            +0.970           +0.355
Flat hold over both levels (ns)             +0.121           +0.122
Top power at the peak workload (mW)         160.8            161.2
Top worst cell drop, VDD / VSS (%)          0.469 / 0.502    0.470 / 0.503
Both levels at 1.25 times peak, VDD (%)     0.581            0.582
Top current density, Metal1 (of the bar)    75%              76%
Top cells synthesized                       8,898            8,927
Top cell area (um2)                         287,893          294,967
Top wire length (um)                        2,285,040        2,401,220
Longest scan chain (flops)                  1297             1301
Bench runs                                  11               12
Mutants caught, top (all, control)          27/30, 20/20     27/30, 20/20
ECO cells added, removed, resized, moved    n/a              762, 136, 0, 0
ECO nets rerouted (target 2,500)            n/a              2755
Top verdict                                 SIGNOFF PASS     SIGNOFF FAIL (goals)
=========================================== ================ ================

The setup margin fell because the new valid logic reads the released record select across the spine,
and the repair before routing needed 521 buffers to bring it to +0.355 ns (ECO 1 record). Power rose by
0.4 mW with those cells.

Not checked: fill and density (the GDS carries no fill, and the kit's density rules were not run), the
insides of the SRAMs, which are the kit's black boxes in DRC and LVS, and the ECO's hold at the
pass-through inputs against a model, which must be taken from flat timing as in release 1.0.

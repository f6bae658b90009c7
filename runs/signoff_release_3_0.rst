=========================
Sign-off of release 3.0
=========================

Release 3.0 is the 133 MHz speed grade: both levels laid out again from the RTL and closed with ``clk`` at
7.5 ns at the slow corner, as a drop-in for release 2.1. Function, register map and ID (0x4453_4502),
ports, pins, pin order, outlines, SRAMs and supply taps stay as released. The records ``flow_extraction``,
``top_enable_copies`` and ``speed_grade_closure`` give the work that led here.

Release run
-----------

``make signoff`` from a clean checkout of commit a9f3f58, beside the locked limits, with an empty build
folder, rebuilt both levels to GDS with their hand-off views and ran ``signoff run --release`` on each.
Its layouts are byte for byte those of the record run at 5d2488b (``make signoff SIGNOFF_FLAGS=--record``,
44 min 19 s), which wrote ``runs/signoff.csv`` (lane DEF sha256 ffb21afe0bcc, top 970110b7cd1c). The
figures below come from the record run and from ``make power-results`` and ``make clock-report`` on it.

It took 32 min 7 s. Verdicts::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    flat_timing     PASS  flat over both levels in 4 mode and corner runs, worst setup +0.216 ns, worst hold +0.116 ns
    current_density/top  PASS  worst Metal1 at 90% of 70% of the LEF limit after scaling by 1.25
    floorplan       PASS  dse_lane core 55.0% used from 51.9% at the floorplan, channels up to 39.8 um, outline 1.601:1
    handoff_models  PASS  219 figures within 20 ps (60 ps on dse_top pass in), 3 untimed in both sessions
    18 of 18 passed

``make bench-periods`` on d813c23 passed the design, bench and coverage checks of both levels with ``clk`` at
7.5, 8.333 and 10 ns (10 min 18 s), so the RTL of release 3.0 also runs the testbench at the 120 MHz
product's period. ``make signoff-selftest``, run after the record run on its layouts, caught every case, the ECO stages' own
self-tests on the test change in ``tests/cases/eco_selftest`` among them. CI (``.ci/run`` on a fresh clone
with an empty HOME) passed at a8cb65d in 15 min 15 s.

Release 2.1 and release 3.0
---------------------------

Release 2.1's figures come from the release 2.1 build that ``make signoff`` on 85de75a reproduced byte for
byte (record ``bench_periods``), with ``clk`` at 8.333 ns. Every port budget is an absolute delay, so a
path that meets 7.5 ns meets 8.333 ns with 0.833 ns more slack.

Timing at sign-off, in ns:

======  ======  ======  ================  ================  ================  ================
Level   Mode    Corner  Setup, 2.1        Setup, 3.0        Hold, 2.1         Hold, 3.0
======  ======  ======  ================  ================  ================  ================
lane    func    slow    +0.940            +0.370            +0.382            +0.331
lane    func    typ     +2.127            +1.784            +0.208            +0.223
lane    func    fast    +2.704            +2.327            +0.118            +0.131
lane    shift   slow    +26.896           +27.007           +0.382            +0.331
lane    shift   fast    +28.538           +28.577           +0.118            +0.131
top     func    slow    +0.673            +0.217            +0.443            +0.445
top     func    typ     +2.308            +1.427            +0.243            +0.259
top     func    fast    +2.753            +1.863            +0.141            +0.149
top     shift   slow    +3.669            +4.253            +0.443            +0.445
top     shift   fast    +7.520            +7.707            +0.141            +0.149
======  ======  ======  ================  ================  ================  ================

The lane's worst setup path is the capture bank's read. The top's runs through the merge's record select
(``u_merge.rec_valid_q[3]`` to ``u_merge.entry_q[962]`` in the flow). Flat timing over both levels, in
every mode and corner, reads +0.216 ns setup and +0.116 ns hold (release 2.1: +0.670 and +0.120).

The SRAM reads, from sign-off's netlist and slow SPEF of the lane in a session of the open timer, and the
leads from the clock report:

=============================================  ================  ================
Figure                                         Release 2.1       Release 3.0
=============================================  ================  ================
Transition bank read, worst of four, slow      +1.003 (flow)     +0.437
Capture bank read, slow                        +0.953 (flow)     +0.370
Transition banks' enables, worst, slow         not read          +2.319
From the transition banks' read registers      not read          +1.542
From the capture bank's read registers         not read          +1.039
Read-register lead aim, transition / capture   none / 0.20 ns    0.40 / 0.45 ns
Delayed registers after the mean, slow         not read          0.332 ns
Lane hold at fast                              +0.118            +0.131
Lane hold buffers / lead buffers               579 / 20          660 / 364
=============================================  ================  ================

The paths that pay for the leads keep at least 1 ns: the worst from the transition banks' read registers
ends at ``u_control.cfg_rdata[31]``, so the entry select back to the next address keeps more, and the
worst from the capture bank's runs through the classifier into ``u_classify.classes[11]``. The leads cost
81 hold buffers at the fast corner (counted by name in the final DEFs).

Clock, cells, power and wiring:

==================================================  ==================  ==================
Figure                                              Release 2.1         Release 3.0
==================================================  ==================  ==================
``clk`` at the top's flops, mean at slow            2.486 ns            2.744 ns
``clk`` skew at the top's flops, slow / fast        0.188 / 0.066 ns    0.114 / 0.052 ns
``clk`` in the lane, mean / skew at slow            1.412 / 0.225 ns    1.411 / 0.445 ns
Lane sinks, free / delayed, skew at slow            not split           0.139 / 0.158 ns
Lane cells placed, with / without spares            24,058 / 23,610     24,585 / 24,073
Top cells placed, with / without spares             15,441 / 14,881     16,132 / 15,492
Lane utilization, floorplan / final                 52.0% / 54.6%       51.9% / 55.0%
Power at the peak workload, top / each lane         162.7 / 34.3 mW     181.9 / 38.6 mW
IR drop, VDD, both levels at 1.25 times peak        0.591%              0.698%
IR drop, VSS, both levels at 1.25 times peak        0.550%              0.679%
Top worst cell at peak, VDD / VSS                   0.480% / 0.518%     0.525% / 0.579%
Current density, top / lane (Metal1)                76.6% / 21.8%       90.3% / 28.6%
Current density, straps and vias, worst             38.4% (TopMetal1)   43.0% (TopMetal1)
Largest tap current at 1.25 times peak, VDD / VSS   58.07 / 66.15 mA    64.93 / 73.95 mA
Wire length, lane / top                             2.192 / 2.523 m     2.061 / 2.161 m
Coverage, lane lines / branches                     321/321, 113/113    321/321, 113/113
Coverage, top lines / branches                      625/625, 242/243    637/637, 250/251
Mutants (all, control), lane                        28/30, 19/20        28/30, 19/20
Mutants (all, control), top                         28/30, 20/20        28/30, 20/20
==================================================  ==================  ==================

Release 2.1's top figures are those of its block, the ECO level (15,441 placed cells with 560 spares, as
sign-off reports them). Release 3.0's spare groups have 16 cells each (three tielo cells), so the top
holds 640 spares and the lane 512.

Peak power rose by 1.118 times, as the plan expected (1.11), and IR drop and current density with it. The
worst Metal1 segment is a VSS rail in the spine at x = 2015 um, beside the capture bus's output buffers,
at 90.3% of the bar (70% of the LEF limit at 1.25 times peak), so no grid change was needed. The largest
tap currents are the south VSS taps and the outer north VDD taps, as in release 2.1.

Hand-off
--------

``make handoff`` compares each level's abstract with release 2.1's (``views/release_2_1``): both keep
release 2.1's pins, outline and obstructions, and their antenna figures differ at 145 lane pins and 524
top pins. The pin order tables are unchanged (the own check ``pin_order``). The timing models are at
7.5 ns in both modes, and the model check passed 219 figures within 20 ps (60 ps on the top's
pass-through inputs), with 3 untimed in both sessions.

What was not run or stands open
-------------------------------

- Fill and density are left to the chip, and the SRAMs are black boxes in DRC and LVS, as before.
- The lane's control mutants count 19 of 20 at a release, as in release 2.1. The survivor, mutant 99
  (``count_q == 4'd0`` stuck at 1 in ``records_idle``), is caught by the lane testbench, which counts in a
  plain run (20 of 20 in the record run) but not at a release.
- Mutant draws with seeds 2 and 3 were not run on release 3.0's RTL, nor were the gate-level simulation
  and mutants at clock periods other than 7.5 ns.
- The lane's global route ends 29 tracks over the adjusted capacity on 17 gcell edges, all with free
  tracks, as in earlier releases (release 2.1: 18).
- The top's spine keeps its route within its tracks with little to spare at the channel's mouth (record
  ``speed_grade_closure``), and the merge's record select paths are the top's worst.

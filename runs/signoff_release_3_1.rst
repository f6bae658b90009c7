=========================
Sign-off of release 3.1
=========================

Release 3.1 recovers power by clock gating: the datapath's rarely loaded register groups take their clock
through gates of their own, and lose their hold paths. It is a drop-in for release 3.0 with the same
function, register map and ID (0x4453_4502), ports, pins, pin order, outlines, SRAMs, spare cells, supply
taps and timing at 7.5 ns. The locked limits gain peak power goals of 165 mW for the block and 35.5 mW a
lane. The records ``clock_gating`` and ``rtl_equivalence_gating`` give the work that led here.

Release run
-----------

``make signoff`` from a clean checkout of commit 12f2add, beside the locked limits, with an empty build
folder, rebuilt both levels to GDS with their hand-off views and ran ``signoff run --release`` on each, in
31 min 13 s. Its DEFs are byte for byte those of the record run (lane DEF sha256 fe5d62498e7f, top
75b4d50f6d47). Verdicts::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    flat_timing     PASS  flat over both levels in 4 mode and corner runs, worst setup +0.294 ns, worst hold +0.070 ns
    current_density/top  PASS  worst Metal1 at 90% of 70% of the LEF limit after scaling by 1.25
    floorplan       PASS  dse_lane core 54.6% used from 51.5% at the floorplan, channels up to 39.8 um, outline 1.601:1
    handoff_models  PASS  219 figures within 20 ps (60 ps on dse_top pass in), 3 untimed in both sessions
    18 of 18 passed

Both power goals pass within the release bars (``goals``), and ``record`` holds every figure within 2% of
``runs/signoff.csv``. The commits after 12f2add change documents, run records, pictures, the tools' notes
and the metal-only ECO stages' plan and self-tests (below), none of which the release's layouts or sign-off
read. A second ``make signoff`` from a clean checkout of e288b6c, with those commits in, gave the same
verdicts and 18 of 18 own checks in 30 min 57 s, with the same DEFs. CI (``.ci/run`` on a fresh clone of
e288b6c with an empty HOME) passed in 15 min 52 s, ``make rtl-equivalence`` among its steps.

The figures below come from the record run at 327265e (``make signoff SIGNOFF_FLAGS=--record``, 49 min
13 s, SIGNOFF PASS on both levels and 18 of 18 own checks), which wrote ``runs/signoff.csv``, and from
``make power-results``, ``make power-groups``, ``make gate-enables``, ``make extraction-gap`` and ``make
clock-report`` on its layouts. Release 3.0's come from its release run at a9f3f58 and the same targets on
its build.

Power by group
--------------

``make power-groups`` splits sign-off's per-instance power of the workload's throughput window (2,048
``clk`` cycles) by group and agrees with sign-off's clock, sequential, combinational and macro figures
within 0.005 mW. Power in mW:

==============================  ================  ================  ================  ================
Group                           Lane, 3.0         Lane, 3.1         Top's own, 3.0    Top's own, 3.1
==============================  ================  ================  ================  ================
SRAMs                           21.21             21.21             none              none
gated registers                 0.01 (3,024)      0.17 (3,759)      none              0.36 (1,324)
free registers                  9.27 (1,589)      5.41 (854)        17.62 (2,743)     10.78 (1,419)
clock gates                     0.34 (168)        0.37 (182)        none              0.37 (168)
clock tree buffers              5.45 (974)        3.86 (952)        5.70 (620)        4.35 (709)
read-register lead buffers      0.79 (182)        0.79 (178)        none              none
other logic                     1.52              1.53              4.23              4.04
total                           38.59             33.34             27.55             19.90
==============================  ================  ================  ================  ================

Counts of flops, gates or buffers are in brackets. The block draws 153.27 mW, with four lanes at 33.34 mW,
against 181.90 mW. Both goals are met: 33.34 of 35.5 mW a lane and 153.27 of 165 mW for the block.

The gated groups and their load rates in the window (lane 0; the other lanes lie within 0.2 points):

=========================================  =====  =====  =====================  =====================
Group                                      Flops  Gates  Loads in the window    Power, 3.0 / 3.1 (mW)
=========================================  =====  =====  =====================  =====================
lane ``u_records.record_q``                64     1      9.2%                   0.344 / 0.060
lane ``u_records.queue_q`` entries 0 to 6  448    7      1.1 to 1.2%            2.349 / 0.093
lane ``u_records.queue_q`` entry 7 (free)  64     0      1.1%                   0.332 / 0.333
lane ``u_records.rec_data``                64     1      9.2%                   0.355 / 0.080
lane request, segment, cfg_rdata, slots    159    5      0 to 0.2%              0.894 / 0.010
top ``u_merge.entry_q``, 16 entries        1,024  128    2.0 to 2.4%            5.406 / 0.649
top configuration and status registers     219    29     0, record count 35.7%  1.240 / 0.159
top register port fields and read data     81     11     0                      0.140 / 0.006
=========================================  =====  =====  =====================  =====================

Power of a gated group counts its flops, its gates and the buffers below them. The top's gates are counted
with the copies that the clock stage makes, one for every cluster of eight registers (24 gates, 168 cells).

Timing
------

Sign-off's worst setup and hold in each mode and corner, in ns, from the reports of release 3.0's release
run and release 3.1's record run:

======  ======  ======  ==========  ==========  ==========  ==========
Level   Mode    Corner  Setup, 3.0  Setup, 3.1  Hold, 3.0   Hold, 3.1
======  ======  ======  ==========  ==========  ==========  ==========
lane    func    slow    +0.370      +0.353      +0.331      +0.371
lane    func    typ     +2.534      +2.637      +0.223      +0.227
lane    func    fast    +2.886      +2.955      +0.131      +0.132
lane    shift   slow    +28.155     +28.297     +0.331      +0.371
lane    shift   fast    +29.136     +29.205     +0.131      +0.132
top     func    slow    +0.217      +0.294      +0.445      +0.446
top     func    typ     +1.427      +1.543      +0.259      +0.263
top     func    fast    +1.863      +1.939      +0.149      +0.152
top     shift   slow    +5.571      +4.659      +0.445      +0.446
top     shift   fast    +8.116      +7.917      +0.149      +0.152
======  ======  ======  ==========  ==========  ==========  ==========

The top's worst path in release 3.0 was the merge's write enable, ``u_merge.rec_valid_q[3]`` to
``u_merge.entry_q[977]`` through the fan-out to 64 selects an entry (+0.217 ns). With a gate an entry that
path is gone, and the top's worst path is the merge's record select, ``u_merge.count_q[3]`` to
``u_merge.match_data_q[62]`` (+0.294 ns), so the top gained 0.077 ns. The lane's worst path is still the
capture bank's read.

Flat timing over both levels gave +0.294 ns setup and +0.070 ns hold (release 3.0: +0.216 and +0.116 ns).
The flow's extraction stays within 50 ps of sign-off or pessimistic on all 100 worst paths of each level
(``make extraction-gap``: lane median +0.004 ns, at most 0.010 ns optimistic; top median -0.023 ns, at
most 0.020 ns optimistic).

SRAM reads and clock
--------------------

===============================================  ========================  ========================
Figure                                           Release 3.0               Release 3.1
===============================================  ========================  ========================
Transition bank read, worst setup (sign-off)     +0.437 ns                 +0.455 ns
Capture bank read, worst setup (sign-off)        +0.370 ns                 +0.353 ns
``clk`` in the lane at slow, insertion           1.198 to 1.743 ns         1.255 to 1.839 ns
``clk`` in the lane at slow, sink skew           0.545 ns                  0.584 ns
Lane free / gated / delayed flops, skew at slow  0.139 / 0.110 / 0.158 ns  0.155 / 0.135 / 0.209 ns
``clk`` at the top's flops at slow, insertion    2.676 to 2.790 ns         2.727 to 2.905 ns
``clk`` at the top's flops, skew at slow / fast  0.114 / 0.052 ns          0.178 / 0.066 ns
``reg_clk`` at the top's flops at slow           0.368 to 0.390 ns         0.583 to 0.612 ns
===============================================  ========================  ========================

Insertion delays and skews in ns are from ``make clock-report`` with the sign-off run's parasitics. The
lane's delayed flops are the read registers behind the lead buffers. Every tree pin, the gates and their
copies included, keeps within the 0.25 ns clock-path slew at every corner and mode (own check
``clock_slew``, 8 runs).

Gate enables
------------

``make gate-enables`` reads setup and hold at every gate's enable on the routed layouts with the flow's
parasitics, one corner a session:

=====  ======  =====  =====  ===============  ==============  =========================
Level  Corner  Mode   Gates  Worst setup      Worst hold      Gate's lead over its flops
=====  ======  =====  =====  ===============  ==============  =========================
lane   slow    func   182    +1.51 ns         +0.965 ns       0.284 to 0.671 ns
lane   fast    func   182    +5.14 ns         +0.342 ns       0.119 to 0.273 ns
lane   slow    shift  182    +34.01 ns        +0.965 ns
lane   fast    shift  182    +37.64 ns        +0.342 ns
top    slow    func   168    +0.891 ns        +0.747 ns       0.267 to 0.591 ns
top    fast    func   168    +4.968 ns        +0.262 ns       0.116 to 0.222 ns
top    slow    shift  168    +27.86 ns        +0.747 ns
top    fast    shift  168    +29.048 ns       +0.262 ns
=====  ======  =====  =====  ===============  ==============  =========================

The lane's worst enable is a rule gate's, as in release 3.0 (+1.538 ns). The top's is a merge entry's copy,
from ``u_merge.rec_valid_q``. The first top, with one gate an entry and a deep tree below it, read +0.364 ns
there (record ``clock_gating``).

Power integrity
---------------

``make power-results`` at 1.25 times the peak power:

==================================================  ==================  ==================
Figure                                              Release 3.0         Release 3.1
==================================================  ==================  ==================
IR drop, VDD, both levels                           0.698%              0.560%
IR drop, VSS, both levels                           0.679%              0.509%
Top worst cell at peak, VDD / VSS                   0.525% / 0.579%     0.460% / 0.518%
Current density, top / lane (Metal1)                90.3% / 28.6%       89.7% / 18.0%
Current density, straps and vias, worst             43.0% (TopMetal1)   36.2% (TopMetal1)
Largest tap current, VDD / VSS                      64.93 / 73.95 mA    54.66 / 62.35 mA
==================================================  ==================  ==================

Current density is given as a share of the bar, 70% of the LEF limit. The top's worst Metal1 segment is
still the VSS rail in the spine at x = 2015 um beside the capture bus's output buffers. The pass-through
stages and their buffers are not gated, so the current there barely moves, and it stays the block's
thinnest margin.

Cells, area and wiring
----------------------

=========================================  ================  =========================
Figure                                     Release 3.0       Release 3.1
=========================================  ================  =========================
Lane synthesized area                      1,128,516 um2     1,119,085 um2
Lane start at the floorplan                51.93%            51.53%
Top synthesized area                       196,653 um2       172,399 um2
Gates added, lane / top                    none              14 / 24 (168 with copies)
Lane cells placed, with / without spares   24,585 / 24,073   23,627 / 23,115
Top cells placed, with / without spares    16,132 / 15,492   14,300 / 13,660
Lane utilization, floorplan / final        51.9% / 55.0%     51.5% / 54.6%
Wire length, lane / top                    2.061 / 2.161 m   2.094 / 2.112 m
Coverage, lane lines / branches            321/321, 113/113  333/333, 112/112
Coverage, top lines / branches             637/637, 250/251  666/666, 252/253
Mutants (all, control), lane at a release  28/30, 19/20      28/30, 19/20
Mutants (all, control), top                28/30, 20/20      29/30, 20/20
=========================================  ================  =========================

The hold logic that gating took out is 9,431 um2 in the lane and 24,254 um2 at the top, gates counted.
Placed cells count the standard cells of each level's final netlist, fill and taps aside. The mutant
survivors are in the mutant record.

Hand-off
--------

``make handoff`` compares each level's abstract with release 3.0's (``views/release_3_0``): both keep its
pins, outline and obstructions, and antenna figures differ at 141 lane pins and 509 top pins. The pin order
tables are unchanged (own check ``pin_order``). The timing models are at 7.5 ns in both modes, and the model
check passed 219 figures within 20 ps (60 ps on the top's pass-through inputs), with 3 untimed in both
sessions. The spare-cell tables hold 512 spares a lane and 640 at the top, and the spare flops stay on the
free clock.

The ECO stages and self-tests
-----------------------------

``make signoff-selftest`` on release 3.1's layouts at first failed in the metal-only ECO self-test, on the
test change in ``tests/cases/eco_selftest``, which the new netlist exposed in three places:

* The plan mended STATUS bit 4 at a net with a select that lay in that net's own fan-out, a loop that the
  plan's proof did not see, since it reads the net's old value there. The equivalence check rejected it.
  A select or value now never lies behind the mended net.
* The edit tapped a repair buffer's net that already drove eight loads, and the ECO's timing stage stopped
  on the fanout limit. A leaf that several routed nets compute now takes one that keeps the limit, or the
  edit stops.
* The proof's self-test spoiled a used nand2 into a nor2 where the map had given the gate one net on both
  inputs, so both agreed and the spoiled netlist was proved equal. The spoil now inverts the gate. The reach
  self-test asked for a mux2, which the new plan does not use, and now takes the first gate of a master that
  a spare group holds once.

The proof of an ECO netlist also allows copies of clock gates, which the top's clock stage makes. After
these changes (commit b85d32f) ``make signoff-selftest`` caught all 34 cases on the record run's layouts,
the ECO stages' own among them, in 2 min 31 s.

What was not run or stands open
-------------------------------

* The lane's class queue and its record queue entry 7 stay on the free clock, because the lane's
  floorplan bar leaves no room for their hold logic to go (review item P-1). They draw about 0.8 mW a lane.
* The top's worst Metal1 current density stays at 89.7% of the bar, at the pass-through block, which
  gating does not touch.
* The seed 2 and 3 mutant draws, gate-level simulation at other periods and ``make bench-periods`` were
  not run on release 3.1's RTL.
* The RTL proof against release 3.0 reads the synthesized netlists, not the top's gate copies, which
  sign-off's equivalence check proves against the RTL.
* Fill and density are left to the chip, and the SRAMs are black boxes in DRC and LVS, as before.

===========================================
Clock insertion delay and skew, both levels
===========================================

Release 2.0's figures are in its section at the end (Release run, Tables 9 to 11). The sections before it
hold release 1.0's figures, from the final layouts of commit 98f43da. ``make clock-report`` ran inside the
whole sign-off run of both levels on those layouts (``make signoff SIGNOFF_FLAGS=--record``, recorded in
``runs/signoff.csv`` at commit 3ec9e31), on the lane's and the top's final netlists with the parasitics that
the sign-off runs extracted at the slow, typical and fast corners. It wrote ``build/clock_report/clock_report.tsv``
and ``clock_report.txt``. Each level, mode and corner is one session on the timer that flat timing uses. At
the top the lane netlist stands under every lane instance with the lane's own parasitics, so the lanes'
registers are timed through the top's tree and their own. All twelve sessions ran (two levels, two modes,
three corners).

The first measurement, on the layouts that signed off at commit a3f3342 with the report of commit e0afca7,
is kept in the before columns and in Changes from a3f3342.

The figures are taken as follows:

- A sink is every register clock pin and SRAM clock pin. Clock gates belong to the tree and are no
  sinks.
- Arrival is the rising edge midway between its early and late arrival. With the constraints'
  symmetric 5% derates this is the arrival without derates.
- Sink skew is the latest arrival less the earliest over the sinks named.
- Path skew is the launch clock latency less the capture clock latency of a timed register pair, after
  the reconvergence credit and without uncertainty. Positive path skew costs setup and helps hold.
  Table 1 gives the figure of the timer's clock skew report for each check, which looks at every
  related pair. The path tables give it on the worst path into every endpoint.

Insertion delay and skew
------------------------

Modes func and shift give the same arrivals to the picosecond, because no mux stands in either clock
path, so one row serves both. The only difference is the hold path skew of ``clk`` at the top at fast
(-0.173 ns in func, -0.154 ns in shift). In func that pair runs from the core reset synchronizer
(``u_rst_core.stage2_q``) into ``u_lane2/u_capture.pair[1]``, and shift times no recovery or removal
checks.

Table 1. Insertion delay from the clock port and skew (ns), modes func and shift. The before column is the
sink skew at a3f3342.

======== ====== ========= ========================= ====== ===== ============== ===========================
Clock    Corner Level     Insertion min, max, mean  Sink   Sink  Path skew,     Sinks
                                                    skew   skew  setup / hold
                                                    before
======== ====== ========= ========================= ====== ===== ============== ===========================
clk      slow   lane      1.218, 1.628, 1.447       0.368  0.410 0.645 / 0.526  4581 flops, 6 SRAM clock pins
clk      slow   both      2.287, 2.831, 2.561       0.462  0.544 0.645 / -0.504 4 lanes and 2593 top flops
clk      typ    lane      0.801, 1.032, 0.928       0.223  0.231 0.404 / -0.233
clk      typ    both      1.496, 1.770, 1.641       0.247  0.275 0.404 / -0.269
clk      fast   lane      0.560, 0.706, 0.632       0.145  0.146 0.267 / -0.154
clk      fast   both      1.051, 1.208, 1.130       0.159  0.156 0.267 / -0.173
reg_clk  slow   top       0.372, 0.383, 0.377       0.008  0.010 0.023 / -0.023 87 top flops
reg_clk  typ    top       0.238, 0.244, 0.241       0.006  0.006 0.014 / -0.013
reg_clk  fast   top       0.163, 0.167, 0.166       0.005  0.004 0.010 / -0.010
======== ====== ========= ========================= ====== ===== ============== ===========================

The setup pair of ``clk`` is at every corner and level the enable of a rule register's clock gate, from
``u_control.busy_q`` to ``u_classify.g_expression[0].g_rule[4].u_low_gate``, because the gate sits about
0.7 ns up the tree from the register that drives its enable (1.533 against 0.831 ns at slow). At the lane
the hold pair is that one at slow, and from the capture bank's ``B_CLK`` to a read register
(``u_capture.pair[22]`` at typical, ``pair[1]`` at fast) at the other corners, where the bank keeps over
2 ns of hold slack. At the top the hold pair runs from a lane's ``u_records.rec_data`` to the top's
``u_merge.rec_data_q`` at slow and typical.

Table 2. Each lane and the top's own registers on ``clk``, both levels timed together (ns). The clock
input is read at the first cell inside the lane (``clkbuf_0_clk/A``).

========= ============= ============= ============= ============= ============= =============
Group     Clock input,  Insertion,    Sink skew,    Clock input,  Insertion,    Sink skew,
          slow          slow          slow          fast          fast          fast
========= ============= ============= ============= ============= ============= =============
u_lane0   1.131         2.335 - 2.745 0.410         0.510         1.062 - 1.208 0.146
u_lane1   1.101         2.287 - 2.697 0.410         0.505         1.051 - 1.197 0.146
u_lane2   1.131         2.335 - 2.745 0.410         0.510         1.062 - 1.208 0.146
u_lane3   1.102         2.288 - 2.697 0.410         0.506         1.052 - 1.198 0.146
top flops               2.646 - 2.831 0.185                       1.108 - 1.185 0.077
========= ============= ============= ============= ============= ============= =============

- The lanes' clock inputs lie within 30 ps of each other at slow. ``u_lane0`` and ``u_lane2`` read the
  same to 0.1 ps, and so do ``u_lane1`` and ``u_lane3`` to 0.4 ps.
- Inside each lane the tree reads 0.01 to 0.03 ns shorter than the lane alone (1.186 to 1.614 ns from
  the input at slow), because the top's leaf buffer drives the input with a sharper edge than the
  driving cell that the lane's constraints assume.
- The top's own flops arrive 0.15 to 0.20 ns after the lanes' flop mean at slow (2.714 against 2.517 to
  2.564 ns), and within 0.01 ns of it at fast.

Where the lane's skew comes from
--------------------------------

Our sessions read 0.410 ns over the lane's 4587 sinks at slow, which are the 4581 flops and the 6 SRAM
clock pins. The flow's final clock report gives 0.428 ns over the same sinks (the figure of the lane setup
record), from 1.160 to 1.588 ns. That report is taken in its session with all three corners loaded and
reads the early end 0.058 ns and the late end 0.040 ns earlier than ours. Our mean of 1.447 ns agrees with
the sign-off command's latency of 1.447 ns, and its clock skew of 0.253 ns is the spread of the flops alone
(ours 1.375 to 1.628 ns).

Table 3. The lane's sinks by kind (ns). Gated flops lie behind a clock gate. Delayed read flops are the
capture bank's read registers that stand behind the advance buffers, now all 32 of them.

==================== ===== ======================== ===== ======================== =====
Kind                 Sinks Slow min, max, mean      Skew  Fast min, max, mean      Skew
==================== ===== ======================== ===== ======================== =====
free flops           1525  1.375, 1.495, 1.425      0.120 0.603, 0.653, 0.630      0.050
gated flops          3024  1.399, 1.518, 1.456      0.119 0.604, 0.658, 0.633      0.055
delayed read flops   32    1.545, 1.628, 1.592      0.083 0.669, 0.706, 0.688      0.037
SRAM clock pins      6     1.218, 1.315, 1.262      0.097 0.560, 0.600, 0.574      0.040
all                  4587  1.218, 1.628, 1.447      0.410 0.560, 0.706, 0.632      0.146
==================== ===== ======================== ===== ======================== =====

- The early end is the SRAM clock pins. They arrive from 1.218 ns (``u_step0``, ``A_CLK``) to 1.315 ns
  (the capture bank's ``B_CLK``, the latest of them), 0.13 to 0.23 ns before the flop mean. Nothing in the
  lane's clock step places them, and the tree builder, which works to a skew bound rather than to a
  latency, left them early. The early launch helps every read path out of the banks (path skew -0.226 to
  -0.025 ns on the 288 read paths) and costs only the paths into them, which keep at least 3.8 ns of
  setup.
- The late end is the capture bank's read registers. The clock step delays each leaf net whose read
  registers lead ``B_CLK`` by less than the 0.20 ns aim with one ``sg13g2_buf_2``. On this layout it
  delayed nine leaf nets, which hold all 32 read registers, where the a3f3342 layout had three nets and
  15 registers. The 32 registers end 0.230 to 0.313 ns behind ``B_CLK`` (0.242 ns least in the flow's
  report), so the advance overshoots its aim by up to 0.113 ns, and they are the lane's latest sinks.
- Between the two ends, the 4549 other flops span 0.143 ns, inside the tree builder's bound of 0.25 ns.
  Gated flops arrive 0.03 ns later than free ones on average, with the same spread.
- The tree builder was held to 0.25 ns of skew, leaves of at most eight pins and a slew aim of 0.15
  ns. On estimated wires the flow's report at the clock step gave 0.380 ns over the same sinks after the
  advance, and the routed wires add 0.048 ns to that.
- Scan does not change the tree. The lane has only ``clk``, and ``reg_clk`` reaches the top's 87 flops
  alone, within 10 ps.

The lane's span of 0.41 ns is therefore the sum of three parts: the SRAM clocks 0.157 ns ahead of the
earliest flop, 0.143 ns among the flops that the builder balanced, and the read registers up to 0.110 ns
past the latest of those. The first and the last serve the bank read paths. The read registers are late
by design, through the advance, and the SRAM clocks are early because the tree builder left them so.

What it costs on timed paths
----------------------------

Table 4. Path skew on the worst path into every endpoint of the lane (ns), func. Shift and every lane
at the top read the same.

====== ====== ============= ===== ================ ============ =========
Check  Corner End           Paths Skew min, max    Worst slack  Its skew
====== ====== ============= ===== ================ ============ =========
setup  slow   register      9042  -0.226, +0.290   +0.970       -0.125
hold   slow   register      9042  -0.422, +0.152   +0.378       -0.069
setup  slow   clock gate    168   +0.313, +0.625   +2.068       +0.619
setup  slow   SRAM input    614   +0.167, +0.353   +3.829       +0.252
hold   fast   register      9042  -0.154, +0.065   +0.122       -0.049
hold   fast   clock gate    168   +0.059, +0.217   +0.308       +0.083
hold   fast   SRAM input    614   -0.029, +0.076   +0.129       -0.019
====== ====== ============= ===== ================ ============ =========

- The lane's worst setup path is now the capture bank's read path, from ``u_capture.u_bank.u_macro/B_DOUT[16]``
  to ``u_capture.pair[16]``, at +0.970 ns with -0.125 ns of skew, so the advance adds to its slack. The
  worst transition bank read, ``u_step1`` to ``u_step1.entry_q[12]``, has +1.004 ns with -0.026 ns. Only
  read paths stand under 1.1 ns of slack (124 of them at slow), and all 288 carry negative skew.
- The delayed read registers cost the paths into the classifier. The worst of them, ``pair[16]`` to
  ``u_classify.classes[17]``, carries +0.214 ns of skew at +1.417 ns of slack, and the largest, ``pair[3]``
  to ``classes[7]``, +0.290 ns at +1.761 ns.
- The least hold slack between registers is +0.122 ns at fast, on a scan path from
  ``u_records.segment_q[11]`` into ``u_records.record_q[55]``, with -0.049 ns of skew. The SRAM inputs keep
  +0.129 ns (``B_MEN`` of the capture bank) and the gate enables +0.308 ns.
- Between the levels, paths from the top into a lane carry +0.25 to +0.41 ns of setup skew at slow
  with at least +1.30 ns of slack. Paths from a lane to the top carry down to -0.50 ns of hold skew at
  slow and -0.14 ns at fast, with at least +0.397 ns of hold slack at fast. The top's own least hold slack
  is +0.148 ns at fast, on a scan path from ``u_feed.skid_data_q[63]`` into ``u_feed.head_data_q[38]``.
- The report also gives recovery and removal at the top in func. The reset paths into the lanes keep at
  least +1.74 ns of recovery at slow and +0.99 ns of removal at fast, and the top's own +0.35 ns of removal
  at fast.

The lane's span of 0.41 ns is acceptable. Every timed path meets at every corner and mode, the worst setup
path gains from the skew, and the paths that the late read registers cost keep over 1.4 ns.

Neither change to the lane's clock step that the a3f3342 record weighed would help now, and we have made
neither.

- Trimming the advance toward its 0.20 ns aim would bring the span down to about 0.30 ns (the latest sink
  would be a gated flop at 1.518 ns), but it would take slack from the capture read paths, which are now
  the lane's worst.
- Clocking the 24 ``u_classify.classes`` registers late was meant for the classifier path, which was the
  worst at a3f3342 (+0.076 ns) and now keeps +1.417 ns.

Changes from a3f3342
--------------------

The lane was rebuilt with wire estimates fitted to its extraction (the lane setup record), which gave a new
placement, tree and ECO, and the top was routed again on the new lane views and repaired for hold.

========================================== ============= ============= =====================================
Figure (slow unless named)                 a3f3342       98f43da       Cause
========================================== ============= ============= =====================================
Lane insertion, mean (ns)                  1.417         1.447         new tree on the new placement
Lane sink skew (ns)                        0.368         0.410         all 32 read registers delayed
Lane sink skew, flow's report (ns)         0.361         0.428         all 32 read registers delayed
Lane flops alone, sign-off skew (ns)       0.245         0.253         all 32 read registers delayed
Free and gated flops, span (ns)            0.177         0.143         new tree
Delayed read registers                     15            32            nine leaf nets delayed, not three
Capture bank lead, least (ns)              0.214         0.230         every read register now delayed
Lane worst setup, its skew (ns)            +0.076,       +0.970,       worst path moved to the bank read
                                           +0.117        -0.125
Lane worst hold at fast (ns)               +0.128        +0.122        new ECO
Both levels, sink skew (ns)                0.462         0.544         lanes 0.410, top flops 0.185
Lane clock inputs at the top (ns)          0.972 - 0.993 1.101 - 1.131 top routed and repaired again
Top flops after the lanes' flop mean (ns)  0.16          0.15 - 0.20   top routed and repaired again
reg_clk insertion, mean (ns)               0.440         0.377         top routed and repaired again
========================================== ============= ============= =====================================

At a3f3342 the lane's worst setup path ran from the read register ``u_capture.pair[25]`` into
``u_classify.classes[22]`` at +0.076 ns, because the lane's wire estimates had missed long nets on the
classifier path. With the fitted estimates that path keeps over 1.4 ns, and the bank read path, which is
bound by the bank's clock-to-output time, is now the worst.

Failing inputs
--------------

The report fails, with a line naming the cause and a non-zero exit, when an input is missing, when a
clock net has no parasitics, when a clock reaches no sink, or when a figure can't be read. Two spoiled
runs:

::

    $ make clock-report CLOCK_REPORT=build/clock_bad/missing_spef \
        CLOCK_LANE_SPEF_DIR=build/clock_bad/no_parasitics CLOCK_MODES=func CLOCK_CORNERS=slow
    FAIL: lane func slow: missing input build/clock_bad/no_parasitics/slow_1p08V_125C.spef
    FAIL: top func slow: missing input build/clock_bad/no_parasitics/slow_1p08V_125C.spef
    clock report: 2 of 2 sessions failed, see build/clock_bad/missing_spef/clock_report.txt

    $ make clock-report CLOCK_REPORT=build/clock_bad/wrong_spef \
        CLOCK_TOP_SPEF_DIR=build/signoff/dse_lane/parasitics CLOCK_MODES=func CLOCK_CORNERS=slow
    FAIL: top func slow: clock net clknet_leaf_296_clk has no parasitics at clkbuf_leaf_296_clk/X
    clock report: 1 of 2 sessions failed, see build/clock_bad/wrong_spef/clock_report.txt

Both ended in make's error exit.

Not measured
------------

- Falling edges, and any delay inside the SRAMs, whose Liberty gives none from the clock pin.
- Paths other than the worst into each endpoint, and paths between ``clk`` and ``reg_clk``, which are
  bounded without clock latency.
- The open timer (OpenROAD's sta) was compared with the timer of record on the a3f3342 layouts only. It
  gave the same sink figures for the lane alone and sink figures within 0.02 ns at the top, but its path
  skew on hold checks differed, so path figures rest on the timer of record alone.
- The arrival of each SRAM clock pin other than the earliest and the latest, and of each read register, is
  not in the report, so the lead of each read register was not read one by one.

Release 2.0: trunk rule and hold in both modes
----------------------------------------------

In release 2.0 the clock trunks of both levels route on a double-spacing rule, and hold is repaired in
both modes. A clock net is a trunk when every pin that it drives belongs to a tree buffer or inverter, a
clock gate or, at the top, a lane's clock pin. A net that reaches a flop or an SRAM clock pin is a leaf. The
trunks get the rule ``clock_trunk_spacing`` (the layers' own widths, twice their spacing) at the start of
the global-route stage, after the clock stage's repair. The trees are still built with ``-apply_ndr none``,
because repair after the tree can stop on a rule that the tree builder sets (ODB-0445).

Every hold repair (clock stage, global-route stage, routed ECO) now runs in mode func and then again in mode
shift, and the session returns to func for the checks and reports. A second reading of the constraints only
adds to the first, and the two modes put port delays and exceptions on different ports, so these are taken
back before the other mode is read. Each mode read this way gives the same slacks as a session that reads
only that mode, to 3 ps. The routed ECOs count a shift corner under the hold floor as a violation.

The trial ran on the release 2.0 RTL with commits ae3a4bd and 095c674. The lane ran through ``make
lane-final lane-views``. The top's global route overflowed (see below), so the top's last four stages ran
from its clock-stage database outside make, with the flow's own scripts and the overflow stop turned into a
message. Figures come from the flow's own reports and extraction, with all three corners in one session.

Table 5. The trial at both levels.

======================================== ====================== ======================
Figure                                   Lane                   Top
======================================== ====================== ======================
Trunk nets with the rule                 360 of 360             153 of 153
ODB-0445 in any stage                    none                   none
Global-route repair                      passed                 passed
Routed ECO repair                        passed, one round      passed, one round
Router violations at the final stage     0                      0
Antenna violations at the final stage    0                      0
Rule wire that the router tapered        985 um (at pins)       485 um (at pins)
Rule wire beside a closer neighbour      0 of 60,220 um         0 of 28,460 um
Global-route overflow (tracks)           33, all with free      49, stops the stage
                                         tracks                 (with or without rule)
======================================== ====================== ======================

The global router gave up the rule on 11 of the top's trunks in its congested gcells (GRT-0273), but the
nets keep the rule in the database and the detailed router routed them with it. ``make clock-trunks`` reads
the final DEF and measures, for each straight rule wire on its layer, the length beside a wire of another
net on the same layer that stands closer than the rule's spacing. Tapered pieces, vias, jogs and supply
shapes are not measured. Given release 1.1's lane DEF with the rule's definition added, it found 1,562 um
of trunk wire closer than the rule, so the measurement does find such wires.

The top's overflow does not come from the rule. The same stage on the same clock-stage database without the
rule overflowed by 49 tracks on 38 gcell edges, against 49 on 34 with it. It lies on Metal3 and Metal5 near
y = 1325 um, at the spine's north edge. The record of routing the top's spine in release 2.0 gives what
followed.

Hold in both modes
~~~~~~~~~~~~~~~~~~

Table 6. Least hold slack at the fast corner (ns), from the flow's extraction of the final layouts. The
floor is 0.10 ns at the lane (its hold margin) and 0.14 ns at the top (``eco_hold_floor``). The starting
rows were read from the release 1.1 build with the same procedure that the final stages now run.

=================================== ========== ========== =========================================
Layout                              func       shift      Least shift end
=================================== ========== ========== =========================================
Lane, release 1.0 and 1.1           +0.129     +0.129
Top, release 1.0                    +0.150     +0.134     under the top's floor
Top, release 1.1                    +0.147     +0.126     ``scan_out[17]`` (sign-off read +0.101)
Lane, release 2.0 trial             +0.129     +0.129
Top, release 2.0 trial              +0.151     +0.151
=================================== ========== ========== =========================================

At the slow and typical corners the trial's top keeps +0.437 and +0.258 ns in both modes, and the lane
+0.370 and +0.224 ns. The shift repairs were small. At the lane they found nothing to repair at the clock and
global-route stages, and padded 30 ends in the ECO. At the top they added 1 buffer at the clock stage, 13 at
global route and 92 in the ECO, against 64, 298 and 803 in func.

Insertion, skew and capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 7. Clock figures from the flow's final clock report (``clk`` of the lane, ``clk`` and ``reg_clk`` of
the top's own flops, ns). Modes func and shift give the same arrivals, since no mux stands in either clock
path, so one row serves both. Releases 1.0 and 1.1 have the same lane.

======== ====== ===== ======================= ======================= =======================
Clock    Corner Level Release 1.0             Release 1.1             Release 2.0 trial
                      min, max, mean (skew)   min, max, mean (skew)   min, max, mean (skew)
======== ====== ===== ======================= ======================= =======================
clk      slow   lane  1.160, 1.588, 1.399     same as 1.0             1.146, 1.566, 1.383
                      (0.428)                                         (0.420)
clk      typ    lane  0.734, 0.978, 0.872     same as 1.0             0.727, 0.967, 0.865
                      (0.244)                                         (0.240)
clk      fast   lane  0.495, 0.641, 0.577     same as 1.0             0.493, 0.640, 0.574
                      (0.146)                                         (0.147)
clk      slow   top   2.583, 2.768, 2.657     2.757, 3.134, 2.956     2.358, 2.568, 2.462
                      (0.185)                 (0.378)                 (0.211)
clk      typ    top   1.586, 1.696, 1.628     1.681, 1.904, 1.798     1.460, 1.574, 1.518
                      (0.109)                 (0.223)                 (0.114)
clk      fast   top   1.039, 1.105, 1.063     1.092, 1.219, 1.155     0.964, 1.021, 0.998
                      (0.066)                 (0.127)                 (0.057)
reg_clk  slow   top   0.363, 0.370, 0.366     0.363, 0.370, 0.366     0.299, 0.305, 0.301
                      (0.008)                 (0.008)                 (0.006)
reg_clk  typ    top   0.227, 0.230, 0.228     0.227, 0.230, 0.228     0.191, 0.193, 0.192
                      (0.003)                 (0.003)                 (0.002)
reg_clk  fast   top   0.150, 0.152, 0.151     0.150, 0.152, 0.151     0.129, 0.131, 0.130
                      (0.002)                 (0.002)                 (0.002)
======== ====== ===== ======================= ======================= =======================

The top's clock at slow is 0.195 ns earlier than release 1.0's and 0.494 ns earlier than release 1.1's, and
its skew over the top's flops is 0.211 ns against 0.185 and 0.378 ns. The trial's top has a new placement and
tree, so this mixes the rule with the new layout. Sign-off's clock report (the tables above) reads from the
sign-off netlists and parasitics, which the trial did not make. The integrator must fill Table 1's release
2.0 rows from ``make clock-report`` after the release run.

Table 8. Clock net capacitance (pF) at the typical corner, from the flow's own extraction of each final
layout (``make clock-trunks``). Release 1.0 and 1.1 trunks are found by the same rule on their DEFs. For
the trial's top, and for the spine tracks below, ``scripts/clock/trunk_wires.py`` ran on the trial's own
final DEF and SPEF, since the make target reads the top's final folder, which the trial did not write.

====== ============ ====== ====== ====== ===========================================
Level  Release      Trunk  Leaf   All    Trunk nets
====== ============ ====== ====== ====== ===========================================
lane   1.0 and 1.1  7.612  10.082 17.694 360
lane   2.0 trial    7.280  10.071 17.351 360
top    1.0          4.262  4.953  9.214  139
top    1.1          5.292  5.272  10.564 139
top    2.0 trial    3.981  4.281  8.262  153
====== ============ ====== ====== ====== ===========================================

The lane's trunks lost 4% of their capacitance under the rule on 1% more wire (61,205 against 60,678 um). ECO 1 had added 24% to
the top's trunk capacitance through the wires that it laid beside them. The trial's top trunks carry 7%
less than release 1.0's on 3% more wire (28,946 against 27,990 um).

Spine tracks
~~~~~~~~~~~~

We count the rule's cost on the routed wires of the top. Under the rule a wire keeps twice the spacing to
its neighbours, which on every routing layer here closes the next track on each side (on Metal5, 0.42 um
pitch, 0.20 um wide, the neighbour's edge would stand 0.22 um away against 0.42 um). Each trunk wire that
crosses a cut through the spine therefore costs two tracks there. ``make clock-trunks`` counts the
trunk wires that cross five vertical cuts through the spine (y = 1183.1 to 1326.8 um, 343 tracks a layer),
at 1/8, 3/8, 1/2, 5/8 and 7/8 of the die's width, and two horizontal cuts through the channel between the
lane columns (x = 1989.1 to 2029.0 um) at the middle of each row of lanes.

=========== ========= ======================== ===================================
Cut         x (um)    Trunk wires crossing     Tracks closed by the rule
=========== ========= ======================== ===================================
spine 1/8   502.3     10 on Metal5             20 of 343 on Metal5 (5.8%)
spine 3/8   1506.8    4 on Metal5              8 of 343 (2.3%)
spine 1/2   2009.0    2 on Metal5              4 of 343 (1.2%)
spine 5/8   2511.3    7 on Metal5              14 of 343 (4.1%)
spine 7/8   3515.8    4 on Metal5              8 of 343 (2.3%)
channel     (2 cuts)  none                     none
=========== ========= ======================== ===================================

No trunk runs on Metal3 or TopMetal1 across the spine, and none runs along the channel. The rule therefore
costs at most 20 of the spine's 686 horizontal Metal3 and Metal5 tracks at any cut.

Release run
~~~~~~~~~~~

The rule was adopted at both levels. Once the top routed through make (see the record of routing the
top's spine in release 2.0), the release run's ``make clock-report`` gave the figures below, from the
sign-off runs' netlists and parasitics, and ``make clock-trunks`` ran on the same final layouts. Modes
func and shift give the same arrivals at every corner in all three releases, so one row serves both.

Table 9. Insertion delay and skew (ns) from the clock reports of the three releases' sign-off runs:
release 1.0 and 1.1 from the release run at 65265a6, release 2.0 from its own release run. "Top flops" are
the top's own registers on ``clk``; "both levels" also holds every register and SRAM clock pin of the four
lanes under the top's tree.

============ ====== ====================== ====================== ======================
Sinks        Corner Release 1.0            Release 1.1            Release 2.0
                    mean (skew)            mean (skew)            mean (skew)
============ ====== ====================== ====================== ======================
top flops    slow   2.714 (0.185)          3.038 (0.392)          2.419 (0.130)
top flops    typ    1.696 (0.115)          1.892 (0.237)          1.534 (0.078)
top flops    fast   1.136 (0.077)          1.253 (0.141)          1.044 (0.049)
both levels  slow   2.561 (0.544)          2.767 (0.779)          2.394 (0.376)
both levels  typ    1.641 (0.275)          1.767 (0.417)          1.556 (0.229)
both levels  fast   1.130 (0.156)          1.209 (0.215)          1.086 (0.152)
lane alone   slow   1.447 (0.410)          1.447 (0.410)          1.412 (0.327)
lane alone   typ    0.928 (0.231)          0.928 (0.231)          0.907 (0.201)
lane alone   fast   0.632 (0.146)          0.632 (0.146)          0.618 (0.140)
reg_clk      slow   0.377 (0.010)          0.377 (0.010)          0.292 (0.008)
reg_clk      typ    0.241 (0.006)          0.241 (0.006)          0.191 (0.007)
reg_clk      fast   0.166 (0.004)          0.166 (0.004)          0.130 (0.007)
============ ====== ====================== ====================== ======================

The skew over the top's flops is 0.130 ns at slow, against 0.185 ns in release 1.0 and 0.392 ns in
release 1.1, and their mean arrival is 0.295 ns earlier than release 1.0's. The lane's spread fell from
0.410 to 0.327 ns at slow. Sign-off's port skew check reads the top's port registers within 0.057 ns of
their mean at slow (limit 0.5 ns).

Table 10. Clock net capacitance (pF) at the typical corner, from ``make clock-trunks`` on each release's
final layout and the flow's own extraction. Trunks are found by the same rule in all three releases.

====== ============ ====== ====== ====== ===========
Level  Release      Trunk  Leaf   All    Trunk nets
====== ============ ====== ====== ====== ===========
lane   1.0 and 1.1  7.612  10.082 17.694 360
lane   2.0          8.148  10.036 18.184 384
top    1.0          4.262  4.953  9.214  139
top    1.1          5.292  5.272  10.564 139
top    2.0          3.680  5.690  9.370  130
====== ============ ====== ====== ====== ===========

All 384 trunks of the lane and 130 of the top carry the rule, and ``make clock-trunks`` finds no rule wire
with a neighbour closer than the rule's spacing at either level. The lane's trunks carry 7% more
capacitance than release 1.0's, on a new tree with 24 more trunk nets; its leaves carry the same. The
top's trunks carry 14% less than release 1.0's and 30% less than release 1.1's. Its leaves carry 15% more
than release 1.0's, since they reach 2,635 top flops with the spare flops and the EXPR_ENABLE registers
(2,593 in release 1.0) on a new placement.

Table 11. Spine tracks that the rule takes on the release layout, from ``make clock-trunks`` (cuts as for
Table 8; 343 tracks a layer on Metal3 and on Metal5).

=========== ========= ================================ ==================================
Cut         x (um)    Trunk wires crossing             Tracks closed by the rule
=========== ========= ================================ ==================================
spine 1/8   502.3     1 on Metal3, 4 on Metal5         10 of 686
spine 3/8   1506.8    2 on Metal5                      4 of 686
spine 1/2   2009.0    1 on Metal3, 2 on Metal5         6 of 686
spine 5/8   2511.3    5 on Metal5                      10 of 686
spine 7/8   3515.8    5 on Metal5                      10 of 686
channel     (2 cuts)  none                             none
=========== ========= ================================ ==================================

The rule costs at most 10 of the spine's 686 horizontal tracks at any cut (1.5%). The top's global route
of the spine ends over with or without it (record of routing the top's spine in release 2.0).

Not checked
~~~~~~~~~~~

- A second reading of the constraints prints STA-9735 (clock defined anew) each time, which is expected.
- The clock nets' capacitance at fast was not measured for release 2.0; the tables give the typical
  corner for all three releases.

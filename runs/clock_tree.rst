===========================================
Clock insertion delay and skew, both levels
===========================================

We measured both clocks on the layouts that signed off at commit a3f3342: the lane's final layout and
the top's layout as the sign-off run exported it, each with the parasitics that the sign-off run
extracted at the slow, typical and fast corners. The figures come from ``make clock-report`` at commit
e0afca7, which writes ``build/clock_report/clock_report.tsv`` and ``clock_report.txt``. Each level, mode
and corner is one session on the timer that flat timing uses. At the top the lane netlist stands under
every lane instance with the lane's own parasitics, so the lanes' registers are timed through the top's
tree and their own. All twelve sessions ran (two levels, two modes, three corners), in about a minute.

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
path, so one row serves both. The only difference is the hold path skew of ``reg_clk`` at slow (-0.022
ns in func, -0.020 ns in shift).

Table 1. Insertion delay from the clock port and skew (ns), modes func and shift.

======== ====== ========= ========================= ===== ============== =====================================
Clock    Corner Level     Insertion min, max, mean  Sink  Path skew,     Sinks
                                                    skew  setup / hold
======== ====== ========= ========================= ===== ============== =====================================
clk      slow   lane      1.212, 1.580, 1.417       0.368 0.656 / 0.529  4581 flops, 6 SRAM clock pins
clk      slow   both      2.158, 2.620, 2.389       0.462 0.656 / -0.476 4 lanes and 2593 top flops
clk      typ    lane      0.781, 1.004, 0.902       0.223 0.414 / -0.240
clk      typ    both      1.411, 1.658, 1.543       0.247 0.414 / -0.271
clk      fast   lane      0.534, 0.679, 0.608       0.145 0.282 / -0.163
clk      fast   both      0.986, 1.145, 1.072       0.159 0.282 / -0.166
reg_clk  slow   top       0.437, 0.445, 0.440       0.008 0.020 / -0.022 87 top flops
reg_clk  typ    top       0.280, 0.285, 0.282       0.006 0.015 / -0.015
reg_clk  fast   top       0.194, 0.199, 0.196       0.005 0.012 / -0.012
======== ====== ========= ========================= ===== ============== =====================================

The setup pair of ``clk`` is at every corner and level the enable of a rule register's clock gate,
from ``u_control.request_write_q`` to a gate such as ``u_classify.g_expression[3].g_rule[11].u_low_gate``,
because the gate sits about 0.6 ns up the tree from the registers that drive its enable. At the lane
the hold pair is that one at slow, and from the capture bank's ``B_CLK`` to its read register
``u_capture.pair[3]`` at typical and fast, where the bank keeps over 2 ns of hold slack. At the top the
hold pair runs from a lane's ``u_records.rec_data`` to the top's ``u_merge.rec_data_q``.

Table 2. Each lane and the top's own registers on ``clk``, both levels timed together (ns). The clock
input is read at the first cell inside the lane.

========= ============= ============= ============= ============= ============= =============
Group     Clock input,  Insertion,    Sink skew,    Clock input,  Insertion,    Sink skew,
          slow          slow          slow          fast          fast          fast
========= ============= ============= ============= ============= ============= =============
u_lane0   0.993         2.172 - 2.540 0.368         0.470         0.990 - 1.135 0.145
u_lane1   0.972         2.158 - 2.526 0.368         0.478         1.000 - 1.145 0.145
u_lane2   0.991         2.171 - 2.538 0.368         0.467         0.986 - 1.132 0.145
u_lane3   0.972         2.158 - 2.526 0.368         0.478         1.000 - 1.145 0.145
top flops               2.465 - 2.620 0.155                       1.062 - 1.129 0.066
========= ============= ============= ============= ============= ============= =============

- The lanes' clock inputs lie within 21 ps of each other at slow. ``u_lane1`` and ``u_lane3`` share one
  leaf of the top's tree.
- Inside each lane the tree reads about 0.03 ns shorter than the lane alone (1.179 to 1.554 ns from
  the input at slow), because the top's leaf buffer drives the input with a sharper edge than the
  driving cell that the lane's constraints assume.
- The top's own flops arrive 0.16 ns after the lanes' flop mean at slow (2.533 against 2.36 to 2.38
  ns), and 0.02 to 0.03 ns after it at fast.

Where the lane's skew comes from
--------------------------------

The 0.361 ns of the lane's routed record is the flow's final clock report. It counts 4587 sinks, which
are the 4581 flops and the 6 SRAM clock pins, so it is not a figure over flops alone. Our sessions read
0.368 ns over the same sinks. Our mean of 1.417 ns agrees with the sign-off command's latency of 1.418 ns,
and its clock skew of 0.245 ns is the spread of the flops alone (ours 1.335 to 1.580 ns, 0.246 ns). The
flow's report, taken in its session with all three corners loaded, reads both ends about 0.05 ns
earlier.

Table 3. The lane's sinks by kind (ns). Gated flops lie behind a clock gate. Read registers are the 15
of the capture bank's 32 read registers that stand behind the advance buffers.

==================== ===== ======================== ===== ======================== =====
Kind                 Sinks Slow min, max, mean      Skew  Fast min, max, mean      Skew
==================== ===== ======================== ===== ======================== =====
free flops           1542  1.335, 1.511, 1.399      0.177 0.571, 0.644, 0.603      0.073
gated flops          3024  1.365, 1.502, 1.426      0.137 0.589, 0.644, 0.611      0.056
delayed read flops   15    1.532, 1.580, 1.565      0.049 0.666, 0.679, 0.674      0.013
SRAM clock pins      6     1.212, 1.357, 1.258      0.145 0.534, 0.596, 0.554      0.062
all                  4587  1.212, 1.580, 1.417      0.368 0.534, 0.679, 0.608      0.145
==================== ===== ======================== ===== ======================== =====

- The early end is the SRAM clock pins. The transition banks arrive at 1.212 to 1.357 ns and the
  capture bank at 1.245 ns (``B_CLK``) and 1.255 ns (``A_CLK``), 0.06 to 0.2 ns before the flop mean.
  Nothing in the lane's clock step places them, and the tree builder, which works to a skew bound
  rather than to a latency, left them early. The early launch helps most read paths out of the banks
  (path skew -0.305 to +0.045 ns on the 288 read paths) and costs only the paths into them, which keep
  at least 2.3 ns of setup. The worst read path leaves ``u_step0``, whose clock pin is the latest of the
  banks at 1.357 ns, with +0.044 ns of skew and +0.943 ns of slack.
- The late end is the capture bank's read registers. The clock step delays three leaf nets by one
  ``sg13g2_buf_2`` each, so that ``B_CLK`` leads all 32 read registers by at least 0.15 ns (aim 0.20 ns).
  The 15 registers behind those buffers end 0.287 to 0.336 ns behind ``B_CLK``, while the 17 others lead
  by 0.214 to 0.266 ns on their own leaves. The advance thus overshoots its aim by up to 0.136 ns, and
  its 15 registers are the lane's latest sinks.
- Between the two ends, the 4566 other flops span 0.177 ns, inside the tree builder's bound of 0.25 ns.
  Gated flops are no later than free ones.
- The tree builder was held to 0.25 ns of skew, leaves of at most eight pins and a slew aim of 0.15
  ns. On estimated wires the flow's report at the clock step gave 0.338 ns over the same sinks after the
  advance, and the routed wires add 0.03 ns to that.
- Scan does not change the tree. The lane has only ``clk``, and ``reg_clk`` reaches the top's 87 flops
  alone, within 8 ps.

What it costs on timed paths
----------------------------

Table 4. Path skew on the worst path into every endpoint of the lane (ns), func. Shift and every lane
at the top read the same.

====== ====== ============= ===== ================ ============ =========
Check  Corner End           Paths Skew min, max    Worst slack  Its skew
====== ====== ============= ===== ================ ============ =========
setup  slow   register      9042  -0.305, +0.282   +0.076       +0.117
hold   slow   register      9042  -0.374, +0.143   +0.381       -0.064
setup  slow   clock gate    168   +0.309, +0.656   +1.675       +0.655
setup  slow   SRAM input    614   +0.082, +0.335   +2.303       +0.260
hold   fast   register      9042  -0.163, +0.059   +0.128       -0.045
hold   fast   clock gate    168   +0.084, +0.204   +0.410       +0.191
hold   fast   SRAM input    614   -0.068, +0.078   +0.137       +0.022
====== ====== ============= ===== ================ ============ =========

- The lane's worst setup path, from ``u_capture.pair[25]`` to ``u_classify.classes[22]``, carries +0.117
  ns of skew. Only 0.024 ns of it is the difference between the two clock pins (1.460 and 1.435 ns).
  The rest is the 5% derate on the unshared branches, less the reconvergence credit. ``pair[25]`` is a
  read register on its own leaf, 0.215 ns behind ``B_CLK``.
- Of the 75 setup paths under 1 ns of slack, 56 carry positive skew, and the 75 average +0.039 ns.
  The delayed read registers cost most on ``pair[7]`` to ``classes[18]``, +0.273 ns of skew at +0.534 ns
  of slack.
- The least hold slack between registers is +0.128 ns at fast, on a scan path into
  ``u_records.group_flags_q``, with -0.045 ns of skew. The SRAM inputs keep +0.137 ns and the gate
  enables +0.410 ns.
- Between the levels, paths from the top into a lane carry +0.24 to +0.43 ns of setup skew at slow
  with at least +1.24 ns of slack. Paths from a lane to the top carry -0.47 ns of hold skew at slow and
  -0.17 ns at fast, with at least +0.286 ns of hold slack at fast. The top's own least hold slack is
  +0.120 ns at fast, on a scan path into ``u_merge.rec_data_q``.

The lane's span of 0.36 ns is acceptable. It is the sum of two offsets that serve the bank read paths,
SRAM clocks early and the capture bank's read registers late, and of 0.177 ns among the other flops
within the builder's bound. Every timed path meets at every corner and mode, and the nominal skew on the
worst setup path is 0.024 ns.

Two changes to the lane's clock step would act on it. We have made neither.

- Trim the advance, so that the 15 delayed read registers stand near the 0.20 ns aim instead of up to
  0.336 ns behind ``B_CLK`` (a weaker delay cell on the three leaf nets, or a check of the lead after
  each net is delayed). The latest sink would then be a free flop at 1.511 ns, and the lane's span at
  slow would fall from 0.368 to about 0.30 ns. The paths from those registers into the classifier would
  gain about 0.1 ns, but the lane's worst setup slack would not move.
- Clock the 24 ``u_classify.classes`` registers about 0.1 ns late, with a delay buffer on their leaf
  nets as the advance does. The worst setup path would gain about 0.09 ns (to about +0.17 ns). The paths
  out of those registers keep at least 5.9 ns of setup, and their hold at fast (+0.136 ns on ``SCD``,
  +0.227 ns on ``D``) would fall by about 0.045 ns. This raises the span rather than lowering it.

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

- The top layout that the build folder holds now was written after the sign-off run, with smaller
  drivers on six buffers of the top's tree, other hold cells and ten cells fewer. It has no sign-off
  parasitics, so it was not measured. The figures are those of the top that signed off.
- Falling edges, and any delay inside the SRAMs, whose Liberty gives none from the clock pin.
- Paths other than the worst into each endpoint, and paths between ``clk`` and ``reg_clk``, which are
  bounded without clock latency.
- The open timer (OpenROAD's sta) gives the same sink figures for the lane alone, and sink figures
  within 0.02 ns at the top, but its path skew on hold checks differs from the timer of record, so path
  figures rest on the timer of record alone.

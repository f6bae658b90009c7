================
Power integrity
================

Supply enters the top on TopMetal2 at five taps a rail, where the chip's core rings cross the north and
south edges. Horizontal TopMetal2 straps of both rails cover the die, the top's vertical TopMetal1 straps
carry current north and south, and each lane takes its supply through TopVia2 onto its own vertical
TopMetal1 straps, which are its supply pins. Inside the lane, Metal5 straps feed the SRAMs and the Metal1
rails.

Release 2.0's figures are in the section Release 2.0 at the end. The sections before it hold release 1.0's.
Those figures come from the whole sign-off run of both levels on the layouts of commit 98f43da
(``make signoff SIGNOFF_FLAGS=--record``, recorded in ``runs/signoff.csv`` at commit 3ec9e31). It gave
SIGNOFF PASS on ``dse_lane`` and ``dse_top``. We then ran ``make power-results`` at 3ec9e31 on that run's
outputs, ``build/signoff/dse_lane`` and ``build/signoff/dse_top``, and it wrote ``build/power``. The flows
and the power scripts are the same at 98f43da and 3ec9e31.

Both sign-off configurations now take power over the workload's throughput window, so the sign-off power
is the peak power: 34.06 mW a lane and 160.81 mW for the top, with the four lanes counted at the lane's
own figure.

::

    [power]
    from_ns = "power_from_ns"
    to_ns = "power_to_ns"

The target of the block specification (Targets) is a static drop within 2% per rail at 1.25 times peak power.
Static drop is linear in the load current, so the 1.25 times figures are the peak figures scaled by 1.25,
and the 2% target is 1.6% at peak. We split it into 0.4% for the lane and 1.2% for the top, as the locked
limits of both levels state.

The before columns below are the peak figures of the layouts of commit a3f3342. Those came from runs of
the power and ir checks alone (``--only power,ir``) with the same window added to the configurations, made
with ``make power-results`` at commit cdc97d9 (see Earlier runs).

How the figures are made
========================

- The lane's own drop is the sign-off run's, with the lane fed at its TopMetal1 pins.
- The top's worst drop is the sign-off run's. To read the drop at the lane pins, the top's grid is solved
  again in OpenROAD with the sign-off run's cell power and each lane at its own run's power. This solve
  gives the same worst drop as the sign-off run on both rails (5.62 and 6.02 mV in the final run), and a
  map of the worst node in every 10 um bin of every layer. The drop at a lane's pins is the worst
  TopMetal1 bin over those pins. The sign-off run's voltage file gives one node for each lane, which is not
  its worst pin.
- The sum of both levels is the worst lane-pin drop of the top plus the lane's own worst drop.
- Tap currents are the sign-off run's segment currents out of each tap. The five taps of a rail add up to
  the load within 0.01 mA.
- Current density takes the sign-off runs' segment currents on the supply shapes of each layout, scaled by
  1.25, against 70% of the technology LEF's DCCURRENTDENSITY (the bar). Vias that share a segment count as
  one array.

Workload and peak load
======================

Power comes from the testbench's workload run (``+test=workload``). The run loads the rules and tables
through the register port, then streams memory words at full rate with half the pass-through bits toggling
each cycle. It prints ``FIGURE power_from_ns`` when the throughput window of 2048 cycles opens and
``FIGURE power_to_ns`` when it closes, and the sign-off runs count activity between the two. The lane's run
counts 33961.1 to 51029.1 ns and the top's 37411.3 to 54479.4 ns, 17068.0 ns in both.

``power-results`` repeats the run in the simulator with a probe (``scripts/power/activity_probe.sv``) that
counts the peak-load activity over the window and over the whole run, in every lane. The last column is
read from the activity that the sign-off runs annotated (lane ``u_lane0`` in the lane's run, the top's own
pins in the top's run).

===================================== ============== ========== ==========
Rate per clk cycle (full rate 0.5)    Probe, window  Probe, run Sign-off
===================================== ============== ========== ==========
Transition bank reads, each bank      0.498 to 0.500 0.190      0.500
Capture port A writes                 0.500          0.190      0.500
Capture port B reads                  0.500          0.190      0.500
Pass-through toggles per bit          0.500          0.500      0.500
===================================== ============== ========== ==========

=========== ================ ================ ================ ================
Expression  State toggles,   Class toggles,   State toggles,   Class toggles,
            window           window           sign-off, lane   sign-off, lane
=========== ================ ================ ================ ================
0           0                0.303 to 0.341   0                0.341
1           0.012 to 0.019   0.426 to 0.461   0.017            0.461
2           0.023 to 0.026   0.358 to 0.421   0.026            0.399
3           0.092 to 0.102   0.190 to 0.216   0.092            0.190
=========== ================ ================ ================ ================

State and class toggles are bit toggles a cycle over an expression's six bits, and the probe's columns
span the four lanes.

Inside the window the workload is at the specification's peak load. Every transition bank is read every
other cycle, both capture ports run at their full-rate duty of one access every other cycle in every lane,
and exactly 72 of the 144 pass-through bits toggle each cycle. Since the sign-off runs now count only the
window, their accesses stand at the full rate of 0.5 as well.

All four expressions now classify and flag. Commit 98f43da replaced the workload's third expression,
``error=1``, whose flag the stream almost never set, with ``state=Capture-DR , state=Shift-DR tdi=1``.
Its class toggles rose from 0.004 to 0.010 a cycle to 0.358 to 0.421, and its state now moves. Expression
0 (``state=Shift-DR tdo=1``) matches a single symbol, so its DFA stays in state 0 by design while its
classes change at 0.30 to 0.34 toggles a cycle. This is the one expression that ``power-results`` reports as
never leaving state 0.

Static drop
===========

All drops are in mV of the 1.20 V supply. The limits at peak are the shares above, and at 1.25 times peak
they are 1.25 times those.

VDD
---

===================== ====== ======= ====== ======= ======= ======= =====================================
Level                 Before Peak mV Peak % Limit % 1.25x % Limit % Worst place at peak
                      mV
===================== ====== ======= ====== ======= ======= ======= =====================================
Lane, own grid        0.967  0.909   0.076  0.40    0.095   0.50    clkbuf_6_32__f_clk (1765.20, 76.11)
Top, worst cell       5.480  5.620   0.468  1.20    0.585   1.50    output430 (2016.94, 1193.99)
Top, at lane pins     4.598  4.664   0.389  1.20    0.486   1.50    u_lane2 (1535, 595)
Lane pins plus lane   5.565  5.573   0.464  1.60    0.581   2.00    u_lane2
===================== ====== ======= ====== ======= ======= ======= =====================================

VSS
---

===================== ====== ======= ====== ======= ======= ======= =====================================
Level                 Before Peak mV Peak % Limit % 1.25x % Limit % Worst place at peak
                      mV
===================== ====== ======= ====== ======= ======= ======= =====================================
Lane, own grid        1.250  0.990   0.083  0.40    0.103   0.50    hold9685 (1176.07, 306.40)
Top, worst cell       5.890  6.020   0.502  1.20    0.627   1.50    output371 (2133.96, 1190.32)
Top, at lane pins     4.280  4.341   0.362  1.20    0.452   1.50    u_lane0 (1575, 1915)
Lane pins plus lane   5.530  5.331   0.444  1.60    0.555   2.00    u_lane0
===================== ====== ======= ====== ======= ======= ======= =====================================

The lane's places are in its own coordinates, the top's in the die's. The worst sum of both levels is
0.581% on VDD at 1.25 times peak, against the 2% target.

- The top's drop rose by 0.14 mV on VDD and 0.13 mV on VSS (2.6% and 2.2%), a little more than its power
  (1.5%, from 158.50 to 160.81 mW).
  Its worst cells still lie in the middle of the spine, among the pass-through stages and their output
  buffers, farthest from every tap.
- The lane's layout changed after a3f3342 (new wire estimates, tree and ECO), so its worst nodes moved. VDD
  is still worst on the Metal1 rail of a clock buffer near the south edge. The worst VSS node is now a hold
  buffer, ``hold9685``, 6 um from the lane's worst Metal1 segment (see Current density), and it reads 0.26
  mV less than the clock buffer of a3f3342 did.

The drop at each lane's pins at peak, in mV:

========= ========== ======= ========== =======
Lane      VDD before VDD     VSS before VSS
========= ========== ======= ========== =======
u_lane0   3.211      3.252   4.280      4.341
u_lane1   3.191      3.232   4.251      4.314
u_lane2   4.598      4.664   3.238      3.283
u_lane3   4.567      4.636   3.230      3.273
========= ========== ======= ========== =======

The north lanes sit nearer the VDD taps, three of which are on the north edge, and the south lanes nearer
the two south VSS taps that carry most of VSS.

Tap currents
============

========= ===== ========= ========= ======= ========= ========= ===========
Rail      Tap   x (um)    y (um)    Edge    Before mA Peak mA   1.25x mA
========= ===== ========= ========= ======= ========= ========= ===========
VDD       1     406.78    2489.92   north   45.13     45.76     57.20
VDD       2     1180.58   7.00      south   12.15     12.32     15.41
VDD       3     1996.04   2489.92   north   17.53     17.79     22.23
VDD       4     2837.50   7.00      south   12.10     12.28     15.35
VDD       5     3611.30   2489.92   north   45.18     45.85     57.31
VSS       1     386.78    2502.92   north   11.03     11.18     13.98
VSS       2     1205.40   20.00     south   51.63     52.37     65.46
VSS       3     2016.04   2502.92   north   7.24      7.34      9.18
VSS       4     2812.70   20.00     south   51.24     51.99     64.99
VSS       5     3631.30   2502.92   north   10.95     11.11     13.89
========= ===== ========= ========= ======= ========= ========= ===========

Each rail carries 134.00 mA at peak (160.8 mW at 1.20 V), against 132.09 mA before. Note that the two
south VSS taps carry 65.5 mA at 1.25 times peak, well above the 38 mA that the plan expected and the 40 mA
that their landings were sized for, and the two north corner VDD taps 57.3 mA. The landings still hold with
margin, since the worst TopVia2 array and TopMetal2 feed run at 13.3% and 13.6% of the bar and the
TopMetal1 feed at 38.0% (see below).

Current density
===============

Worst supply shape of each layer and via class at 1.25 times peak. The bar is 70% of the LEF limit at
125 C, in mA/um for wires and mA a cut for vias.

===== =========== ======= ======= ======== ======== ===== ========= ========= ==============
Level Layer       Bar     Before  Worst    Of bar   Net   x (um)    y (um)    Shape
===== =========== ======= ======= ======== ======== ===== ========= ========= ==============
lane  Metal1      0.700   21.1%   0.1909   27.3%    VSS   1181.91   306.18    0.44 um wide
lane  Via1        0.280   3.7%    0.0125   4.5%     VSS   1120.04   306.18    5 cuts
lane  Via2        0.280   3.7%    0.0125   4.5%     VSS   1120.04   306.18    5 cuts
lane  Via3        0.280   3.7%    0.0125   4.5%     VSS   1120.04   306.18    5 cuts
lane  Metal4      1.400   4.4%    0.0469   3.3%     VDD   1706.44   238.14    1.20 um wide
lane  Via4        0.280   3.7%    0.0125   4.5%     VSS   1120.04   306.18    5 cuts
lane  Metal5      1.400   2.6%    0.0366   2.6%     VDD   1305.40   746.60    2.00 um wide
lane  TopVia1     0.980   4.3%    0.0426   4.3%     VDD   1460.24   1008.06   2 cuts
top   Metal1      0.700   71.3%   0.5273   75.3%    VSS   2015.41   1190.70   0.44 um wide
top   Via1        0.280   8.3%    0.0247   8.8%     VSS   2016.04   1190.70   10 cuts
top   Via2        0.280   8.3%    0.0247   8.8%     VSS   2016.04   1190.70   10 cuts
top   Via3        0.280   8.3%    0.0247   8.8%     VSS   2016.04   1190.70   10 cuts
top   Via4        0.280   8.3%    0.0247   8.8%     VSS   2016.04   1190.70   10 cuts
top   Metal5      1.400   0.8%    0.0134   1.0%     VSS   1594.84   1198.26   0.62 um wide
top   TopVia1     0.980   6.0%    0.0617   6.3%     VSS   2016.04   1190.70   4 cuts
top   TopMetal1   10.500  37.5%   3.9932   38.0%    VSS   1199.48   12.89     2.20 um wide
top   TopVia2     7.000   13.1%   0.9283   13.3%    VSS   1199.48   30.00     10 cuts
top   TopMetal2   11.200  13.4%   1.5288   13.6%    VSS   2804.18   28.53     20.00 um wide
===== =========== ======= ======= ======== ======== ===== ========= ========= ==============

Metal2 and Metal3 carry no supply strap, and only their vias appear. The lane's TopMetal1 straps are its
pins, which its own run holds at the supply, so they read 0.0% there. Their current shows in the top's run,
where they carry each lane's load (the top's TopMetal1 row covers them).

- The top's Metal1 worst is a 0.26 um rail segment beside the via stack at (2016.04, 1190.70) in the middle
  of the spine, at 75.3% of the bar (52.7% of the LEF limit). It feeds the pass-through stages and their
  output buffers. It rose by 4 points with the top's own power.
- The lane's Metal1 worst moved to a VSS rail at (1181.91, 306.18) beside the Via1 to Via4 stack at
  (1120.04, 306.18), next to ``hold9685``. It stands at 27.3% of the bar, up from 21.1%.

Drop maps
=========

Each map shows the worst drop over all layers in every 10 um bin of the top at peak, from the final run
(worst bins 5.624 mV on VDD and 6.021 mV on VSS). Bins between straps take the worst of their neighbours,
white boxes are the spans of the lanes' supply pins and magenta squares are the taps.

.. image:: ../doc/images/dse_top_ir_vdd.png
   :alt: Static drop of VDD over the top at peak

.. image:: ../doc/images/dse_top_ir_vss.png
   :alt: Static drop of VSS over the top at peak

Report lines
============

From the final sign-off runs (``report.json``, checks ir and power)::

    dse_lane  drop/VDD  0.07575 % (at most 0.4), 0.909 mV at clkbuf_6_32__f_clk (1765.2, 76.107)
    dse_lane  drop/VSS  0.0825 % (at most 0.4), 0.99 mV at hold9685 (1176.07, 306.396)
    dse_lane  total     34.06 mW on the run test=workload, mode func, corner typ_1p20V_25C
    dse_lane  note      activity is counted from 33961.1 to 51029.1 ns of the run's 63651.5
    dse_top   drop/VDD  0.46867 % (at most 1.2), 5.62 mV at output430 (2016.94, 1193.99)
    dse_top   drop/VSS  0.50175 % (at most 1.2), 6.02 mV at output371 (2133.96, 1190.32)
    dse_top   total     160.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    dse_top   note      activity is counted from 37411.3 to 54479.4 ns of the run's 67201.5
    dse_top   note      each dse_lane counts with the 34.06 mW of its own run

From ``build/power/summary.txt``::

    PASS: lane: worst Metal1 at 27.3% of the bar
    PASS: top: worst Metal1 at 75.3% of the bar
    PASS: worst sum of both levels VDD at 0.581% at 1.25 times peak, against 2.0%
    PASS: activity read; the power run's lane accesses stand at 100% of full rate, 1 of 4 expressions never leave state 0

Each step of ``power-results`` fails on a missing or unreadable input. We saw it fail on a missing sign-off
folder, on a current file with a cut row, on a report without the VSS drop, and on a sum over a lowered
target. It takes about 40 s.

Earlier runs
============

On the layouts of a3f3342 the sign-off runs of record took power over the whole workload run, 7814 cycles
at the top and 7412 in the lane's run, of which the stream filled about 3100. Their bank and capture
accesses stood at 41% of full rate, and they gave 20.77 mW a lane and 105.42 mW for the top. The window runs
of the power and ir checks on the same layouts gave the peak figures of the before columns, 33.65 mW a lane
(SRAMs 19.10 mW) and 158.50 mW for the top. Expression 2 was then ``error=1`` and stayed close to idle
(class toggles 0.004 to 0.010 a cycle).

Drops of the a3f3342 runs of record, which the window runs replaced:

======================================= =========== ===========
Level                                   VDD mV      VSS mV
======================================= =========== ===========
Lane, own grid                          0.974       1.250
Top, worst cell                         4.210       4.690
Top, at lane pins                       3.055       2.849
Lane pins plus lane                     4.029       4.099
======================================= =========== ===========

The worst current density of those runs was on Metal1 at both levels, 21.5% of the bar in the lane and
70.0% at the top.

The lane's SRAM power in the window is the same on both layouts (19.10 and 19.09 mW), and the lane rose
from 33.65 to 34.06 mW with its new layout and the new third expression. We did not separate the two.

Release 2.0
===========

``make power-results`` ran on the outputs of the whole ``make signoff SIGNOFF_FLAGS=--record`` of both
levels from a clean checkout of 94450b8, whose layouts the release run at 145d959 rebuilt unchanged. The
spare cells, the trunk rule and the new top layout are in. Power at the peak workload is 162.65 mW for the
top and 34.35 mW a lane (release 1.0: 160.81 and 34.06 mW). The drop maps in ``doc/images`` are
release 2.0's.

======================  ==========  ==========  ==========  ==========  ===========
Level                   VDD peak    VSS peak    VDD 1.25x   VSS 1.25x   Limit 1.25x
                        (%)         (%)         (%)         (%)         (%)
======================  ==========  ==========  ==========  ==========  ===========
Lane, own grid          0.080       0.075       0.100       0.093       0.50
Top, worst cell         0.480       0.517       0.600       0.646       1.50
Top, at the lane pins   0.393       0.366       0.491       0.457       1.50
Lane pins plus lane     0.473       0.440       0.591       0.550       2.00
======================  ==========  ==========  ==========  ==========  ===========

The largest tap currents at 1.25 times peak are 58.04 mA (VDD, north, x = 3611.30 um) and 66.13 mA
(VSS, south, x = 1205.40 um). Current density at 1.25 times peak stands at 76.6% of the bar in the top's
worst Metal1 rail, beside the channel in the spine, and at 21.8% in the lane's; straps and vias stay at
or under 38.4% (TopMetal1 at the south VSS tap).

Not met and not checked
=======================

- The top's power counts each lane with the lane's own run (34.06 mW), not with the lanes' activity inside
  the top. The lane's window lies in its own timeline, 3450 ns earlier than the top's, and its bank and
  capture accesses in it stand at the full rate of 0.5.
- The activity comes from a run without cell delays, so glitch power is left out.
- The SRAMs count with the kit's Liberty power at the typical corner, and the drop inside an SRAM is not
  modelled.
- Current density is judged on DC currents at the typical corner's power against the LEF's limits at 125 C.

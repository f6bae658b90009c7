================
Power integrity
================

Supply enters the top on TopMetal2 at five taps a rail, where the chip's core rings cross the north and
south edges. Horizontal TopMetal2 straps of both rails cover the die, the top's vertical TopMetal1 straps
carry current north and south, and each lane takes its supply through TopVia2 onto its own vertical
TopMetal1 straps, which are its supply pins. Inside the lane, Metal5 straps feed the SRAMs and the Metal1
rails.

We made the figures with ``make power-results`` at commit cdc97d9 on two sets of sign-off outputs, both
for the layouts of commit a3f3342 (the clean-checkout run):

- The sign-off runs of record, ``build/signoff/dse_lane`` and ``build/signoff/dse_top``. Their power
  comes from the workload run's activity over the whole run, 20.77 mW a lane and 105.42 mW for the top.
- Runs of the sign-off command's power and ir checks alone (``--only power,ir``) on the same layouts, with
  the activity taken over the workload's steady-state window. Their configurations include the
  project's own and add only the window, and at the top the lanes' power from the lane's window run.
  They gave 33.65 mW a lane and 158.50 mW for the top. We call these the peak figures, since the window
  is the specification's peak load (see below).

::

    include = "signoff/dse_lane.toml"     # and likewise signoff/dse_top.toml
    [power]
    from_ns = 35340.327
    to_ns = 52400.025
    macro_mw.dse_lane = 33.652            # top only, the lane's window power

    make power-results POWER=build/power/peak POWER_LANE_SIGNOFF=build/power/window/dse_lane \
        POWER_TOP_SIGNOFF=build/power/window/dse_top

The target of the block specification (Targets) is a static drop within 2% per rail at 1.25 times peak power.
Static drop is linear in the load current, so the 1.25 times figures are the peak figures scaled by 1.25,
and the 2% target is 1.6% at peak. We split it into 0.4% for the lane and 1.2% for the top, as the locked
limits of both levels state.

How the figures are made
========================

- The lane's own drop is the sign-off run's, with the lane fed at its TopMetal1 pins.
- The top's worst drop is the sign-off run's. To read the drop at the lane pins, the top's grid is solved
  again in OpenROAD with the sign-off run's cell power and each lane at its own run's power. This solve
  gives the same worst drop as the sign-off run within 0.01 mV on both rails (for example 4.210 and
  4.690 mV in the run of record), and a map of the worst node in every 10 um bin of every layer. The drop at a lane's pins is the worst TopMetal1 bin over
  those pins. The sign-off run's voltage file gives one node for each lane, which is not its worst pin.
- The sum of both levels is the worst lane-pin drop of the top plus the lane's own worst drop.
- Tap currents are the sign-off run's segment currents out of each tap. The five taps of a rail add up to
  the load within 0.02 mA.
- Current density takes the sign-off runs' segment currents on the supply shapes of each layout, scaled by
  1.25, against 70% of the technology LEF's DCCURRENTDENSITY (the bar). Vias that share a segment count as
  one array.

Workload and peak load
======================

Power comes from the testbench's workload run (``+test=workload``). The run loads the rules and tables
through the register port, then streams 3072 memory words at full rate with half the pass-through bits
toggling each cycle, and measures throughput over a steady-state window of 2048 cycles, from 35340.3 to
52400.0 ns. ``power-results`` repeats the run in the simulator with a probe
(``scripts/power/activity_probe.sv``) that counts the peak-load activity over the window and over the whole
run, in every lane. The last two columns are read from the activity that the sign-off runs annotated (lane
``u_lane0`` in the lane's runs, the top's own pins in the top's runs).

===================================== ============== ========== ========== ==========
Rate per clk cycle (full rate 0.5)    Probe, window  Probe, run Sign-off   Window run
===================================== ============== ========== ========== ==========
Transition bank reads, each bank      0.498 to 0.500 0.197      0.208      0.500
Capture port A writes                 0.500          0.197      0.207      0.500
Capture port B reads                  0.500          0.197      0.207      0.500
Pass-through toggles per bit          0.500          0.500      0.500      0.500
===================================== ============== ========== ========== ==========

=========== ================ ================ ================
Expression  State toggles,   Class toggles,   Class toggles,
            window           window           window run, lane
=========== ================ ================ ================
0           0                0.303 to 0.341   0.350
1           0.012 to 0.019   0.426 to 0.461   0.469
2           0                0.004 to 0.010   0.003
3           0.092 to 0.102   0.190 to 0.216   0.201
=========== ================ ================ ================

State and class toggles are bit toggles a cycle over an expression's six bits, and the probe's columns
span the four lanes.

Inside its window the workload is at the specification's peak load for the accesses. Every transition
bank is read every other cycle, both capture ports run at their full-rate duty of one access every other
cycle in every lane, and exactly 72 of the 144 pass-through bits toggle each cycle. The sign-off runs of
record fall short of it in two ways:

- The power is taken over the whole run, 7814 cycles at the top and 7412 in the lane's run, of which the
  stream fills about 3100. The lanes' bank and capture accesses therefore stand at 41% of full rate in the
  power of record. The window runs close this gap, and raise the lane from 20.77 to 33.65 mW (SRAMs from
  7.60 to 19.10 mW) and the top from 105.42 to 158.50 mW.
- Expressions 0 and 2 match single symbols (``state=Shift-DR tdo=1`` and ``error=1``), so their DFAs stay
  in state 0 by design. Expression 0 still classifies and flags at a high rate, but the error flag of
  expression 2 is almost never set in the stream, so its classes hardly change and its compare and loop
  logic stays close to idle. All four banks are read at full rate, but only three expressions carry data.
  This shortfall remains in the window runs. It touches only the compare and loop logic of one
  expression, a small part of the lane's 33.65 mW.

The test changes that would close this are in the testbench and in the generator of its cases:

- The workload run prints the window as two figures, for example ``FIGURE power_from_ns`` when the
  throughput window opens and ``FIGURE power_to_ns`` when it closes, and both sign-off configurations set
  ``[power] from_ns`` and ``to_ns`` to those names, so that the sign-off runs themselves take power over
  the window.
- The workload case replaces ``error=1`` with an expression that the JTAG stream meets often, for
  example a sequence over the DR states as expression 3 has, so that every expression classifies and
  steps through states.

Static drop
===========

All drops are in mV of the 1.20 V supply. The limits at peak are the shares above, and at 1.25 times peak
they are 1.25 times those. The first column is the sign-off run of record, the others the peak figures.

VDD
---

===================== ======== ======== ====== ======= ======== ======= =====================================
Level                 Record   Peak mV  Peak % Limit % 1.25x %  Limit % Worst place at peak
===================== ======== ======== ====== ======= ======== ======= =====================================
Lane, own grid        0.974    0.967    0.081  0.40    0.101    0.50    clkbuf_leaf_189_clk (1759.18, 91.21)
Top, worst cell       4.210    5.480    0.457  1.20    0.571    1.50    output450 (2016.94, 1201.55)
Top, at lane pins     3.055    4.598    0.383  1.20    0.479    1.50    u_lane2 (1535, 595)
Lane pins plus lane   4.029    5.565    0.464  1.60    0.580    2.00    u_lane2
===================== ======== ======== ====== ======= ======== ======= =====================================

VSS
---

===================== ======== ======== ====== ======= ======== ======= =====================================
Level                 Record   Peak mV  Peak % Limit % 1.25x %  Limit % Worst place at peak
===================== ======== ======== ====== ======= ======== ======= =====================================
Lane, own grid        1.250    1.250    0.104  0.40    0.130    0.50    clkbuf_5_5_0_clk (488.61, 109.83)
Top, worst cell       4.690    5.890    0.491  1.20    0.614    1.50    output399 (1873.80, 1190.32)
Top, at lane pins     2.849    4.280    0.357  1.20    0.446    1.50    u_lane0 (1575, 1915)
Lane pins plus lane   4.099    5.530    0.461  1.60    0.576    2.00    u_lane0
===================== ======== ======== ====== ======= ======== ======= =====================================

The lane's places are in its own coordinates, the top's in the die's. The lane's worst nodes sit on the
Metal1 rails of clock buffers, whose current is the same in both runs, so its drop does not move with the
SRAM power. The drop at each lane's pins at peak:

========= ======= =======
Lane      VDD mV  VSS mV
========= ======= =======
u_lane0   3.211   4.280
u_lane1   3.191   4.251
u_lane2   4.598   3.238
u_lane3   4.567   3.230
========= ======= =======

The north lanes sit nearer the VDD taps, three of which are on the north edge, and the south lanes nearer
the two south VSS taps that carry most of VSS. The worst cell of the top lies in the middle of the spine,
among the pass-through stages and their output buffers, farthest from every tap.

Tap currents
============

========= ===== ========= ========= ======= ========= ========= ===========
Rail      Tap   x (um)    y (um)    Edge    Record mA Peak mA   1.25x mA
========= ===== ========= ========= ======= ========= ========= ===========
VDD       1     406.78    2489.92   north   30.01     45.13     56.41
VDD       2     1180.58   7.00      south   8.07      12.15     15.18
VDD       3     1996.04   2489.92   north   11.69     17.53     21.92
VDD       4     2837.50   7.00      south   8.04      12.10     15.12
VDD       5     3611.30   2489.92   north   30.03     45.18     56.47
VSS       1     386.78    2502.92   north   7.34      11.03     13.79
VSS       2     1205.40   20.00     south   34.32     51.63     64.54
VSS       3     2016.04   2502.92   north   4.84      7.24      9.05
VSS       4     2812.70   20.00     south   34.05     51.24     64.04
VSS       5     3631.30   2502.92   north   7.29      10.95     13.69
========= ===== ========= ========= ======= ========= ========= ===========

Each rail carries 132.09 mA at peak (158.5 mW at 1.20 V). Note that the two south VSS taps carry 64.5 mA
at 1.25 times peak, well above the 38 mA that the plan expected and the 40 mA that their landings were
sized for, and the two north corner VDD taps 56.5 mA. The landings still hold with margin, since the
worst TopVia2 array and TopMetal2 feed run at 13% of the bar and the TopMetal1 feed at 38% (see below).

Current density
===============

Worst supply shape of each layer and via class at 1.25 times peak. The bar is 70% of the LEF limit at
125 C, in mA/um for wires and mA a cut for vias. The record column is the share of the bar in the sign-off
run of record.

===== =========== ======= ======= ======== ======== ===== ========= ========= ==============
Level Layer       Bar     Record  Worst    Of bar   Net   x (um)    y (um)    Shape
===== =========== ======= ======= ======== ======== ===== ========= ========= ==============
lane  Metal1      0.700   21.5%   0.1477   21.1%    VDD   1617.75   196.56    0.44 um wide
lane  Via1        0.280   3.7%    0.0105   3.7%     VDD   1611.44   68.04     5 cuts
lane  Via2        0.280   3.7%    0.0105   3.7%     VDD   1611.44   68.04     5 cuts
lane  Via3        0.280   3.7%    0.0105   3.7%     VDD   1611.44   68.04     5 cuts
lane  Metal4      1.400   4.4%    0.0619   4.4%     VDD   1706.44   253.26    1.20 um wide
lane  Via4        0.280   3.7%    0.0105   3.7%     VDD   1611.44   68.04     5 cuts
lane  Metal5      1.400   1.1%    0.0366   2.6%     VDD   1305.40   746.60    2.00 um wide
lane  TopVia1     0.980   2.6%    0.0426   4.3%     VDD   1460.24   1008.06   2 cuts
top   Metal1      0.700   70.0%   0.4991   71.3%    VSS   2015.41   1190.70   0.44 um wide
top   Via1        0.280   8.2%    0.0233   8.3%     VSS   2016.04   1190.70   10 cuts
top   Via2        0.280   8.2%    0.0233   8.3%     VSS   2016.04   1190.70   10 cuts
top   Via3        0.280   8.2%    0.0233   8.3%     VSS   2016.04   1190.70   10 cuts
top   Via4        0.280   8.2%    0.0233   8.3%     VSS   2016.04   1190.70   10 cuts
top   Metal5      1.400   0.8%    0.0119   0.8%     VDD   1632.64   1315.44   0.62 um wide
top   TopVia1     0.980   5.8%    0.0584   6.0%     VSS   2016.04   1190.70   4 cuts
top   TopMetal1   10.500  24.9%   3.9369   37.5%    VSS   1199.48   12.89     2.20 um wide
top   TopVia2     7.000   8.7%    0.9152   13.1%    VSS   1199.48   30.00     10 cuts
top   TopMetal2   11.200  8.9%    1.5063   13.4%    VSS   2804.18   28.53     20.00 um wide
===== =========== ======= ======= ======== ======== ===== ========= ========= ==============

Metal2 and Metal3 carry no supply strap, and only their vias appear. The lane's TopMetal1 straps are its
pins, which its own run holds at the supply, so their current shows in the top's run, where they carry
each lane's load (the top's TopMetal1 row covers them). The top's Metal1 worst is a 0.26 um rail segment
beside the via stack at (2016.04, 1190.70) in the middle of the spine, at 71.3% of the bar (50% of the LEF
limit). It feeds the pass-through stages and their output buffers, whose activity is the same in both runs,
so it moved by only 1.3 points.

Drop maps
=========

Each map shows the worst drop over all layers in every 10 um bin of the top at peak. Bins between straps
take the worst of their neighbours, white boxes are the spans of the lanes' supply pins and magenta squares
are the taps.

.. image:: ../doc/images/dse_top_ir_vdd.png
   :alt: Static drop of VDD over the top at peak

.. image:: ../doc/images/dse_top_ir_vss.png
   :alt: Static drop of VSS over the top at peak

Report lines
============

From the sign-off runs of record (``report.json``, checks ir and power)::

    dse_lane  drop/VDD  0.081167 % (at most 0.4), 0.974 mV at clkbuf_leaf_189_clk (1759.18, 91.211)
    dse_lane  drop/VSS  0.10442 % (at most 0.4), 1.25 mV at clkbuf_5_5_0_clk (488.605, 109.832)
    dse_top   drop/VDD  0.35117 % (at most 1.2), 4.21 mV at output451 (2021.26, 1201.55)
    dse_top   drop/VSS  0.39067 % (at most 1.2), 4.69 mV at output401 (1882.92, 1190.32)
    dse_top   total     105.4 mW on the run test=workload, mode func, corner typ_1p20V_25C

From the window runs::

    dse_lane  note      activity is counted from 35340.3 to 52400 ns of the run's 61776.5
    dse_lane  total     33.65 mW on the run test=workload, mode func, corner typ_1p20V_25C
    dse_top   note      activity is counted from 35340.3 to 52400 ns of the run's 65126.5
    dse_top   figures   power_mw=158.5
    dse_top   PASS  ir  2 of 2 items passed, 83 s

From ``build/power/peak/summary.txt``::

    PASS: lane: worst Metal1 at 21.1% of the bar
    PASS: top: worst Metal1 at 71.3% of the bar
    PASS: worst sum of both levels VDD at 0.580% at 1.25 times peak, against 2.0%
    PASS: activity read; the power run's lane accesses stand at 100% of full rate, 2 of 4 expressions never leave state 0

Each step of ``power-results`` fails on a missing or unreadable input. We saw it fail on a missing sign-off
folder, on a current file with a cut row, on a report without the VSS drop, and on a sum over a lowered
target. It takes about 40 s.

Not met and not checked
=======================

- The sign-off runs of record take power over the whole workload run, at 41% of the peak access rate. The
  peak figures come from window runs of the power and ir checks alone, which are not sign-off runs. The
  top's window run counts each lane with the lane's window power, which the sign-off command then marks as
  an estimate.
- The lane's window run covers 35340.3 to 52400.0 ns of its own timeline, which is 3350 ns shorter than
  the top's. Its bank and capture accesses in that span stand at the full rate of 0.5, so the span lies
  inside the stream.
- Expression 2 stays close to idle in every run, as described above.
- The SRAMs count with the kit's Liberty power at the typical corner, and the drop inside an SRAM is not
  modelled.
- Current density is judged on DC currents at the typical corner's power against the LEF's limits at 125 C.

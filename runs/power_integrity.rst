================
Power integrity
================

Supply enters the top on TopMetal2 at five taps a rail, where the chip's core rings cross the north and
south edges. Horizontal TopMetal2 straps of both rails cover the die, the top's vertical TopMetal1 straps
carry current north and south, and each lane takes its supply through TopVia2 onto its own vertical
TopMetal1 straps, which are its supply pins. Inside the lane, Metal5 straps feed the SRAMs and the Metal1
rails.

The figures below come from ``make power-results`` at commit cdc97d9, run on the sign-off outputs of the
layouts of commit a3f3342 (the clean-checkout run). The lane's figures are from its sign-off run
``build/signoff/dse_lane`` and the top's from ``build/signoff/dse_top`` of that run. Both use the power of
the workload run at the typical corner, 20.77 mW for each lane and 105.42 mW for the top with its four lanes.
The target of the block specification (Targets) is a static drop within 2% per rail at 1.25 times peak power.
Static drop is linear in the load current, so the 1.25 times figures are the peak figures scaled by 1.25,
and the 2% target is 1.6% at peak. We split it into 0.4% for the lane and 1.2% for the top, as the locked
limits of both levels state.

How the figures are made
========================

- The lane's own drop is the sign-off run's, with the lane fed at its TopMetal1 pins.
- The top's worst drop is the sign-off run's. To read the drop at the lane pins, the top's grid is solved
  again in OpenROAD with the sign-off run's cell power and each lane at its own run's power. This solve
  gives the same worst drop as the sign-off run (4.210 mV on VDD and 4.690 mV on VSS), and a map of the
  worst node in every 10 um bin of every layer. The drop at a lane's pins is the worst TopMetal1 bin over
  those pins. The sign-off run's voltage file gives one node for each lane, which is not its worst pin.
- The sum of both levels is the worst lane-pin drop of the top plus the lane's own worst drop.
- Tap currents are the sign-off run's segment currents out of each tap. The five taps of a rail add up to
  the load within 0.01 mA.
- Current density takes the sign-off runs' segment currents on the supply shapes of each layout, scaled by
  1.25, against 70% of the technology LEF's DCCURRENTDENSITY (the bar). Vias that share a segment count as
  one array.

Workload and peak load
======================

Power comes from the testbench's workload run (``+test=workload``), whose activity the sign-off command
takes over the whole run. The run loads the rules and tables through the register port, then streams 3072
memory words at full rate with half the pass-through bits toggling each cycle, and measures throughput
over a steady-state window of 2048 cycles. ``power-results`` repeats the run in the simulator with a probe
(``scripts/power/activity_probe.sv``) that counts the peak-load activity over the window and over the whole
run, in every lane. The sign-off columns are read from the activity that the sign-off runs annotated (lane
``u_lane0`` in the lane's run, the top's own pins in the top's run).

===================================== ============== ============= ==========
Rate per clk cycle (full rate 0.5)    Window         Whole run     Sign-off
===================================== ============== ============= ==========
Transition bank reads, each bank      0.498 to 0.500 0.197         0.208 to 0.211
Capture port A writes                 0.500          0.197         0.207
Capture port B reads                  0.500          0.197         0.207
Pass-through toggles per bit          0.500          0.500         0.500
===================================== ============== ============= ==========

=========== ================ ================ ================ ================
Expression  State toggles,   Class toggles,   State toggles,   Class toggles,
            window           window           lane run         lane run
=========== ================ ================ ================ ================
0           0                0.303 to 0.341   0                0.141
1           0.012 to 0.019   0.426 to 0.461   0.007            0.191
2           0                0.004 to 0.010   0                0.002
3           0.092 to 0.102   0.190 to 0.216   0.040            0.086
=========== ================ ================ ================ ================

State and class toggles are bit toggles a cycle over an expression's six bits, and the window columns
span the four lanes.

Inside its window the workload is at full rate. Every transition bank is read every other cycle, both
capture ports run at their full-rate duty of one access every other cycle in every lane, and exactly 72
of the 144 pass-through bits toggle each cycle. It does not meet the peak load of the specification in
two ways:

- The power is taken over the whole run, 7814 cycles at the top and 7412 in the lane's run, of which the
  stream fills about 3100. The lanes' bank and capture accesses therefore stand at 41% of full rate in the
  power figures (39% at the top), and the macro and lane logic power is below peak by the same ratio.
  Only the pass-through bits are at peak over the whole run.
- Expressions 0 and 2 never leave state 0 in any lane, and the classes of expression 2 hardly change. Their
  banks are read at full rate, but their next-state loops and flag logic stay idle, so not all four
  expressions are active.

The test changes that would close this are in the testbench and its workload case, which another engineer
owns:

- The workload run prints the window as two figures, for example ``FIGURE power_from_ns`` when the
  throughput window opens and ``FIGURE power_to_ns`` when it closes, and both sign-off configurations set
  ``[power] from_ns`` and ``to_ns`` to those names, so that power is taken over the window alone.
- The workload case gives expressions 0 and 2 tables and rules that move through their states on the
  JTAG stream, as expressions 1 and 3 do.

Static drop
===========

All drops are in mV of the 1.20 V supply. The limits at peak are the shares above, and at 1.25 times peak
they are 1.25 times those.

VDD
---

======================== ======== ====== ======== ============ ========= =========== ==========================
Level                    Peak mV  Peak % Limit %  1.25x mV     1.25x %   Limit %     Worst place
======================== ======== ====== ======== ============ ========= =========== ==========================
Lane, own grid           0.974    0.081  0.40     1.218        0.101     0.50        clkbuf_leaf_189_clk (1759.18, 91.21)
Top, worst cell          4.210    0.351  1.20     5.263        0.439     1.50        output451 (2021.26, 1201.55)
Top, at the lane pins    3.055    0.255  1.20     3.819        0.318     1.50        u_lane2 (1535, 595)
Lane pins plus lane      4.029    0.336  1.60     5.036        0.420     2.00        u_lane2
======================== ======== ====== ======== ============ ========= =========== ==========================

VSS
---

======================== ======== ====== ======== ============ ========= =========== ==========================
Level                    Peak mV  Peak % Limit %  1.25x mV     1.25x %   Limit %     Worst place
======================== ======== ====== ======== ============ ========= =========== ==========================
Lane, own grid           1.250    0.104  0.40     1.562        0.130     0.50        clkbuf_5_5_0_clk (488.61, 109.83)
Top, worst cell          4.690    0.391  1.20     5.863        0.489     1.50        output401 (1882.92, 1190.32)
Top, at the lane pins    2.849    0.237  1.20     3.561        0.297     1.50        u_lane0 (1575, 1915)
Lane pins plus lane      4.099    0.342  1.60     5.124        0.427     2.00        u_lane0
======================== ======== ====== ======== ============ ========= =========== ==========================

The lane's places are in its own coordinates, the top's in the die's. The drop at each lane's pins:

========= ======= =======
Lane      VDD mV  VSS mV
========= ======= =======
u_lane0   2.175   2.849
u_lane1   2.162   2.829
u_lane2   3.055   2.182
u_lane3   3.034   2.178
========= ======= =======

The north lanes sit nearer the VDD taps, three of which are on the north edge, and the south lanes nearer
the two south VSS taps that carry most of VSS. The worst cell of the top lies in the middle of the spine,
among the pass-through stages and their output buffers, farthest from every tap.

Tap currents
============

========= ===== ========= ========= ======= ========= ===========
Rail      Tap   x (um)    y (um)    Edge    Peak mA   1.25x mA
========= ===== ========= ========= ======= ========= ===========
VDD       1     406.78    2489.92   north   30.01     37.51
VDD       2     1180.58   7.00      south   8.07      10.09
VDD       3     1996.04   2489.92   north   11.69     14.61
VDD       4     2837.50   7.00      south   8.04      10.05
VDD       5     3611.30   2489.92   north   30.03     37.54
VSS       1     386.78    2502.92   north   7.34      9.18
VSS       2     1205.40   20.00     south   34.32     42.89
VSS       3     2016.04   2502.92   north   4.84      6.05
VSS       4     2812.70   20.00     south   34.05     42.56
VSS       5     3631.30   2502.92   north   7.29      9.11
========= ===== ========= ========= ======= ========= ===========

Each rail carries 87.84 mA at peak (105.4 mW at 1.20 V). Note that the two south VSS taps carry 42.9 mA
at 1.25 times peak, more than the 38 mA that the plan expected and the 40 mA that their landings were
sized for. Their TopVia2 array and TopMetal2 feed still run at 9% of the bar (see below), so the landing
holds with margin.

Current density
===============

Worst supply shape of each layer and via class at 1.25 times peak. The bar is 70% of the LEF limit at
125 C, in mA/um for wires and mA a cut for vias.

===== =========== ======= ======== ======== ===== ========= ========= =========================
Level Layer       Bar     Worst    Of bar   Net   x (um)    y (um)    Shape
===== =========== ======= ======== ======== ===== ========= ========= =========================
lane  Metal1      0.700   0.1503   21.5%    VDD   1617.75   196.56    0.44 um wide
lane  Via1        0.280   0.0104   3.7%     VDD   1611.44   68.04     5 cuts
lane  Via2        0.280   0.0104   3.7%     VDD   1611.44   68.04     5 cuts
lane  Via3        0.280   0.0104   3.7%     VDD   1611.44   68.04     5 cuts
lane  Metal4      1.400   0.0623   4.4%     VDD   1706.44   253.26    1.20 um wide
lane  Via4        0.280   0.0104   3.7%     VDD   1611.44   68.04     5 cuts
lane  Metal5      1.400   0.0158   1.1%     VDD   1305.40   746.60    2.00 um wide
lane  TopVia1     0.980   0.0260   2.6%     VDD   1611.44   68.04     2 cuts
top   Metal1      0.700   0.4903   70.0%    VSS   2015.41   1190.70   0.44 um wide
top   Via1        0.280   0.0229   8.2%     VSS   2016.04   1190.70   10 cuts
top   Via2        0.280   0.0229   8.2%     VSS   2016.04   1190.70   10 cuts
top   Via3        0.280   0.0229   8.2%     VSS   2016.04   1190.70   10 cuts
top   Via4        0.280   0.0229   8.2%     VSS   2016.04   1190.70   10 cuts
top   Metal5      1.400   0.0116   0.8%     VDD   1632.64   1315.44   0.62 um wide
top   TopVia1     0.980   0.0573   5.8%     VSS   2016.04   1190.70   4 cuts
top   TopMetal1   10.500  2.6165   24.9%    VSS   1199.48   12.89     2.20 um wide
top   TopVia2     7.000   0.6082   8.7%     VSS   1199.48   30.00     10 cuts
top   TopMetal2   11.200  1.0012   8.9%     VSS   2804.18   28.53     20.00 um wide
===== =========== ======= ======== ======== ===== ========= ========= =========================

Metal2 to Metal4 carry no supply strap of their own except the lane's Metal4 SRAM pins, and only their
vias appear. The lane's TopMetal1 straps are its pins, which its own run holds at the supply, so their
current shows in the top's run, where they carry each lane's load (TopMetal1 row of the top). The top's
Metal1 worst is a 0.26 um rail segment beside the via stack at (2016.04, 1190.70) in the middle of the spine,
at 70% of the bar (49% of the LEF limit).

Drop maps
=========

Each map shows the worst drop over all layers in every 10 um bin of the top at the peak workload. Bins
between straps take the worst of their neighbours, white boxes are the spans of the lanes' supply pins and
magenta squares are the taps.

.. image:: ../doc/images/dse_top_ir_vdd.png
   :alt: Static drop of VDD over the top

.. image:: ../doc/images/dse_top_ir_vss.png
   :alt: Static drop of VSS over the top

Report lines
============

From the sign-off runs (``report.json``, check ir, and ``ir/VSS.log``)::

    dse_lane  drop/VDD  0.081167 % (at most 0.4), 0.974 mV at clkbuf_leaf_189_clk (1759.18, 91.211)
    dse_lane  drop/VSS  0.10442 % (at most 0.4), 1.25 mV at clkbuf_5_5_0_clk (488.605, 109.832)
    dse_top   drop/VDD  0.35117 % (at most 1.2), 4.21 mV at output451 (2021.26, 1201.55)
    dse_top   drop/VSS  0.39067 % (at most 1.2), 4.69 mV at output401 (1882.92, 1190.32)
    dse_top   total     105.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
    dse_top   note      each dse_lane counts with the 20.77 mW of its own run

From ``build/power/summary.txt``::

    PASS: lane: worst Metal1 at 21.5% of the bar
    PASS: top: worst Metal1 at 70.0% of the bar
    PASS: worst sum of both levels VSS at 0.427% at 1.25 times peak, against 2.0%
    PASS: activity read; the power run's lane accesses stand at 41% of full rate, 2 of 4 expressions never leave state 0

Each step of ``power-results`` fails on a missing or unreadable input. We saw it fail on a missing sign-off
folder, on a current file with a cut row, on a report without the VSS drop, and on a sum over a lowered
target.

Not met and not checked
=======================

- The power, and so every drop, tap current and density above, rests on the whole-run activity, with the
  lane accesses at 41% of full rate and two expressions idle. The figures at the specification's peak load
  were not measured. As an estimate, if every current grew by the full ratio 2.54 (the top's run to the
  window), the sum of both levels would reach 1.08% of VSS at 1.25 times peak against 2%, the top's worst
  1.24% against 1.5% and the lane 0.33% against 0.5%. The straps and vias would stay under the bar (TopMetal1
  63%, lane Metal1 55%). The top's Metal1 rail in the middle of the spine cannot be bounded this way, because
  it is already at 70% of the bar. The cells around it are the pass-through stages and their output buffers,
  whose activity is already at peak, so we expect it to move little, but this was not computed.
- The SRAMs count with the kit's Liberty power at the typical corner, and the drop inside an SRAM is not
  modelled.
- Current density is judged on DC currents at the typical corner's power against the LEF's limits at 125 C.

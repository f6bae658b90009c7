======================================
Lane setup margin and wire estimates
======================================

The lane signed off at a3f3342 with setup slack of +0.077 ns at the slow corner, on the classifier path
from ``u_capture.pair[25]`` to ``u_classify.classes[22]``. The same path read +0.871 ns after repair at
global route, so about 0.8 ns went between the estimates and the extracted wires. We traced the loss to
the wire estimates, fitted them to the kit's extraction of the lane, and gave the routed ECO a setup
margin. Setup at sign-off is now +0.970 ns, and the classifier path has +1.40 ns.

Cause
-----

The path passes 18 cells and covers about 1.45 mm from pin to pin. It starts at the capture bank's
read registers, which sit at the bank's pins (y = 297 um), climbs 290 um into the classifier and then
doubles back twice over 230 um (x = 606 to 821 um and back), mostly on Metal5. Most of its cells are single-drive
gates (``sg13g2_nor4_1``, ``sg13g2_nand3_1``, ``sg13g2_inv_1``, ``sg13g2_nor2_1``) that drive 38 to 60 fF,
so their delay follows their load almost linearly.

Placement and the clock tree stage estimated wires with the platform's values, which take Metal5 at
0.086 fF/um and signal wires at 2.07 ohm/um and 0.173 fF/um. Global route handed its estimates to the
extraction rules, at nominal. Neither carried the 12% that the slow corner's extraction adds to
nominal capacitance. On the a3f3342 routes the kit's rules extract 0.52 to 0.56 ohm/um on Metal2 to
Metal5 and, at the slow corner, 0.159, 0.197, 0.154 and 0.184 fF/um. The platform's resistance, up to
four times too high, also shields each driver from its load and makes its delay look short (0.401 ns
against 0.449 ns on ``net1615``).

On the worst path the extracted slack is +0.565 ns at nominal capacitance and +0.081 ns at the slow
corner, against +0.899 ns estimated at global route. About 0.48 ns of the loss is therefore the slow
corner's 12%, and 0.33 ns comes from nets that extract above any estimate. Those nets run 130 to
240 um on Metal5 beside other long wires. ``_13102_`` extracts 53.8 fF at nominal (60.2 fF at the slow
corner), of which 45.4 fF is coupling to other signal nets and 22.9 fF of that to two neighbours,
against 42.6 fF estimated at global route.

Long nets of the worst path on the a3f3342 routes at the slow corner, with the estimates before and
after the change. The figures come from ``flow/dse_lane/wires.tcl`` (``make lane-wires``) run on the
a3f3342 routed database, once with the a3f3342 lane settings and once with those of 290d822.

============ ================= ======= ====================== ============== ====================
Net          Driver            Routed  C (fF), placement,     C (fF)         Driver delay (ns),
                               (um)    before / after         global route,  global route before /
                                                              before / after after / extracted
============ ================= ======= ====================== ============== ====================
net1615      sg13g2_buf_2      726     123.2 / 129.2 / 127.0  125.8 / 136.7  0.449 / 0.464 / 0.449
net1616      sg13g2_inv_1      341     58.2 / 61.0 / 61.2     52.7 / 55.5    0.537 / 0.564 / 0.578
net1618      sg13g2_buf_1      140     21.7 / 22.7 / 28.7     23.0 / 24.5    0.409 / 0.420 / 0.446
_12734_      sg13g2_nor4_1     150     26.3 / 27.5 / 38.0     27.6 / 29.4    0.814 / 0.850 / 1.019
net4884      sg13g2_inv_1      250     43.0 / 45.1 / 56.4     47.4 / 50.1    0.299 / 0.311 / 0.342
_12975_      sg13g2_nor2_1     236     40.3 / 42.2 / 58.4     51.5 / 52.8    0.465 / 0.479 / 0.525
_13102_      sg13g2_nand3_1    217     37.1 / 38.8 / 60.2     42.6 / 44.4    0.624 / 0.644 / 0.814
============ ================= ======= ====================== ============== ====================

The third figure in the placement column is the extracted capacitance. Resistance of these nets was
estimated at 2.6 to 4.0 times the extracted value at placement before the change, and within 20% after
it (``net1615``: 1490 ohm before, 441 ohm after, 380 ohm extracted).

Fix
---

- The lane's settings give resistance and capacitance per layer and for signal wires, fitted to the
  extraction of its routes, with capacitance at nominal. ``flow/lib/setup.tcl`` scales the capacitance
  by each corner's extraction factor and sets them for every corner of the session. It does so only
  for a block that gives these values, and the top gives none.
- Global route no longer hands its estimates to the extraction rules, so it uses the same values.
- The layer values sit 8% under the fit to the routed lengths, since global routes run longer than the
  wires that follow them. With the full fit, global-route estimates of nets over 30 fF came out 9% over
  extraction.
- Repair before routing aims at 0.35 ns of setup slack, against 0.05 ns before.
- The routed ECO now repairs when any corner's setup slack is under 0.15 ns or its hold slack under the
  hold margin of 0.10 ns, and repairs setup to 0.15 ns. Hold repair keeps its margin.
- ``make lane-wires`` reports the estimates against extraction on the worst routed paths.

On the a3f3342 routed database alone, the new ECO takes setup from +0.081 to +0.189 ns with one
added cell.

Estimates against extraction
----------------------------

Extracted capacitance over estimated capacitance, summed over the nets above 30 fF, with the ratio
below which 90% of those nets fall:

=========================================== ============= =============== ============= ===============
Routes and estimate                         Placement     Placement p90   Global route  Global route p90
=========================================== ============= =============== ============= ===============
a3f3342 routes, estimates before            1.065         1.319           1.116         1.304
a3f3342 routes, estimates after             1.010         1.244           1.023         1.208
290d822 routes, estimates after             0.978         1.233           0.993         1.195
=========================================== ============= =============== ============= ===============

The estimates now meet extraction on the sum. The tail remains, because an estimate cannot see a
neighbour. On the a3f3342 worst path the fitted estimates still read +0.998 ns at placement and
+0.685 ns at global route against +0.081 ns extracted. A repair margin of 0.60 ns before routing, to
cover that gap, made a recovery path from ``rst_n`` the worst at +0.863 ns (against +0.988 ns with
0.35 ns) and added 130 cells, so we kept 0.35 ns. The routed ECO margin covers what is left.

Slack per stage
---------------

Before is the build at a3f3342, after is commit 290d822 (``make lane-final``). Stages up to global route
time estimated wires, later ones extracted wires. Placement times the slow corner alone.

============================= ============ ============ ============ ============
Stage                         Setup, slow  Setup, slow  Hold, fast   Hold, fast
                              before (ns)  after (ns)   before (ns)  after (ns)
============================= ============ ============ ============ ============
Detailed placement            +0.805       +0.806       n/a          n/a
Clock tree                    +0.810       +0.992       +0.100       +0.100
Global route, before repair   +0.770       +0.980       +0.033       +0.045
Global route                  +0.871       +0.980       +0.102       +0.100
Detailed route                +0.081       +0.987       -0.004       +0.064
ECO and final layout          +0.080       +0.988       +0.129       +0.129
============================= ============ ============ ============ ============

The worst setup path at placement is the capture bank's read path in both builds, and after the change
it is the worst path at every stage. It is bound by the bank's clock-to-output time, so placement and
sizing do not move it. The worst path into the classifier now has +1.403 ns extracted (+1.786 ns
estimated at placement, +1.647 ns at global route). It still has single-drive cells on long wires
(``sg13g2_buf_1`` on 133 fF, ``sg13g2_inv_1`` on 89 fF), which repair leaves at that slack.

Sign-off, ``signoff run signoff/dse_lane.toml --only slack`` on 290d822, against the a3f3342 sign-off.
Its setup figure at each corner is the least of setup, recovery and output setup:

=============================== =========== ===========
Figure (mode func)              a3f3342     290d822
=============================== =========== ===========
Setup, slow (ns)                +0.077      +0.970
Setup, typical (ns)             +2.004      +2.319
Setup, fast (ns)                +2.598      +2.833
Hold, slow (ns)                 +0.370      +0.378
Hold, typical (ns)              +0.194      +0.220
Hold, fast (ns)                 +0.104      +0.122
=============================== =========== ===========

Mode shift gives the same hold figures and setup figures of +27.219, +28.153 and +28.667 ns. All 42
items passed. The worst setup path at sign-off is ``u_capture.u_bank.u_macro/B_DOUT[16]`` to
``u_capture.pair[16]``.

=============================== =========== ===========
Figure                          a3f3342     290d822
=============================== =========== ===========
Cells at detailed placement     21,812      22,045
Cells, final                    23,240      23,273
Cell area, final (um2)          503,846     505,314
Utilization at placement (%)    53.3        53.3
Utilization, final (%)          54.2        54.2
Gcell edges over adjusted cap.  9           5
Clock skew, slow, final (ns)    0.361       0.428
Capture bank lead, slow (ns)    0.220       0.242
Largest clock slew, slow (ps)   170         130
Routed wire (m)                 2.182       2.157
Static IR drop, VDD / VSS (%)   0.081/0.104 0.076/0.063
Power, workload (mW)            20.77       21.17
=============================== =========== ===========

Skew here spans every flop, gated ones included, as in the flow's clock tree report. The port registers
stay within 0.181 ns of the mean arrival at sign-off.

The floorplan DEF is the same as at a3f3342, and the floorplan check, its self-test and the equivalence
proof of the placed netlist pass. With the layer values at the full routed fit (commit e647cbd), and
before the ECO repaired hold under its margin, sign-off gave setup +0.983 ns and hold +0.063 ns, with
hold into ``u_step1.u_bank.u_macro/A_ADDR[1]`` at the fast corner.

Views
-----

``make lane-views`` alone in an empty build folder stopped at the floorplan, because the view targets
exported the final database as ``FLOW_INPUT`` to every prerequisite. The three exports are now private,
and the same command builds the lane and its views from an empty folder.

Not checked
-----------

- Sign-off ran on the new layout with ``--only`` for slack, electrical limits (19 of 19 items), clocks
  (10 of 10, clock-pin slew at typical 81 ps), placement, macros, grid, routing, antenna, power and IR
  drop, all passing. Slack ran at 290d822 and again, with the same figures, at cfeef1b, whose final DEF
  equals that of 290d822. The other groups ran at cfeef1b. DRC, LVS, the bench, gate-level simulation
  and the record were not run.
- The project's own checks were not run, the clock-path slew check among them. The flow's final clock
  tree report gives 130 ps as the largest clock slew at the slow corner, under the 0.25 ns limit.
- The top was not routed on the new lane views. Its floorplan, placement, clock tree and global route,
  rebuilt with these flow files on the a3f3342 lane views, give DEFs and reports equal to the a3f3342
  build. The lane's new abstract differs from the old one only in pin antenna figures. On the new
  lane views the top reaches global route with setup +1.547 ns (+1.879 ns on the old views), paths
  into the lanes +1.718 ns (+2.115), paths out of them +1.923 ns (+2.281) and hold +0.084 ns at the
  fast corner (+0.082).
- Flat timing across the levels was not rerun.

Follow-up
---------

The whole sign-off runs of the final layouts (commit 98f43da recorded, and release 1.0 at d7c27bc from a
clean checkout) covered what this record left out: SIGNOFF PASS on the lane with setup +0.970 ns and hold
+0.122 ns, the top routed on the new lane views, flat timing over both levels at +0.970 ns setup and
+0.121 ns hold, and the clock-path slew check (sign-off and release record).

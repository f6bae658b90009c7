==============================
Routed top hold repair and ECO
==============================

The ECO stage of the top extracts the routed top at every corner and repairs it again when a corner misses
setup, when a cell is over its slew, load or fanout limit, or when hold keeps less than 0.14 ns at any corner.
The hold repair then pads every path up to 0.15 ns. Both levels now end their ECO with a proof that the ECO
netlist (``8_eco.v``) is equal to the routed netlist it started from (``7_route.v``), and the final layout is
not built unless the proof passes.

We chose the floor from the flat timing over both levels, which reads hold up to 40 ps lower than the
routed top's own extraction. On the layout without a repair the flow read +0.049 ns at the fast corner where
flat timing read +0.010 ns. The floor is the lane's hold margin of 0.1 ns plus that gap, and the repair
leaves 10 ps more, so that the wires of its new cells do not start a second round.

Earlier failure
---------------

Commit 438b326 had set a floor of 50 ps, and gate-level simulation of the final netlist then failed. We
built that change again (commit 4244b1b, ``make top-route``) and reproduced it with
``signoff run signoff/dse_top.toml --only gatesim``::

    FAIL  gatesim      11 of 20 items passed, 43 s
        fail final/test=workload: fails from seed1: BENCH FAIL at 33406.839 ns: lane 0 record 0 is
        0048d000ff000000, expected 0048d00240000008

The checks on that netlist:

=============================================== ========= ===============================================
Check                                           Result    Note
=============================================== ========= ===============================================
Sign-off ``equiv`` (final against synthesis)    pass      6 of 6 items
Sign-off ``rtl`` (final against RTL)            pass      6 of 6 items
Sign-off ``gatesim``                            fail      9 of 10 tests, each from its first random start
Proof of ``8_eco.v`` against ``7_route.v``      pass      registers paired by name, lanes at their pins
Proof of the final netlist against RTL          pass      the lane's job, lanes as boxes, by hand
Simulation models of both finals, compared      equal     3438 register, lane input and output points
Lane 0 inputs, cycle by cycle                   equal     every cycle up to the first wrong record
=============================================== ========= ===============================================

The proof against RTL used the job of the lane's placed-netlist proof, with ``dse_lane`` as a box in the
reference and both clocks listed. It lets the reference power up in whatever state serves, so like the
sign-off checks it cannot see a fault of the start state.

The gate-level simulation reads the top's netlist with its buffers folded away, and runs each lane from its
RTL, as the sign-off command does for a hardened block at the top. We compared the simulation models of the
failing netlist and of a passing one point by point, with each net reduced to its logic over registers,
ports and lane outputs. They are the same. The inputs of lane 0 were also logged on both runs at every clock
edge, and they agree until the record goes wrong. The difference therefore lies in the start state of the
lanes and not in the netlist.

Cause
-----

In ``u_lane0.u_classify`` the rule registers are clocked by their own clock gates and cleared by
``rst_n`` alone. During reset their gated clocks do not run, so they are cleared only by a falling edge of
the lane's ``rst_n``. That net is driven by ``u_rst_core.stage2_q``, a register with no reset of its own.
The simulator deals it a random start value, and when that value is 0, ``rst_n`` never falls. The rule
registers then keep their random start values (expression 2 had enables ``073d`` through reset), the lane
classifies symbols wrongly and the records carry wrong flags. A real device clears these registers, since
the clear acts on the level. Only a two-state simulation misses it.

Which seeds hit this depends on how the simulator deals the random values over the variables of the whole
model, and any change of the netlist deals them again. The repair therefore did not cause the failure:

================================================= ==========================================
Netlist (bench ``workload``)                      Random starts that fail, of those tried
================================================= ==========================================
Synthesized netlist                               seeds 23, 26, 31 of 1 to 40
Final without a repair (a3f3342 ECO)              seed 9 of 1 to 16
Final with the 50 ps floor (4244b1b)              seeds 1, 6, 12, 13, 14 of 1 to 16
Final with the 0.14 ns floor (43071b6)            seeds 2, 4, 10, 14, 15 of 1 to 16
Final with the 0.14 ns floor, ``stage2_q`` at 1   none of 1 to 8, five tests
Final with the 0.14 ns floor, ``stage2_q`` at 0   seeds 2, 4, 8 of 1 to 8, five tests
================================================= ==========================================

The sign-off command runs three random starts and one from all ones, so a netlist passes only when seeds 1
to 3 happen to miss the fault. The signed-off layout of a3f3342 was one of those.

Cells on the failing path
-------------------------

The 50 ps floor added 352 cells to the final netlist (348 ``sg13g2_buf_1``, two ``sg13g2_buf_2`` and two
``sg13g2_dlygate4sd2_1``), resized 47 and removed none. Six clock buffers were sized up by the clock slew
repair (``clkbuf_17_2_0_clk`` to ``sg13g2_buf_2``, and ``clkbuf_20_10__f_clk``, ``clkbuf_20_25__f_clk``,
``clkbuf_20_29__f_clk``, ``clkbuf_20_31__f_clk`` and ``clkbuf_20_33__f_clk`` to ``sg13g2_buf_8``), each
driving the same seven loads as before. The clock path of ``u_lane0`` (twelve inverters from ``clkbuf_0_clk``
to ``clkbuf_leaf_1_clk``) is unchanged. Two of the new cells feed lane 0 (``load_slew5632`` on
``cfg_addr[1]`` and ``load_slew5628`` on ``cfg_write``), and both are plain buffers. The wrong record itself
is made inside the lane, where the netlist has no cells of the top.

Hold before and after
---------------------

Each layout was built with ``make top-route``. Top-alone figures come from the flow's final timing report and
from ``signoff run signoff/dse_top.toml --only slack,electrical``. Flat figures come from
``make signoff-flat-timing``, given that run's netlist and parasitics for the top and the lane's sign-off
netlist and parasitics. The pass-through inputs are the paths from ``pass_in`` to ``u_pass.stage1_q``, the
first register stage of the capture bus.

======================================== ============ ============== ================
Hold slack (ns), functional mode         No repair    50 ps floor    0.14 ns floor
                                         (a3f3342)    (4244b1b)      (43071b6)
======================================== ============ ============== ================
Flow, top alone, slow                    +0.204       +0.293         +0.450
Flow, top alone, typical                 +0.106       +0.161         +0.265
Flow, top alone, fast                    +0.049       +0.091         +0.152
Sign-off, top alone, slow                +0.188       +0.264         +0.437
Sign-off, top alone, typical             +0.091       +0.142         +0.250
Sign-off, top alone, fast                +0.035       +0.080         +0.146
Flat, pass-through inputs, slow          +0.038       +0.352         +0.420
Flat, pass-through inputs, fast          +0.010       +0.120         +0.156
Flat, whole top, slow                    +0.038       +0.128         +0.294
Flat, whole top, fast                    +0.010       +0.059         +0.123
======================================== ============ ============== ================

Without a repair the worst flat path is ``pass_in[80]`` to ``u_pass.stage1_q[80]``, and after the repair it
moves to the memory stream inputs::

    u_pass.stage1_q[80]$_DFF_P_/D (sg13g2_sdfrbp_1)    1.14    1.15    0.01 (MET)     no repair
    u_feed.skid_data_q[15]$_DFFE_PP0P_/D (sg13g2_sdfrbp_1)    1.09    1.22    0.12 (MET)     0.14 ns floor

Paths from the top's capture registers (``u_feed.cap_*``) into the lanes were never the limit. They read
+0.158 ns flat at the fast corner without a repair and +0.169 ns after it.

The ECO of 43071b6 found two violations, ran one round and inserted 1008 hold buffers and resized 244 cells.
The final top holds 14103 cells against 13089 without a repair. Other figures of that layout:

- Sign-off setup slack +1.212 ns against +1.614 ns, and the flow's worst setup +1.308 ns at the slow corner.
- ``slack`` 45 of 45 and ``electrical`` 19 of 19 items passed.
- Flat setup +0.076 ns, which is inside the lanes and unchanged.
- Clock-path slew within its limit in all 8 runs, worst 0.096 ns.
- Sign-off ``equiv`` and ``rtl`` passed.
- Sign-off ``structure``, ``placement``, ``crossings``, ``antenna``, ``routing``, ``clocks``,
  ``constrained`` and ``exceptions`` passed.
- In scan shift, hold at the fast corner is +0.094 ns flat and +0.094 ns top alone, on ``scan_in[18]`` to
  ``u_regs.reg_rdata[26]`` (scan data pin). The repair times the functional mode only.

Equivalence of the ECO netlists
-------------------------------

The proof runs in ``flow/eco_equivalence.mk`` before each level's final layout, and the build stops when
the checker does not answer with a proof. Each proof takes about a second (lane and top, 43071b6). It was
seen to fail on a copy of the top's ECO netlist in which one ``sg13g2_nand2_1`` of ``u_config`` was replaced
by a ``sg13g2_nor2_1``, where it named that cell. Both verdicts stand in the tools folder's log excerpts.
The proof leaves glitches on clocks and resets unchecked.

Follow-up
---------

- Gate-level simulation of the 43071b6 top still failed from random starts (``fails from seed2``), for the
  cause above. Holding both resets high for three ``reg_clk`` cycles before the bench's power-on pulse
  makes every reset net fall once whatever its start value. With that change all nine tests passed from
  seeds 1 to 8 on the 43071b6 netlist, and the synthesized netlist passed seeds 1, 2, 3, 23, 26 and 31.
  The bench took that change in commit 4682258.
- The whole sign-off runs of the final layouts (commit 98f43da recorded, and release 1.0 at d7c27bc from a
  clean checkout) passed ``gatesim`` at both levels, with top hold slack +0.134 ns and flat hold +0.121 ns
  over both levels (sign-off and release record).

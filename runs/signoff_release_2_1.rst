=========================
Sign-off of release 2.1
=========================

Release 2.1 is ECO 2 on release 2.0's routed block, in metal only: STATUS bit 3 (MATCH_STALL) and the ID
revision 0x02 (record *ECO 2 on the routed top, in metal only*). ``make signoff`` ran once from a clean
checkout of commit b017cca, beside the locked limits, with an empty build folder. It rebuilt the lane, the
released top and the ECO from their committed sources, wrote the hand-off views of all three, ran
``signoff run --release`` whole on ``dse_lane``, ``dse_top`` and ``dse_top_eco2`` in turn, and then the
project's own checks on the released top and again on the ECO's layout. The whole run took 40 min 42 s on
this machine. The final DEFs were byte for byte those of the run before it (``dse_lane.def`` sha256
791484f29ef0..., release 2.0's ``dse_top.def`` 5a01e8078895..., the ECO's ``dse_top.def`` 343e5f08f665...),
and the committed views of all three levels equal the ones it built.

Verdicts::

    SIGNOFF PASS dse_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS dse_top_eco2: 32 passed; not applicable: lock, faults
    29 of 29 passed

The own checks on the ECO's layout, from the summary (the released top's and the lane's rows passed as in
release 2.0)::

    eco2/scan_shift/top          PASS  19 chains of 89 to 1318 flops shift a pattern through
    eco2/flat_timing             PASS  flat over both levels in 4 mode and corner runs, worst setup +0.670 ns, worst hold +0.120 ns
    eco2/clock_slew              PASS  every clock tree pin within its clock-path slew limit in 8 runs
    eco2/current_density/top     PASS  worst Metal1 at 77% of 70% of the LEF limit after scaling by 1.25
    eco2/pin_order               PASS  7 committed pin tables equal those of the final layout
    handoff_models               PASS  330 figures within 20 ps (60 ps on dse_top pass in, 60 ps on dse_top_eco2 pass in), 6 untimed in both sessions

The ECO's frozen and goal items::

    pass base_layers: 0 changes       pass ports: 0 changes      pass pins: 0 changes
    pass pin_order: 0 changes         pass outline: 0 changes    pass clock_tree: 0 changes
    pass layer/TopVia2: 0 changes     pass layer/TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
    nets_rerouted 45 (at most 100)

``equiv`` and ``rtl`` proved the ECO's netlist against the patched synthesis and the patched RTL, with the
spare flop ``spare_24_sdfrbp_0`` standing for ``u_merge.match_stall_q``. Mutants at the release bars on the
patched copy caught 28 of 30 and 20 of 20 in control logic, with the released draw; coverage is 100% of lines
(625 of 625) and 99.6% of branches. No mutant of that draw falls in the ECO's new logic, and the run
``match_stall``, which checks it, stands in the extra bench, which does not count at a release.

Runs before the release run
---------------------------

The first release run, from a clean checkout of bef08a7 (the same sources and layouts), passed every check of
the three levels but the ECO's ``record`` (``runs/signoff.csv has no row for dse_top_eco2``), and every own
check. A whole ``signoff run --record`` of the ECO level on that run's layouts (21 min) wrote its row, which
b017cca commits; the sign-off command refuses ``--record`` together with ``--release``.

Masks and spares
----------------

The hand-off lists the GDS layers whose shapes differ from release 2.0's (``dse_top_masks.tsv``, from
``make handoff``)::

    layer           gds   shapes  vias  cells  wiring_xor_um2
    Metal1.drawing  8/0   0       182   0      4.951
    Metal2.drawing  10/0  404     519   0      65.974
    Via1.drawing    19/0  0       182   0      2.401
    Via2.drawing    29/0  0       337   0      8.666
    Metal3.drawing  30/0  580     474   0      384.847
    Via3.drawing    49/0  0       137   0      4.940
    Metal4.drawing  50/0  158     268   0      135.208
    Via4.drawing    66/0  0       131   0      4.723
    Metal5.drawing  67/0  102     131   0      863.539

Nine masks are remade: Metal1 to Metal5 and Via1 to Via4. The 15 used spares, their groups and uses, and the
changed nets with their layers are in the ECO record; the spare-cell table marks the used spares.

Release 2.0 and release 2.1
---------------------------

From the two sign-off runs of this release run, the clock report (``make clock-report``, on each level's
sign-off netlist and parasitics) and ``make power-results``.

======  ======  ================  ================  ================  ================
Mode    Corner  Setup, 2.0 (ns)   Setup, 2.1 (ns)   Hold, 2.0 (ns)    Hold, 2.1 (ns)
======  ======  ================  ================  ================  ================
func    slow    +0.676            +0.673            +0.451            +0.443
func    typ     +2.309            +2.308            +0.251            +0.243
func    fast    +2.763            +2.753            +0.146            +0.141
shift   slow    +3.670            +3.669            +0.451            +0.443
shift   typ     +6.159            +6.158            +0.251            +0.243
shift   fast    +7.520            +7.520            +0.146            +0.141
======  ======  ================  ================  ================  ================

==================================================  ================  ================
Figure                                              Release 2.0       Release 2.1
==================================================  ================  ================
``clk`` at the top's flops, mean at slow            2.419 ns          2.486 ns
``clk`` skew at the top's flops, slow / typ / fast  0.130 / 0.078 /   0.188 / 0.115 /
                                                    0.049 ns          0.066 ns
Port registers from the mean ``clk``, slow          0.057 ns          0.093 ns
Power at the peak workload                          162.65 mW         162.68 mW
IR drop, VDD, both levels at 1.25 times peak        0.591%            0.591%
IR drop, VSS, both levels at 1.25 times peak        0.550%            0.550%
Top worst cell at peak, VDD / VSS                   0.480% / 0.517%   0.480% / 0.518%
Current density, top (Metal1) / lane (Metal1)       76.6% / 21.8%     76.6% / 21.8%
Largest tap current at 1.25 times peak, VDD / VSS   58.04 / 66.13 mA  58.07 / 66.15 mA
Flat timing, worst setup / hold                     +0.673 / +0.121   +0.670 / +0.120
Wire length                                         2.518 m           2.523 m
==================================================  ================  ================

The ``clk`` arrival at the top's flops rose by 0.067 ns at slow and their skew by 0.058 ns, although no clock
net changed its wires and the tree is frozen. The flag runs along the spine mostly on Metal5, where clock trunk
nets also run on their double-spacing rule (``clknet_1_0_0_clk`` on Metal5 at y = 1261 um, for one). Sign-off's
extraction gives 75 clock nets 161 fF more in all, most on ``clknet_1_0_0_clk`` (18 fF over its 29 fF),
``clknet_9_0_0_clk`` and ``clknet_17_7_0_clk`` (14 fF each), from the new neighbour. The rule keeps the trunks'
wires at double spacing from any other, and the flag's wires beside them still add coupling.
Setup lost 3 ps and hold 5 ps, and every clock figure stays far within its limit (port registers 0.5 ns). A
later metal change that runs a long net along the spine should keep it off the trunks' tracks, on another
layer or farther away.

What was not run or stands open
-------------------------------

- Fill and density are left to the chip, and the SRAMs are black boxes in DRC and LVS, as in release 2.0.
- The run ``match_stall`` does not count at a release (see above).
- The flag's coupling onto the clock trunks, above, is left as it is.
- ``make signoff-selftest``, which ``make signoff`` does not run, was run after the release run on its
  layouts. Every case failed as it should but one: the model check's fault ``pass_optimistic`` passed,
  because release 2.0's hold guard leaves the true model's pass-through hold 18 ps under the netlist's, so
  30 ps more slack stayed within the 20 ps bound. The fault is now set from the netlist's figure (a commit
  after the release), and the self-test fails on it.

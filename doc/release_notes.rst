===========================
Bentbill-DSE release notes
===========================

Bentbill-DSE is handed off as the hard block ``dse_top``, which holds four
placed copies of the lane partition ``dse_lane``. Every release keeps the
pins, pin order and outline of release 1.0. Releases 1.0 to 2.1 sign off
against the same locked limits, release 3.0 changes only the period of
``clk`` in them, and release 3.1 adds goals on peak power. A release is rebuilt from a clean checkout of its own commit
with ``make signoff``, which also writes its hand-off views.

=======  =======================================  ============================
Release  Commit                                   Block handed off
=======  =======================================  ============================
3.1      12f2add                                  ``dse_top``
3.0      a9f3f58                                  ``dse_top``
2.1      b017cca                                  ``dse_top_eco2``
2.0      145d959                                  ``dse_top``
1.1      65265a6                                  ``dse_top_eco1``
1.0      d7c27bc                                  ``dse_top``
=======  =======================================  ============================

Release 3.1
===========

Release 3.1 recovers power by clock gating, as a drop-in for release 3.0.
The rarely loaded register groups of the datapath take their clock through
gates of their own, so their clock pins and the buffers below them draw
power only in the cycles that load them. Peak power falls from 181.9 mW to
153.3 mW for the block and from 38.6 mW to 33.3 mW a lane, within the new
goals of 165 mW and 35.5 mW.

What changed
------------

* The locked limits gain the two power goals. The testbench, its workload
  run and its power window are release 3.0's.
* A register group with one load condition, at least eight bits and a
  minority of loads in the workload is gated: in each lane the record
  register, record queue entries 0 to 6, the record output, the
  configuration request, segment and read data registers and the capture
  slots' segment numbers (14 gates, 735 flops), and at the top the merge's
  16 record buffer entries, the configuration and status registers that load
  on an access or a START, and the register port's fields and read data (24
  gates, 1,324 flops). Each gate has ``scan_en`` on its test enable.
* The lane's class queue and record queue entry 7 keep the free clock,
  because the lane floorplan's 52% bar leaves no room for their hold logic
  to go (P-1).
* The RTL of both levels is proved equal to release 3.0's with every register
  paired and each gate read as its registers' enable.
* The top's clock stage copies each gate beside every cluster of eight of its
  registers, so no gated branch is deeper than a free one.
* The metal-only ECO plan keeps its selects out of the mended net's fan-out
  and its taps within the fanout limit.

What stays
----------

* The function, register map and ID, ports, pins, pin order, outlines,
  SRAMs, spare cells, supply taps and bus pin order tables.
* Timing at 7.5 ns, which still serves the 120 MHz product at 8.333 ns.
* Every other target and limit.

For integration
---------------

* The block to integrate is ``dse_top``. Each level's abstract keeps release
  3.0's pins, outline and obstructions, and only antenna figures differ.
* The tap currents fall with power, to at most 54.7 mA (VDD) and 62.4 mA
  (VSS) at 1.25 times peak power.
* Scan is unchanged in length and order. In shift every gate passes the
  clock.

Figures
-------

The release record ``signoff_release_3_1`` in ``runs/`` compares release 3.1
with release 3.0, figure by figure, each with the run that made it.

Release 3.0
===========

Release 3.0 is the 133 MHz speed grade. The block is closed with ``clk`` at
7.5 ns (133.33 MHz) at the slow corner, which gives 500 million new symbols a
second, and it replaces release 2.1 pin for pin. Like release 2.0 it is a new
base revision, laid out again from the RTL.

What changed
------------

* The locked limits of both levels change only the functional period of
  ``clk``, to 7.5 ns. Constraints, design descriptions, testbench runs, power,
  IR drop and current density are at 133.33 MHz. The lane's port budgets stay
  half the period, now 3.75 ns.
* Before the speed grade, the testbench's clock-ratio windows were derived
  from both periods, because the run ``start`` failed at 7.5 ns on release
  2.1's sources (R3-1). At 8.333 ns every window keeps its released value.
  One run can carry several tests, so every test counts at a release.
* ECO 2's change (STATUS bit 3, MATCH_STALL, and ID 0x4453_4502) is ordinary
  source in ``rtl/`` and ``tb/``, since the new layout is built from the RTL.
  The level ``dse_top_eco2`` leaves the tree, and ``match_stall`` runs in the
  top's bench list with ``table_access``.
* The capture-write enables of the top take 18 copies of the memory stream's
  head register, each beside its group of 8 to 16 capture registers. The one
  register that drove all 249 of them through slew-repair buffers would have
  missed setup at 7.5 ns by about 0.16 ns. The RTL is proved equal to release
  2.1's patched RTL with each copy paired to the original.
* Each bank's read registers are clocked later than its clock pin, by
  0.40 ns in the transition banks and 0.45 ns in the capture bank, whose lead
  was 0.20 ns. Clock to read data takes up to 6.73 and 6.86 ns at the slow
  corner, which leaves no room in 7.5 ns without a lead. The clock stage fails
  on a lead under 0.30 or 0.40 ns. The capture bank's lead stays under the
  0.5 ns that sign-off allows between a register on a port path and the mean
  clock arrival.
* The lane core is set to the released 1977.60 x 1171.80 um instead of being
  derived from the netlist's area, and the lane's pins are placed from the
  committed pin table, so that the new netlist cannot move the outline or the
  pins.
* The flow extracts with the technology LEF's via resistances, as sign-off
  does. The platform's values were a tenth of them, so long nets had read
  faster in the flow than at sign-off.
* The lanes' record registers stay on their own side of the channel and the
  capture bus's input block is filled in bit order, so the top's global route
  closes with none over.
* Each spare group ties its 23 low pins to three tielo cells (8, 8 and 7
  pins) and its flop's reset to one tiehi, within the library's fanout limit
  of 8 (R3-4).

What stays
----------

* The function, the register map and ID, so software sees no difference.
* The ports, pins, pin order, block and lane outlines, SRAMs, supply taps and
  bus pin order tables.
* Every other target: corners, uncertainty, 5% OCV, the port budgets, scan
  shift at 25 MHz, ``reg_clk`` at 40 MHz, the two pass-through stages, and
  the limits on IR drop and current density.

For integration
---------------

* The block to integrate is ``dse_top`` again. Each level's abstract is
  compared with release 2.1's, and the hand-off names every difference.
* Every port budget is a delay from the mean clock arrival, so release 3.0
  also serves the 120 MHz product with ``clk`` at 8.333 ns, with 0.833 ns
  more setup slack on every path.
* ``rst_n`` still needs 16 ``clk`` cycles, which is 120 ns at 7.5 ns.
* Power at the peak workload rises with the clock, to about 181 mW, and the
  tap currents rise with it by about 1.11 times.

Figures
-------

The release record ``signoff_release_3_0`` in ``runs/`` compares release 3.0
with release 2.1, figure by figure, each with the run that made it.

Release 2.1
===========

Release 2.1 is ECO 2, a metal-only change on release 2.0's routed block. It
adds STATUS bit 3, MATCH_STALL, which tells software whether the host's DMA
held back the match stream since the last accepted START, and the revision
0x02 in the low byte of ID, by which software tells it from release 2.0.

What changed
------------

* The RTL and testbench change is a patch in ``eco/eco2``. ``rtl/`` and
  ``tb/`` stay release 2.0's, and ``make signoff`` still builds and signs off
  ``dse_lane`` and ``dse_top`` as release 2.0, byte for byte, beside the new
  level ``dse_top_eco2``.
* The flow's ECO stages gain a metal-only path (ECO notes): a plan that
  mends each changed register at one net of its own cone, checked by a
  solver, a map of the patch onto the spare masters, the assignment to free
  spares by place with spare repeaters on long nets, the route of the
  changed nets alone, timing without repair, the proof with the spare flop
  paired to its register, and the top's final stage with the used spares
  checked as used.
* ECO 2 uses 15 of the top's 560 spares: a spare flop of group 24 at the
  west end for the flag, three gates for its data, four ``buf_4`` repeaters
  along the spine and seven gates at the register map. No cell is added,
  removed, moved or resized, and 45 nets are rerouted. Metal1 to Metal5 and
  Via1 to Via4 change; the list of masks to remake is a hand-off view.
* The abstract is byte for byte release 2.0's. The spare-cell table marks
  the used spares.
* The testbench gains the run ``match_stall`` in the ECO level's extra bench,
  and three release runs check MATCH_STALL where they read STATUS. The
  reference model knows both releases.

Why
---

Software could see that the block held back the memory stream
(HOLD_COUNT), but not whether the host held back the match stream. The
request came after release 2.0's masks, so it is made in metal alone, which
is what the spare cells of release 2.0 are for. The plan was reviewed, and
three faults were fixed (ECO2-1 to ECO2-3 in the design review table).

Release 2.1's figures against release 2.0 come from its release run, in the
run record *Sign-off of release 2.1*, and the README quotes its targets
table. Setup at sign-off is +0.673 ns and hold +0.141 ns (release 2.0: +0.676
and +0.146 ns). The flag's wire along the spine couples onto clock trunk
wires, so ``clk`` skew at the top's flops rose from 0.130 to 0.188 ns at slow,
within every limit.

Release 2.0
===========

Release 2.0 is a new base revision with the function of release 1.1. It lays
out both levels again from the RTL, with spare cells, so that a later fix can
be made in metal alone.

What changed
------------

* The expression enable (register EXPR_ENABLE and the record mask of the
  merge) is carried in ``rtl/`` and ``tb/`` from commit 95c03f7, so synthesis
  and placement build the new valid logic beside the record select. The run
  ``expr_enable`` is an ordinary run of the testbench.
* The sign-off level ``dse_top_eco1``, its patches, configuration, limits and
  committed views leave the tree. ``make signoff`` builds and signs off
  ``dse_lane`` and ``dse_top``, and the lock holds only their limits,
  unchanged. Releases 1.0 and 1.1 are rebuilt from their own commits.
* Spare cells at both levels: 32 groups in each lane and 40 in the top, each
  with its own tie cells and one scan flop. In the top the spare flops of the
  two groups beside ``top_regs`` are on ``reg_clk`` and every other one is on
  ``clk``. A spare-cell table of each level is handed off with the other
  views.
* Clock nets above the leaves route on a double-spacing non-default rule at
  both levels, assigned after the clock stage's repair and before global
  routing.
* Hold repair times mode shift as well as mode func.
* The testbench gains checks of rule read-back and rule priority, which other
  mutant draws showed to be missing in release 1.1.
* Release 1.0's abstracts are kept with the views, and the hand-off names
  every difference of each level's LEF from them. Both keep release 1.0's
  pins, outline and obstructions, and differ only in antenna figures. The
  top's side pins are placed from the committed pin tables, since the pin
  placer would move them with a new netlist.
* The block's timing models carry a hold guard at ``pass_in`` (49, 41 and
  31 ps at slow, typical and fast), because a lumped input capacitance made
  their hold slack there up to 48.8 ps better than flat timing.
* The top's global route leaves up to 400 tracks of spine overflow to the
  detailed router, which routes the top clean. Release 3.0's global route
  closes with none over.

Why
---

Releases 1.0 and 1.1 have no spare cells, so after mask release no change
could be made in metal alone. ECO 1 also cost the top most of its setup
margin, because its new valid logic reads the released record select across
the spine through a released gate that the ECO could not resize. Built from
the RTL, that logic can be placed beside the select. ECO 1's new wires also took
free tracks beside held clock wires, which made the clock later and doubled
its skew at the top's flops. The clock rule keeps those tracks free for any
later change. The ECO's repair timed mode func only and left a scan output
under the flow's hold floor in mode shift, so repair now times both modes.

The plan of release 2.0 was reviewed before the layout work, and two faults
were fixed (R2-1 and R2-2 in the design review table). Release 2.0's figures
against releases 1.0 and 1.1 come from its release run, in the run record
*Sign-off of release 2.0*, and the README quotes its targets table. The top's
setup margin at sign-off is +0.676 ns, against +1.250 ns in release 1.0 and
+0.127 ns in release 1.1; the record mask no longer limits it.

Release 1.1
===========

Release 1.1 added the register EXPR_ENABLE at word address 0x0008, which lets
software silence an expression in the middle of a stream, for example one
that floods the host and holds the memory stream through back-pressure,
without stopping the stream or rewriting its table. The request came after
hand-off, so the change was made as a functional ECO (ECO 1) on release 1.0's
routed top. The lanes, the pins, the outline and the abstract stayed as
released.

How it was built
----------------

* The released RTL, testbench and flow stayed as they were and still built
  release 1.0. The change was a patch to the RTL and one to the testbench,
  which make applied to a copy of the sources. The patched bench added the
  run ``expr_enable``, twelve runs in all.
* The change altered the next state of 70 registers and added four: the match
  and skid valid registers, bits [31:0] of the match and skid data registers,
  bits [3:0] of the register port's read-data holding register, and the new
  ``u_config.expr_disable_q[3:0]``.
* The patched copy was synthesized, the changed registers' fan-in cones were
  copied into the routed top's database and the dead gates swept. The new
  cells were placed in the spine with every released cell locked and kept
  from resizing, and the changed nets were routed round the held wires of
  every other net. The result was proved equal to the synthesized copy.
* The four new flops joined top chain 17, which grew from 1297 to 1301 flops.
* The sign-off level ``dse_top_eco1`` had its own configuration with the
  top's limits, a frozen table against release 1.0's routed top, and the
  ECO's own targets.
* The block's timing models gained a set for mode shift.

The first release run, at 15ba045, missed the ECO's target of 2,500 rerouted
nets with 2755, because the router moved the wires of 1357 unchanged nets in
the middle of the spine. Holding the wires of every unchanged net during the
route closed it.

Figures
-------

From the sign-off run of release 1.1 at 65265a6 and from the run records
*ECO 1 on the routed top*, *Sign-off of release 1.1* and *Hand-off of ECO 1,
and timing models in mode shift*. The model figure is the largest over the
corners.

==============================================  ===============  ===============
Figure                                          Release 1.0      Release 1.1
==============================================  ===============  ===============
Top setup slack at sign-off, all modes (ns)     +1.250           +0.127
Top hold slack at sign-off, all modes (ns)      +0.134           +0.135
clk skew at the top's flops, slow (ns)          0.185            0.392
Mean clk arrival at the top's flops, slow (ns)  2.714            3.038
clk tree nets, capacitance at fast (pF)         8.09             9.27
Model less flat hold at ``pass_in`` (ps)        12.2             18.7
Top power at the peak workload (mW)             160.8            161.3
Longest scan chain (flops)                      1297             1301
ECO cells added, removed, moved, resized                         775, 136, 0, 0
ECO nets rerouted                                                2195
==============================================  ===============  ===============

The ECO's targets were at most 1,250 cells added, 2,500 nets rerouted and no
released cell moved or resized. The abstract was byte for byte release 1.0's.
``make signoff`` from a clean checkout of 65265a6 gave SIGNOFF PASS with the
release bars on ``dse_lane``, on ``dse_top`` (release 1.0 as still built) and
on ``dse_top_eco1``, and all 29 of the project's own checks passed.

Known weaknesses
----------------

* Setup fell from +1.250 to +0.127 ns. The new valid logic reads the released
  record select across the spine, and a released ``nor2_1`` that the ECO kept
  at its size drives a new load there in 1.18 ns.
* The changed nets took free tracks beside held clock wires, which raised the
  clock net capacitance and doubled the ``clk`` skew at the top's flops. The
  port registers stayed within 0.197 ns of the mean arrival against the limit
  of 0.5 ns.
* The ECO's timing model read 18.7 ps more hold slack than flat timing at
  ``pass_in``, inside the model check's tolerance of 20 ps, so hold there had
  to be taken from flat timing.
* In the flow's own constraints, hold at ``scan_out[17]`` in mode shift was
  +0.101 ns at fast, under the flow's floor of 0.14 ns, because the ECO's
  repair timed mode func only. Sign-off read +0.135 ns over all modes.
* There were no spare cells.

Release 1.0
===========

Release 1.0 is the first release of the block as specified, with the RTL
frozen from commit e20a4f5 and 21 rules per expression. ``make signoff`` from
a clean checkout of d7c27bc rebuilt both levels and their hand-off views byte
for byte equal to the recorded run at 98f43da and gave SIGNOFF PASS with the
release bars on ``dse_lane`` and ``dse_top``, with all 18 of the project's own
checks passing (run record *Sign-off and release 1.0*).

==========================================  ================
Figure                                      Release 1.0
==========================================  ================
Lane setup slack, slow (ns)                 +0.970
Lane hold slack, fast (ns)                  +0.122
Top setup slack, slow (ns)                  +1.250
Top hold slack, fast (ns)                   +0.134
Top power at the peak workload (mW)         160.8
Die                                         4018.08 x 2509.92 um
==========================================  ================

Release 1.0 has no spare cells. Fill and density are left to the chip, and
the SRAMs are the kit's black boxes in DRC and LVS.

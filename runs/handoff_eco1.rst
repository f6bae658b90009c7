=====================================================
Hand-off of ECO 1, and timing models in mode shift
=====================================================

The block is handed off as the cell ``dse_top``. Release 1.0 and ECO 1 (expression enable) are two levels of
it, and ``make handoff`` builds each of them with the same rules into a folder of its own,
``build/handoff/dse_top`` and ``build/handoff/dse_top_eco1``, beside the lane's ``build/handoff/dse_lane``.
Both block folders hold the same file names, so chip integration can take the ECO's folder in place of the
release's. The levels are a make variable (``HANDOFF_BLOCKS``), and each level names its final layout folder
and where its parasitics come from. ``make power-results`` is parametrised the same way (``POWER_LEVELS``),
into ``build/power/LEVEL``.

Two layouts were used:

- release 1.0, the final layouts of commit 98f43da (``dse_top.odb`` sha256 fb4320ff..., ``dse_lane.odb``
  sha256 ffed04db...);
- ECO 1's final layout as ``make eco1`` writes it at 58b8845 and later, with the held-wire route
  (``dse_top.odb`` sha256 11d95ea00aeb, the flow of the record "ECO 1 on the routed top"), with the whole
  sign-off run of the ECO level on the build of 67f3a70 on it.

The sections on the shift models, the parasitics and the self-test were first written on an earlier ECO
layout (sha256 bd2385a48360, at 45e2f12), whose router still moved unchanged nets. The abstract and the
model check figures below are those of the held-wire layout.

Timing models in mode shift
===========================

The models of release 1.0 covered mode ``func`` only. The shift models are written the same way, one session
a corner with only that corner's libraries, from the constraints without driving cells, with ``SIGNOFF_MODE``
set to ``shift`` as sign-off's shift mode sets it, and were compared with the func models arc by arc.

- In the lane, the two sets agree to the last digit but one rounding step (one value of 1e-5 ns). Scan enable
  and test mode drive no logic at the lane's ports that a model can see, and the check below confirms the
  func models against flat timing in shift as well. The lane therefore keeps one set, valid in both modes.
- In the block, every arc is the same except the setup arcs of ``rst_n`` and ``reg_rst_n``. In func each
  reset reaches only the first stage of its synchronizer, and in shift test mode takes it straight to the
  reset pins of every register. At slow the first table entry of the ``rst_n`` arc goes from -1.713 ns to
  +3.680 ns, and that of ``reg_rst_n`` from 0.229 to 2.331 ns.

One set cannot serve both modes, since a model holds no condition on test mode and the reset arcs differ by
2 to 5 ns. Taking the worse of the two would make func pessimistic by as much. The block therefore has a
second set, ``dse_top_shift_{slow,typ,fast}.lib`` (libraries ``dse_top_shift_CORNER``, cell ``dse_top``),
and the func set keeps its released names. Release 1.0's func models rebuilt byte for byte equal to the
committed ones, with the mode now set on their command line too. Its shift models are committed in
``views/dse_top`` (commit ab7fa73), and ECO 1's views in ``views/dse_top_eco1`` (commit fced9bf). The
``[[rebuilt]]`` entries of ``signoff/dse_top.toml`` already match the new files, and
``signoff run signoff/dse_top.toml --only rebuilt`` passed 9 of 9 items.

Parasitics of the ECO
=====================

An ECO level hands off the extraction that its final stage writes (``build/dse_top_eco1/final/parasitics``),
as release 1.0's views are made from its final stage's extraction, so that the two releases' views rest on
the same extraction and the model check compares like with like.

A first version of the ECO level took the sign-off command's own extraction instead, from a run of its
parasitics check alone. That extraction gives 5.6 times the layout flow's resistance at the median
(2.3 to 8.0 times from the 10th to the 90th percentile, 3.1 times in sum) and 6% less capacitance at the
median, on both releases. The TopMetal1 bits of the capture bus show it too, with 139 ohms against 27 on
``pass_in[10]`` of release 1.0. With it the ECO's model read up to 124.8 ps less setup slack than flat
timing at ``pass_in``, over the 60 ps allowance, for the reason given under "Pass-through inputs" below.
That version was dropped.

Abstract
========

The ECO's abstract must keep release 1.0's outline, pins and obstructions. The rule that writes it compares
it with the committed release abstract (``scripts/handoff/lef_compare.py``) and fails on any difference
there. A change in antenna figures alone is printed with the pins' names and passes, since those figures
follow the wiring inside the block.

ECO 1's abstract is byte for byte release 1.0's (``cmp`` of ``views/dse_top/dse_top.lef`` and
``views/dse_top_eco1/dse_top.lef``), and the rule prints:

::

    lef compare: build/handoff/dse_top_eco1/dse_top.lef equals views/dse_top/dse_top.lef

The route of the ECO holds the wires of every net that it does not change, and gives a net of a block port
back to the router only where no other held net can clear a violation (ECO 1 record). On the layout whose
router still moved unchanged nets, the antenna figures differed at 85 ``pass_in`` and 40 ``pass_out`` pins,
by up to 8% on Metal4, 11% on TopMetal1 and 79% on Metal5. With the held wires alone they differed at 28
``pass_in`` and 4 ``pass_out`` pins, whose nets the router was given round its violations. The chip can
read either abstract for its antenna check.

Model check
===========

``make handoff-model-check`` now times every level in both modes at all three corners. The port constraints
of each mode come from that mode's written SDC. Three things changed besides the mode:

- The typical corner is compared too.
- In shift the block's groups add the scan ports (``scan_in*``, ``scan_out*``) and the resets (``rst_n``,
  ``reg_rst_n``), and the lane's groups add them in both modes. In func the block's scan and reset inputs
  carry only a bound with no end point, and the flat session's worst paths from them end at deselected mux
  inputs and at antenna diodes (``_07102_/A1``, ``lane_diode_222/A``), which a model does not hold. They
  read 0.8 and 1.9 ns apart for that reason alone, so func leaves them out.
- A bound from a port that ignores clock latency (the resets) counts it in both sessions. A model's setup
  arc already holds the clock latency inside the block. Left as written, the shift reset figure read 2.2 ns
  more slack in the model than flat.

A path that neither session times agrees and is listed in ``untimed.txt``. That is hold from both resets in
shift, whose hold is false. The tolerance and the allowance are unchanged (20 ps, and 60 ps at ``pass_in``
on the pessimistic side only). The check gave, over all three levels:

::

    PASS: 330 figures within 20 ps (60 ps on dse_top pass in, 60 ps on dse_top_eco1 pass in), 6 untimed in both sessions

Differences are model minus flat, in ps. "Other" is the largest difference outside the pass-through inputs.

============ ===== ====== ======= ====== ============== ============
Level        Mode  Corner Figures Other  pass_in setup  pass_in hold
============ ===== ====== ======= ====== ============== ============
dse_lane     func  slow   18      -1.8   n/a            n/a
dse_lane     func  typ    18      -1.8   n/a            n/a
dse_lane     func  fast   18      -1.1   n/a            n/a
dse_lane     shift slow   18      -1.8   n/a            n/a
dse_lane     shift typ    18      -1.8   n/a            n/a
dse_lane     shift fast   18      -1.1   n/a            n/a
dse_top      func  slow   16      -6.3   -53.8          +11.9
dse_top      func  typ    16      -4.8   -48.2          +12.2
dse_top      func  fast   16      -4.5   -39.0          +7.8
dse_top      shift slow   21      -6.3   -53.8          +11.9
dse_top      shift typ    21      -4.8   -48.2          +12.2
dse_top      shift fast   21      -4.5   -39.0          +7.8
dse_top_eco1 func  slow   16      -6.4   -53.7          +18.7
dse_top_eco1 func  typ    16      -5.0   -48.1          +15.8
dse_top_eco1 func  fast   16      -4.5   -39.0          +9.7
dse_top_eco1 shift slow   21      -6.4   -53.8          +18.7
dse_top_eco1 shift typ    21      -5.0   -48.1          +15.8
dse_top_eco1 shift fast   21      -4.5   -39.0          +9.7
============ ===== ====== ======= ====== ============== ============

The scan and reset groups of the block in shift agreed within 4.0 ps at every corner on release 1.0 and within
4.1 ps on ECO 1. At slow:

============ ===== ===== ========== ========== ====== ========== ========== ======
Group        Way   Check 1.0 flat   1.0 model  ps     ECO 1 flat ECO 1      ps
                         (ns)       (ns)              (ns)       model (ns)
============ ===== ===== ========== ========== ====== ========== ========== ======
scan         in    setup +26.258    +26.262    +3.8   +26.427    +26.431    +3.9
scan         in    hold  -1.917     -1.921     -4.0   -2.112     -2.116     -4.1
scan         out   setup +23.221    +23.217    -3.7   +22.993    +22.990    -3.8
scan         out   hold  +1.001     +1.005     +3.7   +1.001     +1.005     +3.8
reset        in    setup +6.154     +6.157     +3.7   +5.814     +5.818     +3.7
============ ===== ===== ========== ========== ====== ========== ========== ======

Before this change the check covered the lane and the top in func at slow and fast, 56 figures, with the
same differences in the groups that both versions compare.

Pass-through inputs of the ECO
------------------------------

With its final stage's extraction the ECO's model reads up to 53.8 ps less setup slack than flat timing at
``pass_in`` and up to 18.7 ps more hold slack, against release 1.0's 53.8 and 12.2 ps, within the 60 ps
allowance and the 20 ps tolerance. The hold figure lies 1.3 ps inside the tolerance. The cause of the allowance is unchanged: the parent's driving cell sees the model's lumped
pin capacitance instead of the resistive bus net. With the sign-off command's extraction, whose resistance is
higher, the net shields more of its capacitance in the flat session and the difference grows to 124.8 ps.
That was traced on release 1.0's layout, which gives the same figures within 1 ps. At ``pass_in[80]`` the
driver's delay reads 0.275 ns flat and 0.416 ns against the model with the sign-off extraction, and 0.354
and 0.413 ns with the layout flow's. Timed without driving cells, the pass-through inputs agree to 0.0 ps in
setup and hold. Hold at ``pass_in`` should still be taken from flat timing.

Self-test
=========

``make handoff-selftest`` has two new cases, and the pass-through case now times its own model session
instead of reading the model check's files. On the three levels all eight were caught:

::

    selftest: parasitics_doubled caught: FAIL: 18 figures differ beyond their bound, first dse_lane func slow capture in hold: model -1.2265 ns, flat -0.8837 ns, over 20 ps
    selftest: budget_moved caught: FAIL: 1 figure differs beyond their bound, first dse_top func slow memory in setup: model 4.0577 ns, flat 4.1603 ns, over 20 ps
    selftest: pass_optimistic caught: FAIL: 1 figure differs beyond their bound, first dse_top func slow pass in hold: model -1.8278 ns, flat -1.8697 ns, over 20 ps
    selftest: func_model_in_shift caught: FAIL: 1 figure differs beyond their bound, first dse_top shift slow reset in setup: model 9.5944 ns, flat 6.1536 ns, over 20 ps
    selftest: sdc_sources caught: sdc check: FAIL: dse_top.sdc sources /opt/signoff/sdc.tcl
    selftest: supply_pin_lost caught: handoff: build/handoff/selftest/supply_pin_lost/dse_top.lef has no TopMetal2 pin of VDD
    selftest: pin_moved caught: lef compare: build/handoff/selftest/pin_moved/dse_top.lef differs from views/dse_top/dse_top.lef: PIN scan_en (2 lines differ)
    selftest: stray_file caught: manifest: build/handoff/selftest/stray_file lacks nothing and holds stray ['extra.txt']

- ``func_model_in_shift``: the block's func model at slow timed in the shift constraints. Its reset arc reads
  3.4 ns more slack than flat timing, which is what a parent would see with the wrong set.
- ``pin_moved``: the released abstract with ``scan_en`` moved 0.48 um in from the east edge, against the
  released one.

Power results
=============

``make power-results POWER_LEVELS=dse_top`` gave release 1.0's figures unchanged, and the committed drop maps
came out byte for byte the same. ECO 1's results come from the whole sign-off run of the held-wire layout
on the build of 67f3a70 (``make power-results`` after it), whose workload ran on the patched RTL and
testbench, and its drop maps stay in ``build/power/dse_top_eco1/maps``. All its steps passed.

=============================== =========== ===========
Figure                          Release 1.0 ECO 1
=============================== =========== ===========
Power at the peak workload      160.81 mW   161.31 mW
VDD, top worst cell, peak       5.620 mV    5.650 mV
VSS, top worst cell, peak       6.020 mV    6.040 mV
Worst sum of both levels, 1.25x 0.581% VDD  0.582% VDD
Largest tap, VSS south, 1.25x   65.46 mA    65.67 mA
Top Metal1, of the bar          75.3%       75.4%
Top TopMetal1, of the bar       38.0%       38.2%
=============================== =========== ===========

The limit of the sum is 2% at 1.25 times peak. The lane's own figures are those of its one run.

Run times
=========

On three threads: ``make handoff`` from an empty folder 29 s for the lane and release 1.0, and 42 s more
for ECO 1 from its final stage. ``make handoff-model-check`` 27 s on two levels and 41 s on three,
``make handoff-selftest`` 15 s, ``make power-results`` 45 to 60 s a level.

What was not run
================

- Release 1.0's hand-off SPEF and models, and now ECO 1's, rest on the layout flow's extraction, which
  differs from sign-off's as shown above. The sign-off extraction was used only in the dropped first
  version of the ECO level.
- The shift constraints' port budgets were taken against the clock at the port, as in func, so the shift
  figures compare the models with their netlists and are not sign-off slack.
- The pin order tables of ECO 1 were not written separately. Its pins are those of release 1.0, as the
  abstract comparison shows, and the pin order check of ``make signoff`` holds release 1.0's tables to the
  ECO's final layout.

=========================
Lane sign-off, first pass
=========================

The first whole run of the sign-off command on the routed lane, at commit 49c54a2, failed three checks:
mutants (17 of 30 caught, 56.7% against 85%), structure (``test_mode`` unread and not listed) and record
(no row in ``runs/signoff.csv``). Every layout, timing and deck check passed.

- The bench loaded 8 rules an expression while the lane holds 21, so mutants in the upper rule registers
  and in the idle and status logic went unseen. The bench now loads every rule register, checks that a
  core reset clears them all, flips every bit of the exact-symbol cases, and reads STATUS in the cycles
  around the end of a segment pair. The draw then caught 28 of 30, and 19 of 20 in control logic.
- ``test_mode`` reaches the lane as part of its scan interface, but only the top's reset synchronizers
  read it. It is listed as an unread input with that reason.
- The run was repeated with ``--record``.

The run that passed, at commit 23a5eb9, excerpted:

::

    PASS  size         2 of 2 items passed, 6 s
            note: the design has 15791 of the 32000 cells planned
    PASS  slack        42 of 42 items passed, 118 s
    PASS  clocks       10 of 10 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  gatesim      20 of 20 items passed, 399 s
    PASS  lvs          11 of 11 items passed, 418 s
    PASS  ir           2 of 2 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 635 s
            note: survivor 1 (all): rtl/lane_control.sv:224: bit 2 of 'queue_slot_q[write_pointer_q] <= classify_slot_q' stuck at 0
            note: survivor 8 (all): rtl/lane_control.sv:268: the value after 'end else if (step_go && head_first) begin' inverted
            note: survivor 99 (control): rtl/lane_records.sv:143: 'count_q == 4'd0' stuck at 1
    PASS  drc          3 of 3 items passed, 1131 s
            note: density was not checked
    figures: setup_slack_ns=0.077191 hold_slack_ns=0.10434 power_mw=20.771 synth_cells=17544
    SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================================== ============ ===========
Figure                               First run    Passing run
==================================== ============ ===========
Mutants caught, all modules          17 of 30     28 of 30
Mutants caught, control logic        16 of 20     19 of 20
Setup slack, func, slow (ns)         +0.077       +0.077
Hold slack, func, fast (ns)          +0.104       +0.104
Static IR drop (limit 0.4%)          0.104%       0.104%
Power at the workload (mW)           20.8         20.8
==================================== ============ ===========

The three survivors change nothing that a test at the ports can see. Bit 2 of the class queue's slot
field is read only for entry 0, since a segment's 256 pairs always start the queue at entry 0. The
inverted ``keep_head`` toggles every cycle and is sampled an even number of cycles after the head step.
The false record-queue idle falls in the cycle when the record already sits in the top's merge buffer,
so the top still reads busy.

Not checked by this run: DRC density (the command left it out), the SRAMs' insides (the kit's black
boxes), and glitch power. Setup slack is thin: 0.077 ns on the classifier path from ``u_capture.pair``
to ``u_classify.classes``.

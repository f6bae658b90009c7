================
Mutant survivors
================

The sign-off command's mutant check at commit a3f3342 left three survivors in the lane's draws
and five in the top's. We worked each one through the RTL and through the Bentbill-DSE
specification and interface, to find whether it changes any output in any cycle and, where it
does, whether the documents fix that cycle. One survivor now fails a new lane-level run. Five
change no output at the ports that their bench can see. Two change only the cycle in which a
held lane resumes, which the documents leave free, so we wrote no test for them.

Survivors
=========

===== ======= ============================================ =============================== =====================
Level Mutant  Change                                       Effect at the ports             Verdict
===== ======= ============================================ =============================== =====================
lane  1       bit 2 of ``queue_slot_q`` written as 0       none                            no test can reach it
lane  8       ``keep_head`` load value inverted            none                            no test can reach it
lane  99 (c)  ``records_idle`` ignores the queue count     lane ``cap_idle`` only          caught by ``lane_tb``
top   5       ``u_merge.rec_data_q`` not reset             none                            no test can reach it
top   21      ``u_config.u_req_sync.stage2_q`` not reset   none                            no test can reach it
top   28      ``request_write_q`` of ``u_lane2`` not reset none                            no test can reach it
top   99 (c)  hold test inverted in ``u_lane3``            record and ``mem_ready`` timing cycles left free
top   103 (c) step index bit 1 stuck at 1 in ``u_lane2``   record and ``mem_ready`` timing cycles left free
===== ======= ============================================ =============================== =====================

A (c) after the number marks the draw in control logic.

Reasons
-------

* Lane 1. Every segment has 256 pairs and the class queue pointers leave every reset at 0, so
  the first pair of a segment always enters entry 0, and the slot bit of entry 2 is read only
  for a first pair.
* Lane 8. With its load value inverted, ``keep_head`` toggles in every cycle after a load, and
  the record logic reads it only exactly four cycles after the load, when it holds the loaded
  value again.
* Lane 99 at the top's ports. A lane with queued records and no credit has at least two of its
  records in the top's buffer or on their way there, and the merge cannot send them all in the
  two cycles that ``cap_idle`` takes to reach IDLE, so IDLE, the only user of ``cap_idle``,
  never changes.
* Top 5. ``rec_data_q`` is loaded in every cycle and read only with ``rec_valid_q``, which the
  reset clears.
* Top 21. The second stage loads the first, which the reset holds at 0, at every ``clk`` edge
  of a reset that lasts at least 16 cycles with the clock running, and the access state
  machine that reads it stays in reset until then.
* Top 28. ``request_write_q`` is read only while ``busy_q`` or ``bank_fire`` is set, both are
  cleared by the reset, and both are set only by a new request, which loads
  ``request_write_q`` at the same edge.
* Top 99. While its queue is full the lane holds before any of the first three steps of a
  group, and never before the last. No record is lost, because the record of one group enters
  the queue before the third step of the next, so a last step that goes unchecked always finds
  room, but the lane resumes two cycles later. In the backpressure run 965 lines of a trace of
  ``mem_ready``, ``match_valid`` and the records differ from the clean RTL (for example a
  record taken at cycle 16778 in place of 16776), and the checksum_b stream counts 1167 hold
  cycles in place of 1170. Every record and count still matches.
* Top 103. The step index runs 0, 3, 2, 3, 2 from the first step of a segment, so a lane with a
  full queue also holds before pair 1 of a segment. That happens only when the lane waits
  for its next segment with a full queue, and no run of the bench shows it (the traces of all
  ten runs equal the clean RTL's). Where it happens the lane resumes four cycles later.

Lane 1 and 8 and top 5, 21 and 28 rest on the arguments above and not on a proof. As a check,
we ran the ten runs on a copy of the RTL outside the checkout with three assertions added: the
first pair of a segment is at entry 0 of the class queue, ``keep_head`` is read exactly four
cycles after its load, and IDLE is never 1 while a lane queue holds a record, the last one
with lane 99's change applied to ``u_lane0``. None fired, and every run passed.

The two timing survivors would need a stated hold position and a stated latency. The
interface says only that a lane holds at a step boundary when its queue is full, and gives no
latency from ``match_ready`` or ``rec_credit`` to the next record or to ``mem_ready``, so
either hold position meets it.

Lane testbench
==============

``tb/lane_tb.sv`` drives one lane through its ports as the Bentbill-DSE interface, Lane
ports, describes them, and models the top's four record buffer entries. Its run ``credits`` clears
the rules with a reset, loads word 0 of each table so that every step matches in a known
pattern, writes three segments (the first keeping its head, the last numbered with its low
24 bits zero for the heartbeat) and returns one credit every 13 to 20 cycles. The lane's
queue fills and it holds, and the last records of the stream wait in the queue after the
search has ended. The run checks every record in order, that no record is sent without a
credit, that ``cfg_ack`` comes within eight cycles of the input register, and that no record
follows a cycle with ``cap_idle`` high.

With lane 99's change the last records arrive after ``cap_idle`` rose::

    BENCH FAIL at 33177.654 ns: record 4000003d0055aaff after cap_idle was 1
    BENCH FAIL at 33336.000 ns: record 4000003e0055aaff after cap_idle was 1
    BENCH FAIL at 33494.346 ns: record 4000003f0055aaff after cap_idle was 1

The clean RTL passes in Verilator and in the simulator, also from three random start states
in each. The run takes 0.03 s in Verilator. Each of its checks was seen to fail once on a
spoiled copy of the RTL or of the bench (starting credits of 5, an acknowledge delayed or two
cycles long, ``cap_idle`` or ``cap_ready`` held low, a wrong table read, a wrong group index,
a missing heartbeat, an unknown output, and one expected record too few or too many).

The run counts for the lane's sign-off only through an extra bench entry in its configuration,
which is not yet there::

    [[extra_bench]]
    top = "lane_tb"
    files = ["tb/lane_tb.sv"]
    plusargs = ["+test=credits"]

Scores
======

The rows marked before are the sign-off records of commit a3f3342. The others are
``signoff run CONFIG --only bench,coverage,mutants`` at commit c186e27, and the extra bench row
used a copy of the lane's configuration with the entry above added.

============================== ============= ============= =============
Configuration                  All modules   Control       Bench
============================== ============= ============= =============
lane, before (a3f3342)         28 of 30      19 of 20      10 runs pass
lane                           28 of 30      19 of 20      10 runs pass
lane with the extra bench      28 of 30      20 of 20      10 runs pass
top, before (a3f3342)          27 of 30      18 of 20      10 runs pass
top                            27 of 30      18 of 20      10 runs pass
============================== ============= ============= =============

The sign-off command notes that at a release only the design's own bench binds, which leaves
the lane at 19 of 20 in control logic. The top bench is unchanged. Its ten runs took 9.6 s
together in Verilator, and the workload run still gives 3.75 new symbols a cycle. Coverage
stays at 100% of lines and branches in the lane, and at 100% of lines and 233 of 234 branches
at the top.

Not checked
-----------

* The extra bench row rests on a configuration outside the checkout, since the entry is not
  in the lane's configuration.
* No proof was run for the five survivors that reach no port. They rest on the reasons above
  and on the assertions in the ten runs.
* The two timing survivors have no test.

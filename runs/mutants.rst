================
Mutant survivors
================

The sign-off command's mutant check at commit a3f3342 left three survivors in the lane's draws
and five in the top's. We worked each one through the RTL and through the Bentbill-DSE
specification and interface, to find whether it changes any output in any cycle and, where it
does, whether the documents fix that cycle. One survivor now fails a new lane-level run. Five
change no output at the ports that their bench can see. Two change only the cycle in which a
held lane resumes. The Bentbill-DSE interface, Holds and resume, now fixes those cycles, and
the top bench's run ``stall_resume`` fails on both.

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
top   99 (c)  hold test inverted in ``u_lane3``            record and ``mem_ready`` timing caught by ``stall_resume``
top   103 (c) step index bit 1 stuck at 1 in ``u_lane2``   record and ``mem_ready`` timing caught by ``stall_resume``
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

Top run stall_resume
====================

The interface now states that a lane holds only before the last step of a group, and only
while its queue holds eight records, with four latencies counted from the RTL's registers:

* ``match_ready`` 1 after a full stall to the held step, 5 cycles
* the last step of a group to its record on ``match_valid``, 10 cycles
* a step to the capture read four pairs on, 1 cycle, so a slot's last pair is read 7 cycles
  before its step
* the last read of a slot to ``mem_ready`` rising, 3 cycles, when the stream waits only for
  that slot

The run ``stall_resume`` of ``tb/dse_tb.sv`` builds its own case. One rule of each expression
hits a marker symbol (Shift-DR, data 5A), word 1 of each table flags the first symbol of a
pair, and the stream carries the marker in chosen groups. Every record is checked against the
list that the run builds. In both parts ``match_ready`` is held low until the stall is
complete and is 1 from cycle R on.

* Part a. Lane 3 fills its queue with groups 4 to 17 of segment 3 and holds before pair 75.
  Both of its slots are full, so the stream waits at segment pair 5, and ``match_ready``
  rises about 100 hold cycles later. The run checks the record of group 30 at R + 111, ``mem_ready``
  rising at R + 361 and HOLD_COUNT equal to the cycles from the fall of ``mem_ready`` to
  R + 360.
* Part b. Lane 2 fills its queue with groups 50 to 63 of segment 2, so the queue is full
  when the segment ends. The stream brings segment 6 about 800 cycles later, and the lane
  takes pairs 0 to 2 and holds before pair 3. The run checks the record of group 8 of
  segment 6 at R + 79, and HOLD_COUNT 0.

Each mutant was applied to a copy of the RTL outside the checkout, in its own lane instance
alone, and the run was built from that copy in Verilator and in the simulator.

================== ================ ============== ============ ================ ======
RTL                a, group 30      a, mem_ready   a, HOLD      b, group 8       run
================== ================ ============== ============ ================ ======
clean              R + 111          R + 361        462          R + 79           pass
99 in ``u_lane3``  R + 113          R + 363        464 (462)    R + 79           fail
103 in ``u_lane2`` R + 111          R + 361        462          R + 83           fail
================== ================ ============== ============ ================ ======

Both simulators give the same cycles. In Verilator, with mutant 99::

    BENCH FAIL at 30201.483 ns: stall_a: probe record 113 cycles after match_ready rose, expected 111
    BENCH FAIL at 30201.483 ns: stall_a: mem_ready rose 363 cycles after match_ready, expected 361
    BENCH FAIL at 30376.483 ns: register 0007 reads 000001d0, expected 000001ce (mask ffffffff)

With mutant 103::

    BENCH FAIL at 51626.483 ns: stall_b: probe record 83 cycles after match_ready rose, expected 79

The sign-off command's own draw of both mutants fails with the same lines. The other checks
of the run were each seen to fail once on a spoiled copy of the RTL or of the bench: a probe
record that the stream never carries, hold cycles counted without ``mem_ready`` low (the
HOLD_COUNT of part b), a stream that never holds, and a word that never comes. The waits of
the run end it on such a fault, so a broken stream fails within the run and does not run into
the watchdog. The clean RTL passes all eleven runs in Verilator and in the simulator, and
``stall_resume`` also passes in Verilator from three random start states. The run takes
0.15 s in Verilator, and the eleven runs 4.4 s together.

The run counts for the top's sign-off only once the bench list of ``design.json`` has it::

    "+test=heartbeat",
    "+test=stall_resume"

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
top with ``stall_resume``      27 of 30      20 of 20      11 runs pass
============================== ============= ============= =============

The last row is the same command at commit ec6e97c, with a configuration outside the checkout
whose design description lists ``stall_resume``. Mutants 99 and 103 are caught there by
``stall_resume``, and no other verdict changed. Coverage is unchanged.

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
* The ``stall_resume`` row rests on a design description outside the checkout, since the run
  is not yet in the bench list.
* The latencies were confirmed on the RTL in the two patterns of ``stall_resume`` only. No
  figure is stated for a resume while records of several lanes wait in the merge.

ECO 1 (expression enable)
=========================

Coverage and mutants ran again on the patched design, with the twelve runs of the ECO
testbench, in ``signoff run signoff/dse_top_eco1.toml`` (a whole run at 9803daf, output kept
outside the checkout). The command draws its mutants over the patched sources.

============================== ============= ============= =============
Design                         All           Control       Bench
============================== ============= ============= =============
top, release 1.0               27 of 30      20 of 20      11 runs pass
top with ECO 1                 27 of 30      20 of 20      12 runs pass
============================== ============= ============= =============

The three survivors are release 1.0's top survivors 5 (``u_merge.rec_data_q`` never reset),
21 (``u_config.u_req_sync.stage2_q`` never reset) and 28
(``u_lane2.u_control.request_write_q`` never reset), with the reasons given above. None of the
30 drawn mutants lies in the ECO's own logic, so the mutant score says nothing about it. The
new run was instead seen to fail on twelve deliberate changes to the patched RTL, made in
scratch copies outside the checkout, each in the simulator (one also in Verilator):

================================================ ==================================================
Change                                           How ``expr_enable`` failed
================================================ ==================================================
mask on the wrong byte                           a record differs from the model's
dropped record counted                           RECORD_COUNT 0x2b1 against 0x2a5
dropped record returns no credit                 the lanes stall, 1026 of 1536 words taken
heartbeat dropped                                lane 0 misses its one record
heartbeat not masked                             heartbeat sent with disabled flags set
START clears the register                        records masked with 0xF instead of 0xE
bits [31:4] read nonzero                         0x0008 reads 0x8000000f
write decode ignores address bits above 7        a neighbour's write clears the register
wrong reset value                                0x0008 reads 0x0000000e after reset
mask 64 cycles late                              a record fits no value of the write window
half of a record masked late                     records that fit no single value
credit of a dropped record 48 cycles late        3.2281 new symbols a cycle, below 3.75
================================================ ==================================================

Coverage of the patched design is 100% of lines (618 of 618) and 238 of 239 branches. The
branch left is the test-mode branch of ``reset_sync.sv``.

Weakness found by other draws
-----------------------------

The command's default draw was used for the figures above. Draws with other seeds
(``--only mutants --seed 2`` and ``--seed 3``) were also run on the ECO configuration. Seed 3
passes (26 of 30, 20 of 20). Seed 2 fails (22 of 30, 18 of 20), and the released
configuration with seed 2 gives the same survivors, so the gap lies in release 1.0's bench and
not in the ECO. Tests could reach several of them: read-back of the rule registers of lanes 1
and 2, the rule-expression select of lane 3 and rule priority in lane 3. A read-back of every
rule register of every lane with distinct values, and a rule-priority test, would catch them.
They were not added, because they would change runs of the released bench, which the ECO
keeps as it is, and the plan allows no thirteenth run. The gap stays listed here.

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

Draws with other seeds
----------------------

The command's default draw was used for the figures above. Draws with other seeds
(``--only mutants --seed 2`` and ``--seed 3``) were also run on the ECO configuration. Seed 3
passed (26 of 30, 20 of 20). Seed 2 failed (22 of 30, 18 of 20), and the released
configuration with seed 2 gave the same survivors, so the gap lay in release 1.0's bench and
not in the ECO. Tests could reach several of them: read-back of the rule registers of lanes 1
and 2, the rule-expression select of lane 3 and rule priority in lane 3. They were not added
in release 1.1, because they would have changed runs of the released bench, which the ECO
kept as it was, and the bench list allows no thirteenth run. Release 2.0 adds them as two
new runs (below).

Release 2.0
===========

Release 2.0 carries ECO 1 in ``rtl/`` and ``tb/``, so the top's configuration draws its mutants
over the folded sources. Two runs of ``tb/dse_tb.sv`` close the gap that the seed 2 draw
showed in release 1.1.

* ``rule_registers`` writes every field of every rule of every expression with a distinct
  word, varying the lane bits of the write address, and reads each field back from all four
  lanes through the register port. Each read is compared in full with the written word under
  the field's read mask (0xFFFF_FFFF for mask and value, 0x8000_0007 for enable and class), so
  unused bits must read 0. The enable and class bits of each word carry a code that changes
  with every expression and rule index line. A second pass writes the complements in the
  opposite order, so every register bit is seen at 0 and at 1, and a write that also lands in
  a second register is the last one there in one of the passes.
* ``rule_classes`` loads the rules five times. In load k the rules whose index has bit k clear
  (bit 4 against bit 0 in load 4) match the TDI nibble of a Shift-DR symbol to a slot, and the
  others the TDO nibble, so a probe symbol hits one rule of each family, one rule or none,
  and every pair of rules meets in some load. Slots and one-hot classes turn with the
  expression, so a rule that lands in the wrong expression changes the records. The tables
  turn each probe's class into flags over two steps, and every lane searches the whole probe
  list at both symbols of a step (252 to 264 probes a load, 208 to 220 of them hit by two
  rules). The run builds the expected records from the lowest-numbered rule that hits. In the
  first load ``match_ready`` stays low until every lane holds before the last step of a group,
  and a table word is then read in each expression of each lane. The word leads to state 7,
  which no probe gives, so a held loop that took its state from the bank's pin register would
  flag wrongly.

The top's bench list already holds twelve runs, the most that the sign-off command accepts (a
thirteenth fails its design check with "14 runs (at most 12)"). The top's configuration
therefore runs the two rule runs as an extra bench of the same testbench, which counts for
coverage and mutants but not at a release. The lane's bench list held the ten runs of release
1.0 and now also holds the two rule runs, so they bind there at a release.

Draws
-----

``signoff run CONFIG -j 4 --only bench,coverage,mutants`` for the default draw and
``--only mutants --seed N`` for the others, at commit f35296e. The columns give the mutants
caught with every bench of the configuration, and in brackets those caught by the design's own
bench list alone, which is what binds at a release. The bars are 26 of 30 and 14 of 20.

===== ======= ==================== ==================== ========
Level Draw    All modules          Control              Verdict
===== ======= ==================== ==================== ========
lane  default 28 of 30 (28)        20 of 20 (19)        pass
lane  seed 2  29 of 30 (29)        17 of 20 (17)        pass
lane  seed 3  27 of 30 (27)        17 of 20 (17)        pass
top   default 27 of 30 (27)        20 of 20 (20)        pass
top   seed 2  24 of 30 (22)        18 of 20 (18)        fail
top   seed 3  28 of 30 (26)        20 of 20 (20)        pass
===== ======= ==================== ==================== ========

Survivors
---------

Each survivor was worked through the RTL and the Bentbill-DSE specification and interface,
as in release 1.0. "Order free" marks a change that only moves an event within an order that
the interface leaves free, so no test that keeps to it can see the change.

===== ======= ======= ================================================== ============================
Level Draw    Mutant  Change                                             Verdict
===== ======= ======= ================================================== ============================
lane  default 1       bit 2 of ``queue_slot_q`` written as 0             no test can reach it
lane  default 8       ``keep_head`` load value inverted                  no test can reach it
lane  seed 2  2       heartbeat compare ignores segment bit 3            caught by ``heartbeat_bits``
lane  seed 2  90 (c)  ``step_done`` not reset                            no test can reach it
lane  seed 2  98 (c)  entry 2 of ``queue_first_q`` never written         no test can reach it
lane  seed 2  106 (c) slot 0's segment bit 1 loaded with every slot      no test can reach it
lane  seed 3  4       rule 7 of expression 0: enable and class gate      order free
                      clocked on the inverted clock
lane  seed 3  9       ``reading_q`` not reset                            no test can reach it
lane  seed 3  23      ``keep_head`` loaded in every cycle but the        no test can reach it
                      first step of a segment
lane  seed 3  94 (c)  step index runs 0, 3, 2, 3, 2                      reachable, caught at the
                                                                         top by ``stall_resume``
lane  seed 3  105 (c) ``read_enable_q`` not reset                        no test can reach it
lane  seed 3  107 (c) request fields loaded in every cycle               reachable through the
                                                                         lane's own ports only
top   default 5       ``u_merge.rec_data_q`` not reset                   no test can reach it
top   default 21      ``u_config.u_req_sync.stage2_q`` not reset         no test can reach it
top   default 28      ``request_write_q`` of ``u_lane2`` not reset       no test can reach it
top   seed 2  5       ``reading_first_q`` of ``u_lane1`` not reset       no test can reach it
top   seed 2  6       ``records_idle`` of ``u_lane2`` ignores the        lane ``cap_idle`` only,
                      queue count                                        caught by ``lane_tb``
top   seed 2  7       rule 2 of expression 2 in ``u_lane3``: mask and    order free
                      value gate clocked on the inverted clock
top   seed 2  10      ``u_merge.entry_q`` not reset                      no test can reach it
top   seed 2  12      ``u_regs.u_ack_sync.stage2_q`` not reset           no test can reach it
top   seed 2  29      rule 19 of expression 3 in ``u_lane1``: enable     order free
                      and class gate clocked on the inverted clock
top   seed 2  98 (c)  ``u_regs.u_ack_sync.stage1_q`` not reset           no test can reach it
top   seed 2  105 (c) ``segment`` of ``u_lane2`` loaded in every cycle   no test can reach it
                      but the first step of a segment
top   seed 3  13      core reset synchronizer passes 0 in test mode      no test can reach it
top   seed 3  14      ``u_lane1`` capture bank port A clocked on the     no test can reach it
                      inverted clock
===== ======= ======= ================================================== ============================

A (c) after the number marks the draw in control logic. The reasons for lane 1 and 8 and top
5, 21 and 28 are those of release 1.0 above.

* Lane seed 2, 2. The heartbeat compare of the lane's records ignores bit 3, so a segment
  whose number has only bit 3 set in its low 24 bits gives a group 0 record with no flags. A
  run can reach it with a stream whose ``SEG_START`` gives a lane that segment number. To
  cover every bit of the compare in every lane takes a stream for each bit and lane (96
  streams of two segment pairs, about 4 s in Verilator), which no run did at release 2.0.
  The run ``heartbeat_bits``, added after release 2.1, covers every bit in lane 0 and catches
  it (below).
* Lane seed 2, 90, and seed 3, 9 and 105. Each register loads a reset register's output in
  every cycle, also during the core reset, so it holds the reset value from the first edge of
  a reset of the stated length.
* Lane seed 2, 98. As for lane 1, the first pair of a segment always enters entry 0 of the
  class queue, so entry 2 always holds a first flag of 0, its reset value.
* Lane seed 2, 106. Slot 0's segment register is read at the first step of the segment in
  slot 0, before slot 1 is filled again, and a lane's segment numbers differ by multiples of
  4 within a stream, so the bit keeps its value while it is read. After a START the slot is
  written with its own segment before it is searched.
* Lane seed 3, 4 (and top seed 2, 7 and 29). With its clock gate on the inverted clock, one
  rule register takes a write half a cycle early, so only the pair classified in the write's
  own cycle sees the new value. The interface lets a rule write during a search take effect
  from one of the next classified pairs on, and outside a search nothing reads the register
  in that half cycle.
* Lane seed 3, 23 (and top seed 2, 105 for ``segment``). The register is read only when the
  first step of a segment completes, four cycles after it issues. Pair 1 of the same slot
  enters the class queue one cycle after pair 0, so in every cycle of that window the head of
  the queue belongs to the same segment and the register loads the same value.
* Lane seed 3, 94. The lane then also holds before the second step of a group while its queue
  is full, which changes only when records and ``mem_ready`` come. The top's run
  ``stall_resume`` fails on the same change (release 1.0's top 103). At release 2.0 the
  lane's bench list had no place for it; since the lists carry several tests in a run, the
  lane runs ``stall_resume`` and catches it (below).
* Lane seed 3, 107. The lane takes the request fields again in every cycle of an access. The
  top holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the request until the next one,
  so the change shows only where the lane's own ports change a field during an access, which
  the lane testbench does not do. This is a gap of the lane testbench, listed here.
* Top seed 2, 5. As lane 9 above: the register loads ``step_first``, which the reset holds
  at 0, in every cycle.
* Top seed 2, 6. This is release 1.0's lane 99 in another lane instance: only ``cap_idle``
  changes, and the top's IDLE cannot see it. The lane testbench catches it at the lane level.
* Top seed 2, 10. A record buffer entry is read only while its lane's count is above 0, and
  the count rises only with a write of that entry.
* Top seed 2, 12 and 98. The register port reset clears the request level at its second edge,
  the ``clk`` side then drops its acknowledge level within a few ``clk`` cycles, and both
  stages load that 0 long before the shortest ``reg_rst_n`` ends. A core reset clears the
  acknowledge level itself.
* Top seed 3, 13. The change acts only with ``test_mode`` at 1, which scan sets and no
  functional run does.
* Top seed 3, 14. Port A then writes a pair half a cycle early. Port B reads only the other
  slot, and a slot is read only once all of its pairs are written, so no read sees the
  difference.

Lane seed 2, 2 and lane seed 3, 107 are the two survivors that a test can reach. Each needs
a new run, and the lane's bench list is full, so they stay listed. The top's seed 2 draw
stays below the bar with 24 of 30: all six survivors of its draw over all modules are order
free or cannot be reached, so no test that keeps to the interface can raise it. The default
and seed 3 draws pass at both levels.

New runs on spoiled RTL
-----------------------

Each check of the two runs was seen to fail on a copy of the RTL outside the checkout, built
in Verilator. The first eight changes were run with the bench of commit 4ce2952 and the last
with that of f35296e. The column Released gives how many of the twelve released runs also fail
on the change. The lost hold-back of one rule pair and the loop state taken from the pin
register pass all twelve, and the two changes that only one released run sees (a write that
lands twice, a rule compared with another expression's value) pass the other eleven.

============================================== ============== ======== ======================================================
Change                                         Run            Released First failure
============================================== ============== ======== ======================================================
bit 6 of a mask and value read stuck at 0      rule_registers 3        lane 0 rule 0 of expression 2 field 0 reads bf1a403c,
                                                                       expected bf1a407c (mask ffffffff)
enable and class read with bit 30 set          rule_registers 6        lane 0 rule 0 of expression 0 field 1 reads 40000000,
                                                                       expected 00000000 (mask 80000007)
a write to rule 5 of expression 2 also lands   rule_registers 1        second pass: lane 0 rule 5 of expression 3 field 0
in rule 5 of expression 3                                              reads 45e0ba86, expected 65c09aa6 (mask ffffffff)
bit 16 of lane 1's read data stuck at 0, in    rule_registers 7        lane 1 rule 1 of expression 0 field 0 reads fe5a013d,
the top                                                                expected fe5b013d (mask ffffffff)
highest-numbered hit wins                      rule_classes   8        lane 1 record 0 is 2800004481414488, expected
                                                                       2800004418141111
rule 4 does not hold back rule 9 at the        rule_classes   0        lane 0 record 79 is 2800011b8888882a, expected
second symbol of a step                                                2800011b88888822
rule 6 of expression 3 compared with           rule_classes   1        lane 1 record 33 is 2800006588881888, expected
expression 2's value                                                   2800006544881888
lane 3 takes rule address bit 6 as 0, in the   both           12       lane 3 rule 0 of expression 0 field 0 reads df7a201c,
top                                                                    expected ff5a003c, and lane 3 record 0 is
                                                                       280000c4aa90aa99, expected 280000c418141111
the loop state always taken from the pin       rule_classes   0        lane 1 record 13 is 28000051c8c8c8d1, expected
register                                                               2800005188888811
============================================== ============== ======== ======================================================

The clean RTL passes both runs in Verilator, in the simulator, and in Verilator from three
random start states. In the sign-off command's bench build, ``rule_registers`` takes 1.18 s
and ``rule_classes`` 1.16 s. The lane's twelve runs take 7.6 s together, and the top's twelve
7.6 s plus the two rule runs of its extra bench. The hold cycles of the first load differ
between the simulators (1279 in Verilator, 1327 in the simulator), and each matches the
bench's own count.

Coverage
--------

From the same runs at f35296e, with every bench of the configuration:

===== ======================= ==========================
Level Lines                   Branches
===== ======================= ==========================
lane  321 of 321 (100%)       113 of 113 (100%)
top   618 of 618 (100%)       238 of 239 (99.6%)
===== ======================= ==========================

The design's own bench lists alone give the same figures. The branch left at the top is the
test-mode branch of ``reset_sync.sv``.

Not checked
-----------

* The figures are from commit f35296e in a worktree whose only other change was to this
  record and the specification's run table. No gate-level run of the new runs was made.
* The top's two rule runs stand in an extra bench, so at a release the top's mutant scores
  are those in brackets above.
* The verdicts "no test can reach it" and "order free" rest on the reasons given and not on a
  proof.
* No run sweeps the heartbeat compare bit by bit (lane seed 2, 2), changes a lane's request
  fields during an access (lane seed 3, 107), or holds a lane through the lane's own bench
  list (lane seed 3, 94).

Every test counted
==================

After release 2.1 a run can carry several tests, and each level's bench list holds every test of
the top-level testbench (record ``bench_periods``). The draws were repeated with the sign-off
command on those lists: the default draw in CI and in the release run at commit 85de75a, and the
others with ``--only mutants --seed N`` at 8501ae3, whose testbench and lists are the same. At the top and the
ECO level every bench is now the design's own, so the figures are also those that bind at a
release; at the lane the brackets give the design's bench list alone, without the lane testbench.

===== ======= ======================= ======================= =====================================
Level Draw    All modules             Control                 Survivors
===== ======= ======================= ======================= =====================================
lane  default 28 of 30 (28)           20 of 20 (19)           1, 8; 99 (c) with the design's list alone
top   default 27 of 30                20 of 20                5, 21, 28
ECO 2 default 28 of 30                20 of 20                21, 28
lane  seed 2  30 of 30 (30)           17 of 20 (17)           90, 98, 106 (c)
lane  seed 3  27 of 30 (27)           18 of 20 (18)           4, 9, 23, 105 (c), 107 (c)
top   seed 2  24 of 30                18 of 20                5, 6, 7, 10, 12, 29, 98 (c), 105 (c)
top   seed 3  28 of 30                20 of 20                13, 14
ECO 2 seed 2  24 of 30                18 of 20                5, 7, 8, 12, 27, 30, 98 (c), 105 (c)
ECO 2 seed 3  28 of 30                20 of 20                13, 14
===== ======= ======================= ======================= =====================================

* Lane seed 2, mutant 2 is caught by ``heartbeat,heartbeat_bits``, and lane seed 3, mutant 94 by
  ``rule_registers,stall_resume``. Every other survivor of the lane and the top is the one listed
  above with the same draw, and keeps its verdict.
* The ECO level's seed draws had not been run before. Its survivors are the top's with the same
  draw under other numbers (5 ``reading_first_q`` of ``u_lane1``, 7 ``records_idle`` of
  ``u_lane2``, 8 and 30 the rule clock gates, 12 and 98 the acknowledge synchronizer, 27
  ``u_merge.entry_q``, 105 ``segment`` of ``u_lane2``), with the reasons given for those. Its
  seed 2 draw also holds a mutant in ECO 2's own logic, the clear of MATCH_STALL by an accepted
  START inverted, which ``table_access,match_stall`` catches.
* The seed 2 draws of the top and the ECO level stay below the bar of 26 of 30, as at release 2.0.


Release 3.1
===========

Release 3.1 changes the RTL of both levels for clock gating, so the default draws move. The record run at
commit 327265e (``make signoff SIGNOFF_FLAGS=--record``) gave:

===== ======= ======================= ======================= =====================================
Level Draw    All modules             Control                 Survivors
===== ======= ======================= ======================= =====================================
lane  default 28 of 30 (28)           20 of 20 (19)           1, 31; 99 (c) with the design's list alone
top   default 29 of 30                20 of 20                20
===== ======= ======================= ======================= =====================================

* Lane 1 is release 3.0's lane 1 (bit 2 of ``queue_slot_q`` written as 0), and lane 99 (c) is release
  3.0's lane 99 (``records_idle`` ignores the queue count, caught by ``lane_tb`` only). Both keep their
  verdicts.
* Lane 31 is new to the draw: ``u_control.queue_first_q`` is never reset. No test can reach it. An entry's
  first flag is read only as the head of the class queue, which steps only while the queue count, cleared
  by the reset, is above 0, and every entry is written before the count covers it. The class queue is
  unchanged from release 3.0.
* Top 20 is release 3.0's top 21 under a new number (``u_config.u_req_sync.stage2_q`` not reset), with the
  reason given above.
* No survivor lies in a gated group. The seed 2 and 3 draws were not run on release 3.1's RTL.

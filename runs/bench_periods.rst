==========================================
Testbench at the speed grade's clk period
==========================================

The next base revision closes the block at 7.5 ns (133.33 MHz), and its testbench is held unchanged
while that work runs. Release 2.1's testbench was written for 8.333 ns. Run at 7.5 ns on release
2.1's sources with ECO 2's patches applied (copies of the design descriptions with the ``clk`` period
changed, ``signoff run --only lock,design,bench`` at commit 8de6150), every run passed but one, at all
three levels::

    fail run/test=start: BENCH FAIL at 108326.483 ns: STATUS 00000003 at offset 6 after the last records of a segment pair

The idle window of ``start`` placed its second STATUS read 176 ``reg_clk`` edges (4375 ns) after its
anchor. That is 525 ``clk`` cycles at 8.333 ns, while the pair's last records are still in the lanes,
but 583 at 7.5 ns, after they have drained, so IDLE already reads 1. ``match_stall`` also assumed three
``clk`` cycles a ``reg_clk`` period in its phase sweep (3.33 at 7.5 ns), so it passed at 7.5 ns without
reaching every phase. At 10 ns every run passed.

We changed the testbench alone. Release 2.1's RTL, layouts, views and records stay as they are, and the
flow reads no testbench file, so the final DEFs and views are release 2.1's.

Changes
=======

* Windows from both periods (commit 2b0ad1d). Every window, count or delay that stands for a time in
  the other clock's domain is derived from the ``clk`` period (``+period_ns``) and ``reg_clk``'s 25 ns,
  or taken from an event that the testbench sees. Counts of periods are rounded by an explicit rule
  that takes a count within 0.1% of a whole number as that number, since 25 / 8.333 = 3.0001 must
  count as 3. Each run prints the values once::

      dse_tb: windows at clk 8.333 ns: idle word edge 3, idle offsets 6 to 13, idle record edge 176, write cut within 8 reg_clk cycles
      dse_tb: match stall windows: trial shifts 3, trial edges 11

* A window read shows that it met its case. The idle window now records the ``clk`` cycle that each
  STATUS read samples (the third ``clk`` edge after the ``reg_clk`` edge that takes the request) and
  fails when the first read samples before the pair's last word, or when no record of the pair is
  still to come at the second. ``start`` fails when no record is held in the merge with the lanes
  idle, where it used to skip those checks, and ``reset_core`` fails when its read meant for the core
  reset raises ``reg_req`` after the reset has ended.
* Several tests in one run (commit 4214f55). ``+test=a,b`` runs the tests in sequence, each from its
  own power-on reset with the testbench's own state cleared and its own watchdog, and each ends with
  ``BENCH PASS <test>: <N> checks, ends at <T> ns``. A failure in any test ends the run with ``BENCH
  FAIL``, and an unknown test name fails the run. The run's last line is ``BENCH PASS`` alone. Every
  comparison that can fail counts one check.
* ``heartbeat_bits`` (commit 14975fb) reaches every bit of a lane's heartbeat compare (below).

Derived values
--------------

============================== ========= ===================================================== ======= ======= =======
Value                          Released  Derivation                                            7.5 ns  8.333   10 ns
============================== ========= ===================================================== ======= ======= =======
idle window, last-word offsets 6 to 13   ``clk`` cycles in the 4 ``reg_clk`` periods to the    7 to 14 6 to 13 4 to 11
                                         edge that takes the first read (rounded down), from 6
                                         before that edge to 1 after it
idle window, second read       176 edges the last ``reg_clk`` edge before 531 ``clk`` cycles   158     176     211
                                         after the anchor, less one
expression enable write cut    8 periods ``reg_clk`` periods that span the longest access,     8       8       9
                                         15 ``clk`` and 3 ``reg_clk`` cycles (rounded up)
match_stall phase shifts       3         ``clk`` cycles in a ``reg_clk`` period (rounded up)   4       3       3
match_stall read starts        11        4 ``reg_clk`` edges of a read, the ``reg_clk`` edges  11      11      11
                                         that span its 5 ``clk`` cycles (rounded up), and 5
                                         more
============================== ========= ===================================================== ======= ======= =======

The reset sweeps across a register access already took their step count from the access's measured
length in ``clk`` periods, and the power-on wait before checks start is already written in both
periods; both were left as they are. Every other wait counts edges of the clock whose domain it
belongs to. The lane testbench has ``clk`` alone, and every wait in it counts ``clk`` edges, so it was
left unchanged.

Evidence that each window met its case, from the runs at the three periods below (``start`` on
``dse_top``; the ECO level gives the same)::

    7.5 ns    records still to come at the second read, offsets 7 to 14:  2 2 2 2 3 4 4 4 of 104
    8.333 ns  offsets 6 to 13:                                            2 2 2 2 2 2 3 4 of 104
    10 ns     offsets 4 to 11:                                            2 2 2 2 2 2 3 4 of 104

    match_stall at 7.5 ns:   6 reads after a single stall cycle, 22 before it, 16 within the window (4 reported)
    match_stall at 8.333 ns: 7 reads after a single stall cycle, 14 before it, 12 within the window (3 reported)
    match_stall at 10 ns:    4 reads after a single stall cycle, 16 before it, 13 within the window (4 reported)

Runs
====

Each level's bench list holds every test of its testbench in twelve runs, so every test counts at a
release. A run of release 2.1's lists stays the first test of its run and runs in the same cycles; the
other tests follow it. Runs 1 to 9 hold one test each at every level: workload, random (seed 1), dense, table_access,
reset_core, reset_reg, reset_both (seed 2), backpressure and start, except that the ECO level's run 4
is ``table_access,match_stall``. Runs 10 to 12 carry two tests:

===== ============================== ============================== ==============================
Run   ``dse_lane``                   ``dse_top``                    ``dse_top_eco2``
===== ============================== ============================== ==============================
10    heartbeat, heartbeat_bits      heartbeat, heartbeat_bits      heartbeat, heartbeat_bits
11    rule_registers, stall_resume   stall_resume, rule_classes     stall_resume, rule_classes
12    rule_classes, expr_enable      expr_enable, rule_registers    expr_enable, rule_registers
extra ``lane_tb`` credits            none                           none
===== ============================== ============================== ==============================

The extra benches of the top (the two rule runs) and of the ECO level (those and ``match_stall``) are
gone. The lane testbench stays the lane level's extra bench, since it is a testbench of another top and a
level's bench list runs one testbench. The lane level gains ``stall_resume`` and ``expr_enable``, which
only the top ran before.

Results at three periods
------------------------

``make bench-periods`` writes copies of each level's design description and configuration with only the
``clk`` period changed (the committed ones stay at 8.333 ns) and runs ``signoff run --only
design,bench,coverage`` on them. Coverage also runs the lane testbench, at the same period. It ran on a
tree whose every file that the runs read equals commit 8501ae3, in 10 min 6 s:

========= ============================= ============================= =============================
Period    ``dse_lane``                  ``dse_top``                   ``dse_top_eco2``
========= ============================= ============================= =============================
7.5 ns    12 runs, 15 tests pass (9.0)  12 runs, 15 tests pass (8.9)  12 runs, 16 tests pass (10.2)
8.333 ns  12 runs, 15 tests pass (9.2)  12 runs, 15 tests pass (9.9)  12 runs, 16 tests pass (12.1)
10 ns     12 runs, 15 tests pass (11.4) 12 runs, 15 tests pass (12.1) 12 runs, 16 tests pass (14.9)
========= ============================= ============================= =============================

The figures in brackets are the runs' Verilator wall times added up, in seconds, with six other jobs on
the machine; the sign-off command allows 40 s. The lane testbench's ``credits`` passed at each period,
and coverage was the same at each: 321 of 321 lines and 113 of 113 branches in the lane, 618 of 618 and
238 of 239 at the top, 625 of 625 and 242 of 243 at the ECO level.

In the simulator (run by ``tools/sim_run.sh`` with the kit's cell and SRAM models) on the sources of
commit 8501ae3, every run of the top's and the ECO level's lists, the lane's three runs of two tests and
the lane testbench passed at all three periods.

Before the change, on commit 8de6150, ``signoff run --only lock,design,bench`` on the same kind of copies
failed ``start`` at 7.5 ns on all three levels and passed every run at 8.333 and 10 ns; its extra runs
(the rule runs and ``match_stall``) passed at all three periods when run alone.

The same cycles at 8.333 ns
---------------------------

Each test ran alone at 8.333 ns in Verilator, built three times: from release 2.1's testbench (commit
8de6150, which prints no check count), with the check counter and sequencing alone (4214f55), and with
the windows (2b0ad1d). Every run printed the same lines in all three, apart from the new ones (the
windows line, the test's ``BENCH PASS`` line and the idle window's reads). The two builds with counts
end at the same time to the picosecond, and the release 2.1 build, which does not print it, reaches
``$finish`` in the same microsecond by Verilator's summary.
The counts differ only where a check was added: ``start`` has one for the held merge and two for each of
its eight idle windows, and ``reset_core`` one for the read raised within the reset.

================= ============== ==================== ==================== =================================
Test              Ends at (ns)   Checks, 4214f55      Checks, 2b0ad1d      Release 2.1 (8de6150)
================= ============== ==================== ==================== =================================
workload          63651.483      67881                67881                BENCH PASS, same lines
random seed 1     92051.483      96899                96899                BENCH PASS, same lines
dense             47376.483      51390                51390                BENCH PASS, same lines
table_access      63826.483      69071                69071                BENCH PASS, same lines
reset_core        294001.483     305924               305925               BENCH PASS, same lines
reset_reg         109526.483     111520               111520               BENCH PASS, same lines
reset_both seed 2 189527.804     194745               194745               BENCH PASS, same lines
backpressure      311826.483     326635               326635               BENCH PASS, same lines
start             170001.483     176758               176775               BENCH PASS, same lines
heartbeat         56326.483      57114                57114                BENCH PASS, same lines
stall_resume      51826.483      52115                52115                BENCH PASS, same lines
expr_enable       339101.483     364234               364234               BENCH PASS, same lines
rule_registers    336826.483     349705               349705               BENCH PASS, same lines
rule_classes      301076.483     315874               315874               BENCH PASS, same lines
================= ============== ==================== ==================== =================================

The ECO level's patched testbench gave the same for ``workload``, ``reset_core``, ``start`` and
``match_stall`` (335101.483 ns, 346224 checks in both builds with counts, trial shifts 3 and read starts
11 at 8.333 ns): apart from the new lines and the source line of ``$finish``, the three builds printed
the same output.

Broken copies
=============

Each copy was made outside the checkout from the sources of commit 8501ae3 with ECO 2's patches
applied, built in Verilator and run at 7.5 ns.

* MATCH_STALL held at 0 (STATUS bit 3 read as 0 in ``u_config``), run ``table_access,match_stall``.
  ``table_access`` passes and ``match_stall`` fails, which fails the run::

      BENCH PASS table_access: 68359 checks, ends at 58626.483 ns
      BENCH FAIL at 71076.483 ns: register 0003 reads 00000003, expected 0000000b (mask ffffffff)
      ...
      BENCH FAIL match_stall: 10 errors

* IDLE that rises while records remain in the lanes: each lane's ``cap_idle`` without its record
  state (``records_idle``), run ``start``. Only the second read of an idle window sees it, at 7.5 ns
  at offset 7, at 8.333 ns at offsets 7 and 8, and at 10 ns at offset 6. Release 2.1's testbench
  passed this copy at 10 ns::

      BENCH FAIL at 107876.483 ns: STATUS 00000003 at offset 7 after the last records of a segment pair
      BENCH FAIL start: 1 errors

  Run as ``table_access,start``, the first test passes and the run fails in the second.
* IDLE without the merge's state, run ``start``, fails at the held merge::

      BENCH FAIL at 97226.483 ns: register 0003 reads 00000003, expected 00000001 (mask 00000007)

* IDLE without the lanes' ``cap_idle`` at all, run ``start``. Both reads of every idle window fail::

      BENCH FAIL at 100476.483 ns: STATUS 00000003 at offset 7 after the last word of a segment pair
      BENCH FAIL at 104351.483 ns: STATUS 00000003 at offset 7 after the last records of a segment pair
      ...
      BENCH FAIL start: 10 errors

* A test name that does not exist, ``+test=workload,no_such``, fails the run before any test starts::

      BENCH FAIL at 0.000 ns: no run named "no_such" in workload,no_such

MATCH_STALL held at 0 also fails ``match_stall`` at 8.333 and 10 ns, and ``rule_registers,match_stall``
fails in its second test.

The new window checks were seen to fail on spoiled copies of the testbench, on the clean RTL at
8.333 ns. With the second idle read placed 600 ``clk`` cycles after its anchor, after the records
have drained, both the STATUS check and the new check fail::

    BENCH FAIL at 118251.483 ns: STATUS 00000003 at offset 6 after the last records of a segment pair
    BENCH FAIL at 118251.483 ns: STATUS at offset 6 sampled 595 clk cycles after the last word, with every record of the pair sent

A second copy sweeps the last word to 5 ``clk`` cycles after the edge that takes the first read,
returns ``match_ready`` before the held-merge step of ``start`` and raises ``reset_core``'s read 30
``clk`` cycles into the core reset. Each of the other new checks fails there::

    BENCH FAIL at 105733.458 ns: start: no record held in the merge with the lanes idle
    BENCH FAIL at 179801.483 ns: STATUS at offset 15 sampled 2 clk cycles before the last word of the pair
    BENCH FAIL at 209951.483 ns: read meant for the core reset raised at 209726.483 ns, after the reset ended at 209609.811 ns

Heartbeat compare
=================

The lane's seed 2 mutant 2 (the heartbeat compare ignores segment bit 3) was listed as reachable and not
tested. A record test alone cannot catch it: the merge drops a record with no flag unless its own compare
finds a heartbeat, so a wrong heartbeat from a lane never reaches the match stream. It only takes one of
the lane's four record buffer entries. ``heartbeat_bits`` turns that into a timing that the ports show.
Each stream gives lane 0 the target segment as its second one, with ``match_ready`` low from START,
marks in groups 4 to 15 of the target fill the lane's buffers and queue, and the lane holds before the
last step of group 16. The record of group 24 must then come 79 cycles after ``match_ready`` rises (87
where the target is a heartbeat segment, whose record takes an entry). A wrong heartbeat moves the hold
one group earlier, to 87. The run checks every record in order, RECORD_COUNT, WORD_COUNT, HOLD_COUNT
and that the memory stream never waited.

The targets are bits 0 to 23 each alone in bits 23:0 (bits 25:24 turning), and bits 23:0 zero under
each value of bits 25:24, 28 streams in lane 0. ``+heartbeat_lane=N`` runs them in another lane; lanes 1
to 3 pass too, but each lane takes about a second in Verilator, so the run covers lane 0, where the lane
level's mutants stand. On copies of the RTL whose lane compare ignores bit 0, 3, 12 or 23, ``heartbeat``
and ``stall_resume`` pass and ``heartbeat_bits`` fails, for bit 3::

    BENCH FAIL at 56301.483 ns: heartbeat_bits lane 0 segment 3000008: probe record 87 cycles after match_ready rose, expected 79 for a hold before group 16 ends

The sign-off command's seed 2 draw on the lane now catches mutant 2 (below).

Coverage and mutants
====================

The release run (``make signoff`` at commit 85de75a, below) gives coverage and the default mutant draw
with the release bars, where only a level's own bench list counts. Against release 2.1's release run:

============= ============================ ============================ ======================================
Level         Coverage, lines / branches   Mutants, all / control       Release 2.1
============= ============================ ============================ ======================================
lane          321 of 321 / 113 of 113      28 of 30 / 19 of 20          the same
top           618 of 618 / 238 of 239      27 of 30 / 20 of 20          the same
ECO level     625 of 625 / 242 of 243      28 of 30 / 20 of 20          the same
============= ============================ ============================ ======================================

The lane's control survivor at the release bars is mutant 99 (``records_idle`` ignores the queue count),
which only the lane testbench sees; with it, as in CI, the lane catches 20 of 20. The seed 2 and seed 3
draws of all three levels are in the mutant record (section *Every test counted*): the lane's seed 2
draw catches mutant 2 with ``heartbeat,heartbeat_bits`` (30 of 30, 29 before), its seed 3 draw catches
mutant 94 with ``rule_registers,stall_resume`` (18 of 20 in control logic, 17 before), and every other
survivor is the one listed before with the same verdict. The ECO level's seed 2 draw holds one mutant
in ECO 2's own logic (the clear of MATCH_STALL by an accepted START, inverted), and
``table_access,match_stall`` catches it. Gate-level simulation in the release run passed every run of
the new lists on the synthesized and the final netlists, from three random starts and from all ones.

Release run
-----------

``make signoff`` from a clean checkout of commit 8501ae3, with an empty build folder, rebuilt the three
layouts, and the final DEFs are byte for byte release 2.1's (``dse_lane.def`` 791484f29ef0...,
``dse_top.def`` 5a01e8078895..., the ECO's ``dse_top.def`` 343e5f08f665...). Its lane run failed one check, ``record``, because the
lane's list now runs ``expr_enable``, which prints ``FIGURE masked_new_symbols_per_cycle``, and the
figure had no row for the lane; the top's run then failed ``levels`` on the lane's verdict. A
``--record`` run of the lane's bench wrote the row (commit 85de75a), and ``make signoff`` ran again on
that commit with the same build folder, which rebuilt nothing::

    SIGNOFF PASS dse_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS dse_top: 31 passed; not applicable: lock, frozen, faults
    SIGNOFF PASS dse_top_eco2: 32 passed; not applicable: lock, faults
    29 of 29 passed

The second run took 44 min 34 s with CI and other runs beside it. Its figures are release 2.1's: setup
+0.940, +0.676 and +0.673 ns and hold +0.118, +0.146 and +0.141 ns (lane, top, ECO), power 162.7 mW at the
ECO level, and the committed views of all three levels equal the ones it built. Nothing stands in a
pending list.

Not run
=======

* Mutants and gate-level simulation were run at 8.333 ns only. At 7.5 and 10 ns the runs were made on
  the RTL, with coverage.
* ``heartbeat_bits`` runs in lane 0 only. Lanes 1 to 3 passed the same streams with
  ``+heartbeat_lane=N`` at all three periods, but no list runs them, and the merge's own heartbeat
  compare is not swept bit by bit.
* The run depends on the resume latencies of the interface's *Holds and resume* (5 and 10 cycles), as
  ``stall_resume`` does, and waits 200 cycles for the hold, about 65 more than it needs.
* The second read of the idle window samples 518 to 527 ``clk`` cycles after the last word, and the
  pair's last record leaves about 530 cycles after it, so the margin is a few cycles. A lane that
  drops its record state from ``cap_idle`` shows at one or two offsets of eight at each period tried;
  at another period the read can fall up to one ``reg_clk`` period earlier, where it would still find
  records to come but might not see that fault.
* Check counts are dominated by the monitors and by the register port's wait loops, which count once
  a cycle. They compare runs with each other and are not a count of distinct properties.
* The lane testbench was not changed and was run only through coverage at the three periods and in the
  simulator; it stays an extra bench and does not count at a release.
* Only ``clk`` was varied; ``reg_clk`` stayed at 25 ns in every run.

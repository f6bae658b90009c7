============================
Bentbill-DSE design review
============================

The plan was reviewed against the block requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with a failing case, and the plan was fixed before the RTL
was written. DR-8 to DR-11 came from a second pass over resets, stream starts
and long runs. The specification holds the fixed design. Later changes to the
architecture were reviewed the same way, and their findings follow the notes
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one record per step, four lanes can make two records a cycle
       against one a cycle on the match stream. Dense matches (TDO=1 in
       Shift-DR with random TDO) fill the queues, and throughput falls to about
       2.7 new symbols a cycle.
     - high
     - A record covers four steps, so four lanes need at most half the stream.
       The ``rec_`` interface is credit-based across the registered boundary.
     - ``dense`` run at 3.75 new symbols a cycle, and the ``workload`` FIGURE
   * - DR-2
     - The next state lived only in the register at the transition bank's
       DOUT. A table read between two steps loads that register with the
       host's word, and the expression resumes from a wrong state.
     - high
     - Each loop keeps its next state in its own 6-bit register. Configuration
       accesses use the bank on the idle T1 edge, with REN low on writes.
     - ``table_access`` run, every record checked
   * - DR-3
     - ``reg_rst_n`` clears the held fields before the ``clk`` side samples
       them, and an access nobody asked for is performed. ``rst_n`` clears the
       returned read data while ``reg_clk`` samples it. A short ``reg_rst_n``
       lets a stale acknowledge complete the next request.
     - high
     - The field and read-data holding registers have no reset. The ``reg_clk``
       side raises no request until the synchronised acknowledge reads 0. Both
       minimum reset lengths are derived from the longest access and both
       synchronisers.
     - ``reset_core``, ``reset_reg`` and ``reset_both`` at each cycle of a read
       and a write
   * - DR-4
     - A reset of N cycles clears both pass-through stages, so N+2 words of
       the capture bus are lost. Assertion in mid-cycle moves output ports
       inside the neighbours' window and can cut an SRAM write.
     - medium
     - The pass-through stages have no reset. Registers that drive ports or
       SRAM enables reset on a clock edge, and tables survive ``rst_n``.
     - ``reset_core``, with ``pass_out`` checked throughout and tables read back
   * - DR-5
     - The reset tests did not cover each reset alone at minimum length, from
       a random start state, or at each cycle of a transfer between clocks.
     - medium
     - The test plan lists every case and the specification gives both
       minimum lengths.
     - the reset runs and the run list in the specification
   * - DR-6
     - The capture bank was budgeted on the transition bank's figures. Its
       clock to DOUT is 6.56 to 6.86 ns, which leaves 0.55 ns rather than
       0.69 ns, and misses setup by up to 0.14 ns under a clock plan built on the larger figure.
     - medium
     - Each macro is budgeted on its own figures. The capture bank's clock pin
       is clocked at least 0.15 ns ahead of its read registers.
     - slow-corner timing of both read paths in the runs table, and sign-off
       slack at both levels
   * - DR-7
     - Taps alternate north and south and each edge feeds about half the load,
       so a south tap carries about 39 mA at 1.25 times peak, not 32 mA. Five
       TopVia2 cuts then run at 78% of the LEF limit and a 2.9 um feed at 84%.
     - medium
     - Each landing is sized from the solved current map, the south ones for
       40 mA (six TopVia2 cuts, 3.6 um of TopMetal2 and 3.9 um of TopMetal1).
     - current-density check at 1.25 times peak and the IR result of the top.
       The final map gives the south VSS taps 65 mA at 1.25 times peak, over
       the 40 mA case, and their landings stand at 13% of the TopVia2 and
       TopMetal2 bars and 38% of the TopMetal1 bar (power integrity record)
   * - DR-8
     - An asynchronous core reset could cut a table write inside the bank's
       hold window, and could clear a memory word that the controller had
       already seen taken.
     - high
     - Both edges of each reset are synchronised, and every register of a
       domain resets on the same clock edge.
     - ``reset_core`` and ``reset_both``, tables read back after the reset
   * - DR-9
     - There was no stream start and no realignment. A new stream after a
       capture, or a core reset in the middle of a segment pair, misframed
       every later segment.
     - high
     - A START command, accepted only when idle. ``mem_ready`` stays low until
       START, and each stream begins at pair 0.
     - ``start``, and the restart after each reset run
   * - DR-10
     - A core reset in the acknowledge phase let the ``clk`` side perform the
       access again and acknowledge the next request with the old result.
     - high
     - The ``reg_clk`` side drops its request on seeing the acknowledge and
       holds ``reg_ack`` itself until ``reg_req`` falls.
     - ``reset_core`` at each cycle of a transfer
   * - DR-11
     - The 26-bit segment number wraps every 2^26 x 128 cycles (71.6 s at
       full rate), so a long quiet period makes it ambiguous to the host.
     - medium
     - A heartbeat record for group 0 of every segment whose number has its
       low 24 bits zero.
     - ``heartbeat``

Notes that needed no fix
========================

* Hold into the SRAMs is 0.92 to 1.06 ns at the slow corner and 0.5 to
  0.64 ns at the fast corner at realistic slews, so about two delay cells are
  expected on each driven SRAM input. Constant byte masks are tied.
* The top is expected at 6,000 to 7,000 cells against 10,000 planned. The
  planned size is corrected from synthesis and never padded.
* About 330 to 400 nets cross the middle of the 150 um spine against about 700
  Metal3 and Metal5 tracks. Its congestion map is read at the first global
  route.

ECO 1: expression enable
========================

Release 1.1 added EXPR_ENABLE as a functional ECO on release 1.0's routed
top. The ECO's plan was reviewed against the requirements and the released
specification, interface and top RTL (merge, register map and crossing) before
the patch was written. One fault was shown, ECO1-1. The rows after it are the
ECO's own cases, with the test or check that covers each.

The rows are kept as the record of that review. Release 2.0 carries the
change in the RTL and lays out the top again, so ECO1-1 applied to release
1.1's layout alone. The cases ECO1-2 to ECO1-8 are functional and stay
covered by the ``expr_enable`` run and the other runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 9 33 9 28 21

   * - ID
     - Case
     - Severity
     - Fix or outcome
     - Covered by
   * - ECO1-1
     - The routed top's ECO locked only cells whose master was unchanged.
       Four new clock sinks on a leaf of seven loads make slew repair size its
       buffer from buf_2 to buf_8, and the legaliser moves it or a neighbour.
       A start flop that repair upsizes after a copied cone loads its net
       moves the same way, and the frozen placement check fails.
     - medium
     - Every released cell is locked around each detailed placement, whatever
       its master, and kept from resizing during repair. A released cell that
       must still be resized is listed with its reason in the frozen table's
       exceptions.
     - ``frozen`` check of ``dse_top_eco1`` with placement and clock tree kept,
       which passed in the release 1.1 run (release 1.1 only), and the ECO
       record's counts of cells moved and resized (0 and 0, so no released
       cell is excepted for a new size)
   * - ECO1-2
     - A disabled expression's flags must be cleared in every record, in any
       of the four flag bytes and from any lane.
     - \-
     - The mask is applied where the merge takes a record from its lane
       buffers, one copy for all lanes.
     - ``expr_enable``, each expression disabled alone over dense matches
   * - ECO1-3
     - A record left with no flag must not be sent or counted, and must still
       free its buffer entry and return its credit, or its lane would stall
       after four drops.
     - \-
     - The pop and credit are those of a sent record. Only the match stream
       register and the skid register see the drop.
     - ``expr_enable`` with all four expressions disabled over a long stream,
       RECORD_COUNT checked
   * - ECO1-4
     - A heartbeat must still leave with every expression disabled, or the
       host loses the segment number's wrap.
     - \-
     - A record of group 0 whose segment number has its low 24 bits zero is
       always sent, with the disabled flags cleared.
     - ``expr_enable`` with all four disabled across a heartbeat segment
   * - ECO1-5
     - A write in mid-stream under back-pressure could mask half a record with
       each value, or reorder a lane's records.
     - \-
     - Each record is masked whole with the register's value in the cycle it
       leaves its buffer. The interface note bounds the window at the port.
     - ``expr_enable`` mid-stream write with ``match_ready`` held low, every
       record checked for the value that applies
   * - ECO1-6
     - ``rst_n`` must set the register to 0x0000_000F, and ``reg_rst_n`` and
       START must leave it alone, so that a register port reset cannot
       silently enable a flooding expression.
     - \-
     - The register is in the ``clk`` domain and reset by ``rst_n`` only.
     - ``expr_enable`` reset phases, and the release 1.0 reset runs unchanged
   * - ECO1-7
     - A dropped record still takes a merge cycle, which could cost throughput
       with dense matches.
     - \-
     - Four lanes need at most half of the merge's cycles, so none is lost.
     - ``expr_enable`` workload phase with one expression disabled at 3.75 new
       symbols a cycle
   * - ECO1-8
     - With EXPR_ENABLE at 0x0000_000F the block must behave as release 1.0.
     - \-
     - The mask passes every flag and drops nothing.
     - every release 1.0 run on the design with EXPR_ENABLE, with the
       unmapped-address check moved from 0x0008 to 0x0009

Release 2.0: spare-cell base
============================

The plan of release 2.0 was reviewed against the requirements and the
released flow, constraints, own checks and run records before the layout
work. Two faults were shown. The spare area and its share at both levels, the
lane outline and starting utilization, tie fanout, the tied D pins,
equivalence with spare flops, the tree builder with free spare flops, the scan
trace, power, IR drop, current density, the spine's tracks, the lock and the
move of ECO 1 into the RTL held.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Both trees are built without a non-default rule, because repair after
       the tree can stop on a rule that the tree builder sets. The plan set
       the double-spacing rule on every non-leaf clock net before the clock
       stage's repair. That puts the lane's clock stage, the top's
       global-route repair and the routed repair in the same case, and
       ``make signoff`` reaches GDS at neither level.
     - high
     - The tree is still built without a rule. The rule is created and
       assigned to the non-leaf clock nets after the clock stage's repair and
       before global routing, and is adopted only after one trial passes every
       later repair at both levels.
     - the trial run at both levels in the clock tree record, and its
       release run section with ``clk`` skew and clock net capacitance
       against releases 1.0 and 1.1
   * - R2-2
     - All 40 spare flops of the top sat on ``clk`` leaves in ``clk`` chains.
       A later metal fix in ``top_regs`` that needs a register (a third
       acknowledge stage, say) must move a spare's clock to ``reg_clk``. The
       scan shift check then fails on a chain that crosses clocks, and in
       shift the ``reg_clk`` flop launches about 0.9 ns ahead of the ``clk``
       flop it feeds, which sign-off does not see because hold between the
       clocks is false in every mode.
     - medium
     - In the two groups beside ``top_regs`` the spare flop is on ``reg_clk``
       and stitched into the ``reg_clk`` chain. Every other spare flop is on
       ``clk``.
     - scan shift check on the final netlist, and the clock column of the
       spare-cell table

Corrected cause
---------------

The plan gave ECO 1's setup loss to new wires beside held clock wires. The
run record *ECO 1 on the routed top* gives it to the new valid logic, which
reads the released record select across the spine through a released
``nor2_1`` kept at its size. The coupling beside the clock wires made the
clock later and doubled its skew. The plan now names both causes. Carrying the
change in the RTL addresses the setup loss, and the clock rule addresses the
coupling. This was a correction of the plan's reasoning, not a fault, and
needed no fix of its own.

Release 2.1: ECO 2 in metal only
================================

The plan of ECO 2 (match stall status and revision ID, made in metal alone on
release 2.0's spare cells) was reviewed against the requirements and the
release 2.0 top: its feed, merge and register map, interface, ECO stages,
spare-cell table, checks and route record. Three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO2-1
     - The ECO proof pairs registers by name. The patched netlist holds the
       flag register as ``u_merge.match_stall_q`` and the layout as the spare
       flop that stands for it, beside 39 unused spare flops that the patched
       netlist lacks. The proof fails and the final stage, which waits on it,
       never runs.
     - high
     - The proof pairs the new register with the spare flop named in the
       ECO's list of used spares, and treats the unused spare flops as the
       release's own proofs do.
     - the ECO's proof and its self-test on a spoiled used spare, and
       sign-off's equiv and rtl on ``dse_top_eco2``
   * - ECO2-2
     - The final stage's spare check fails wherever a spare flop's data or
       reset is off its tie, a spare gate input is off the low tie or a spare
       gate output drives a load. Every used spare trips it, so the ECO
       reaches no GDS.
     - high
     - The check takes the ECO's list of used spares and checks those as
       used (connected, still dont_touch, group counts unchanged) and every
       other spare as before. Release 2.0 builds with an empty list.
     - the spare check on ``dse_top_eco2``'s final layout, and its self-test
       on a used spare left off the list
   * - ECO2-3
     - Clearing the flag on the START event of the counters puts a second
       2.5 to 3 mm net through x = 1900 to 2100 um, where Metal3 and Metal5
       are the only east-west signal layers and release 2.0's global route
       was 150 to 200 tracks over. A flag at the east end instead puts about
       3 mm behind ``match_ready``'s 3.3 ns input budget.
     - medium
     - The flag stands at the west end and is cleared from ``u_feed``'s
       accepted START. In that cycle the merge is empty, so no stall meets the
       clear. Only the flag crosses the spine.
     - the route of the changed nets alone, read before timing (its changed
       net report), and the START checks of the patched testbench

Release 3.0: testbench ahead of the speed grade
===============================================

The plan of release 3.0 (the same block closed at 7.5 ns, 133.33 MHz) was
reviewed against the requirements, the plan and the release 2.1 records. Two
of its findings concern the testbench, which the speed grade holds unchanged
while it runs, so they are fixed first, on release 2.1's sources, with
release 2.1's layouts and views left as they are. The other findings belong to
the speed grade's own work. The record ``bench_periods`` gives the changes,
the runs and their results.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Run at 7.5 ns on release 2.1's patched sources, the run ``start``
       fails at both levels ("STATUS 00000003 at offset 6 after the last
       records of a segment pair"). The second STATUS read of its idle window
       comes 176 ``reg_clk`` edges (4375 ns) after its anchor, which is 525
       ``clk`` cycles at 8.333 ns, while records are still in the lanes, but
       583 at 7.5 ns, after they have drained.
     - high
     - Every window, count or delay of the testbench that stands for a time
       in the other clock's domain is derived from the two periods or from an
       event that the testbench sees, with the released values at 8.333 ns.
       Each window check shows that it reached its case.
     - every run at 7.5, 8.333 and 10 ns on all three levels, and ``start``
       on a copy whose IDLE rises while records remain in the lanes
   * - R3-3
     - ``match_stall`` runs only in the ECO level's extra bench, and every
       counted run expects MATCH_STALL = 0, so a MATCH_STALL stuck at 0 passes
       every check that counts at a release. Its phase sweep assumes three
       ``clk`` cycles a ``reg_clk`` period.
     - medium
     - A run may carry several tests, so every test of the top-level
       testbench stands in each level's bench list, ``match_stall`` among
       the ECO level's. Its phase sweep covers every ``clk`` cycle of a
       ``reg_clk`` period at any ratio.
     - ``match_stall`` at the three periods, and on a copy with MATCH_STALL
       held at 0 at 7.5 ns

Release 3.0: speed grade
========================

These findings of the same review belong to the speed grade's own work.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-2
     - The lane's floorplan derived its core from the synthesized area at
       52%, and the released core holds only within about 600 um2 of cell
       area. One step past it the lane is 1986.24 x 1179.36 um =
       2,341,926 um2, over the outline goal of 2,341,400, and the top's die,
       pins and channels move with it.
     - high
     - The floorplan sets the released 1977.60 x 1171.80 um core and stops
       unless the netlist starts at 52% to the nearest percent. Area beyond
       that is taken back in the netlist. The lane's pins take their places
       from the committed pin table, since the pin placer moved them on a
       new netlist.
     - the floorplan stage's report (51.93% at 7.5 ns), the outline goal of
       both levels at sign-off, and the abstract's comparison with release
       2.1's in ``make handoff``
   * - R3-4
     - A spare group ties its 23 low pins to one ``sg13g2_tielo``, against
       the library's fanout limit of 8. Two tie cells of each kind would
       still leave one tielo with 12 or more pins and a tiehi with none.
     - low
     - Three tielo cells a group (8, 8 and 7 pins) and one tiehi for the
       flop's reset, at both levels. The spare check, the spare-cell table
       and the metal-only ECO stages read all three low nets.
     - the spare check of every layout stage and the spare-cell table, which
       fail on a tie over 8 pins, and ``spares-check-selftest`` on a tielo
       with 16

Release 3.1: clock gating
=========================

The plan of release 3.1 (the datapath's rarely loaded register groups behind
clock gates, as a drop-in for release 3.0) was reviewed against the
requirements, the plan, release 3.0's RTL, floorplan script and synthesized
lane, and sign-off's per-instance power of release 3.0's release run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The lane floorplan stops unless the netlist starts at 52% to the
       nearest percent. Release 3.0 starts at 51.93% of 2,317,352 um2, so
       about 9,965 um2 of net cell area can leave. The hold logic of the 903
       lane flops that meet the gating rule is 13,156 um2 (an a22oi_1, with
       an inv_1 in the queues), and their 19 gates add 586 um2, so the lane
       would start at 51.39% and the floorplan would stop.
     - high
     - The lane's groups are chosen within the area that can leave, ranked
       by power saved per um2 removed, from trial syntheses read through
       the floorplan. The floorplan check keeps its bar, and no cell is added
       to restore area.
     - the floorplan stage's report (51.53%), and the trial syntheses in the
       release 3.1 record
   * - P-2
     - The plan's estimate (31 mW a lane, 142 mW for the block) counted 1,300
       gated flops a lane. Only 903 have a load condition and load in few
       cycles, and within P-1's area they save about 3.7 mW, which gives
       34.85 mW a lane and misses the plan's 34.0 mW.
     - high
     - Goals set from a group-by-group estimate, 35.5 mW a lane and 165 mW
       for the block. Each gate heads a tree of its own, so the buffers below
       it stop with it, as the lane's clock script states.
     - the power goals at sign-off, and the power breakdown by group
       (``make power-groups``) before and after
   * - P-3
     - ``u_stepN.entry_q`` and ``u_merge.rec_data_q`` load in every cycle and
       have no hold path. A gate needs a new enable, and the equivalence
       proof with registers paired fails where the input differs from the
       output in a cycle without a load.
     - medium
     - Registers that load in every cycle gain no gate, ``u_config.cfg_rdata_q``
       among them.
     - ``make rtl-equivalence``, which pairs every register of release 3.1
       with release 3.0's

======================
Bentbill-DSE interface
======================

This note gives what is seen at the ports and registers of ``dse_top`` and of
the lane partition ``dse_lane``. The formats of symbols, tables and records,
the segment rules and the reset lengths are given in the Bentbill-DSE
specification, and are not repeated here.

Top level ports
===============

=============  =====  =====  =========  ==========================================
Port           Dir    Width  Clock      Meaning
=============  =====  =====  =========  ==========================================
clk            in     1                 core clock, 133.33 MHz (also 120 MHz)
rst_n          in     1      async      core reset, active low
reg_clk        in     1                 register port clock, 40 MHz
reg_rst_n      in     1      async      register port reset, active low
mem_valid      in     1      clk        memory word valid
mem_ready      out    1      clk        memory word taken, from a register
mem_data       in     64     clk        two pairs, one of each of two segments
match_valid    out    1      clk        record valid, from a register
match_ready    in     1      clk        host DMA takes the record
match_data     out    64     clk        record, from a register
pass_in        in     144    clk        capture bus from the acquisition front end
pass_out       out    144    clk        ``pass_in`` two clk cycles later
reg_req        in     1      reg_clk    request
reg_write      in     1      reg_clk    1 write, 0 read
reg_addr       in     16     reg_clk    word address
reg_wdata      in     32     reg_clk    write data
reg_ack        out    1      reg_clk    acknowledge, from a register
reg_rdata      out    32     reg_clk    read data, valid while ``reg_ack`` is 1
scan_en        in     1                 scan enable
test_mode      in     1                 test mode, passes the port resets through
scan_in        in     19                scan chain inputs
scan_out       out    19                scan chain outputs
=============  =====  =====  =========  ==========================================

Scan bit ``4l + c`` is chain c of lane l (l and c from 0 to 3). Bits 16 and 17
are the top's ``clk`` chains and bit 18 its ``reg_clk`` chain. ``scan_out`` is
tied low in the RTL and is driven by the chains after scan insertion.

Port timing
-----------

==========================  =======  ===================  ==========================
Ports                       Edge     Delay in and out     Load
==========================  =======  ===================  ==========================
mem_*                       west     3.7 ns               20 fF
match_*                     west     3.3 ns               20 fF
pass_in                     north    4.5 ns
pass_out                    south    4.5 ns               50 fF, distant neighbour
reg_*                       east     10 ns on reg_clk     20 fF
clocks, resets, scan, test  east     10 ns in shift only  20 fF
==========================  =======  ===================  ==========================

Every input is driven by ``sg13g2_buf_4``. In mode shift every port has 10 ns
against the 40 ns scan clock. The budgets are delays from the clock edge, so
they are the same with ``clk`` at 7.5 ns (133.33 MHz) and at 8.333 ns
(120 MHz).

Memory stream
=============

The memory stream is a valid/ready stream on ``clk``. A word transfers on a
rising edge where ``mem_valid`` and ``mem_ready`` are both 1. ``mem_valid`` may
fall in any cycle, also before its word has transferred. ``mem_ready`` comes
from a register. When the block stops, the word it cannot pass on waits in its
head register, and a skid buffer behind it takes the word that transfers in
the next cycle, before the registered ``mem_ready`` falls.

* ``mem_ready`` is 0 during a core reset and after it until a START is accepted.
* While RUNNING and with the lanes keeping up, ``mem_ready`` stays 1 and one
  word transfers every cycle that ``mem_valid`` is 1.
* Pair 0 of each segment pair goes to the lanes only once both target lanes
  have a free write slot. While a target lane has no free write slot, pairs 0
  and 1 of the segment pair transfer and ``mem_ready`` then falls. Pair 0
  waits in the head register and pair 1 in the skid buffer. At full rate this
  never stops the stream.
* The words of a segment pair are counted by the block, so the controller
  must deliver whole segment pairs, starting at pair 0 after each START.

Match stream
============

The match stream is a valid/ready stream on ``clk``. A record transfers on a
rising edge where ``match_valid`` and ``match_ready`` are both 1.
``match_valid`` and ``match_data`` come from registers, and ``match_data`` holds
while ``match_valid`` is 1 and ``match_ready`` is 0.

The host may hold ``match_ready`` low for any time. Records then wait in the
match stream register and its skid register, in the top's four record buffers
of each lane and in each lane's queue of eight. When a lane's queue is full the
lane holds, its capture slots fill and ``mem_ready`` falls. No record is lost.
To keep the full rate, the block needs ``match_ready`` high for at least half
the cycles on average. ``match_ready`` high in at least 32 of every 64
consecutive cycles is enough.

Holds and resume
----------------

A lane holds only before the last step of a group (the step of pair 4g + 3 of
a segment), and only while its queue holds eight records. Every other step
issues whether or not the queue is full. A lane with a full queue therefore
still takes the first three steps of the next group, also when that group is
the first of a segment that arrived after the lane had waited for it. The
queue can fill only while the top's four buffers for that lane are full, which
happens only while ``match_ready`` is low.

The latencies below are counted in ``clk`` cycles between the cycles in which
the ports are sampled. The loop stages are those of the specification, Lane
pipeline. The record, credit, capture read and memory stream paths are counted
from the RTL, because the specification names their registers but not their
number.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event in cycle X
     - Result
     - Registers on the path
   * - ``match_ready`` is 1 from cycle X on, after a stall that filled the
       match stream and skid registers, the held lane's four buffers and its
       queue, with no record of another lane waiting
     - the held step issues in X + 5
     - skid to output register and buffer pop, ``rec_credit`` at the top and
       at the lane, credit count, queue count
   * - the last step of a group issues, with the lane's queue and buffers
       empty and ``match_ready`` 1
     - its record is on ``match_valid`` in X + 10
     - step issue, T0, T1, flags, record, queue, lane ``rec_data``, top
       input, buffer, ``match_data``
   * - the step of pair p issues
     - pair p + 4 is read from the capture bank in X + 1, so at two cycles a
       step the last pair of a slot is read 7 cycles before its step
     - the class queue of four pairs covers C0 to C2
   * - the last pair of a slot is read while the memory stream waits only for
       that slot
     - ``mem_ready`` rises in X + 3
     - slot state and ``cap_ready`` in the lane, ``cap_ready`` in the top,
       ``mem_ready``

A held lane that resumes steps every two cycles while it has classified pairs
and its queue is not full. Two cases follow, each with ``match_ready`` low
until the stall is complete and 1 from cycle R on.

* A lane whose queue fills with the record of group 17 holds before pair 75
  (the last step of group 18). With both of its slots full the memory stream
  waits at the next segment pair for the lane. Pair 75 issues in R + 5 and
  pair 255 in R + 365. The record of group 30, if no group from 19 to 29
  gives one, is on ``match_valid`` in R + 111. Pair 255 is read in R + 358 and
  ``mem_ready`` rises in R + 361. While ``mem_valid`` stays 1, HOLD_COUNT
  grows by every cycle from the fall of ``mem_ready`` to R + 360.
* A lane whose queue fills with the record of group 63 waits for its next
  segment with a full queue. When that segment arrives the lane takes pairs
  0 to 2 and holds before pair 3. Pair 3 issues in R + 5, and the record of
  group 8 (pair 35), if no group from 4 to 7 gives one, is on ``match_valid`` in
  R + 79.

Pass-through
============

``pass_out`` is ``pass_in`` delayed by two ``clk`` registers. The stages have no
reset, so the bus keeps moving through either reset, and they do not depend on
any other port.

Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid on a read. After a write ``reg_rdata`` is 0.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise the next request once
   ``reg_ack`` is 0.

Accesses are performed one at a time in the order the host makes them.
Unmapped addresses are acknowledged, writes to them are ignored and reads
return 0.

Crossing
--------

The ``reg_clk`` side and the ``clk`` side each have a small state machine.

* In IDLE the ``reg_clk`` side waits for ``reg_req`` with the synchronised
  acknowledge at 0. It then loads the field holding registers from the port
  and raises its internal request level.
* The request level reaches ``clk`` through a two-flop synchroniser. On seeing
  it with its own acknowledge low, the ``clk`` side decodes the held fields,
  performs the access, loads the read-data holding register and raises its
  acknowledge level.
* The acknowledge level reaches ``reg_clk`` through a two-flop synchroniser. On
  seeing it, the ``reg_clk`` side drops its request level, copies the read data
  into ``reg_rdata`` and raises ``reg_ack``.
* The ``reg_clk`` side holds ``reg_ack`` until ``reg_req`` falls. The ``clk``
  side drops its acknowledge once the synchronised request reads 0.

The fields and the read data are held stable while the level that qualifies
them is high, so they cross without synchronisers. Neither holding register
has a reset.

The ``clk`` side takes 2 cycles from taking a request to raising its
acknowledge for a top register or an unmapped address, 7 for a rule, 8 for a
table write and 10 for a table read, and one more when a table access waits
for a step to issue. With both synchronisers, ``reg_ack`` rises about 6
``reg_clk`` cycles after ``reg_req`` for a top register and 8 for a table
access.

Register map
------------

``reg_addr`` is a word address and every register is 32 bits wide.

===============  ==============  ======  ============  ============================================
Address          Name            Access  Reset         Contents
===============  ==============  ======  ============  ============================================
0x0000           ID              RO      0x4453_4502   block identifier, low byte the revision
0x0001           PARAMS          RO      0x0000_4415   sizes, below (RULES = 21)
0x0002           CTRL            WO      reads 0       [0] START
0x0003           STATUS          RO      0x0000_0002   state, below
0x0004           SEG_START       RW      0             [25:0] number of the first segment after START
0x0005           WORD_COUNT      RO      0             memory words taken since START, wraps
0x0006           RECORD_COUNT    RO      0             match records transferred on the match
                                                       stream since START, wraps
0x0007           HOLD_COUNT      RO      0             cycles with RUNNING, ``mem_valid`` 1 and
                                                       ``mem_ready`` 0 since START, wraps
0x0008           EXPR_ENABLE     RW      0x0000_000F   [3:0] expressions 0 to 3 enabled
0x1000-0x1FFF    RULE            RW      0             rule fields, below
0x8000-0xBFFF    TABLE           RW      none          table halves, below
others                           \-      reads 0       writes ignored
===============  ==============  ======  ============  ============================================

Unused bits read 0. The reset values are those after ``rst_n``, since every
register of the map is in the ``clk`` domain.

=======  ==========  ======================================
Bits     PARAMS      Meaning
=======  ==========  ======================================
[7:0]    RULES       rules per expression
[11:8]   4           expressions
[15:12]  4           lanes
=======  ==========  ======================================

======  ==============  ====================================================
Bit     STATUS          Meaning
======  ==============  ====================================================
[0]     RUNNING         set by an accepted START, cleared only by ``rst_n``
[1]     IDLE            no stream in progress, as defined in the specification
[2]     START_IGNORED   a START was written while not idle. Cleared by an
                        accepted START and by ``rst_n``.
[3]     MATCH_STALL     the host held back the match stream, below. Cleared
                        by an accepted START and by ``rst_n``.
======  ==============  ====================================================

Release 2.1 added MATCH_STALL and the revision 0x02 of ID. Release 2.0 reads ID
as 0x4453_4501 and STATUS bit 3 as 0.

A RULE address selects one rule of one expression. A TABLE address selects one
32-bit half of a table word. Writes go to all four lanes and reads come from
the lane given in the address.

=========  ==================  ==================================================
Bits       RULE address        Meaning
=========  ==================  ==================================================
[15:12]    0x1
[11:10]    lane                lane read from, ignored on writes
[9:8]      ignored
[7:6]      expression
[5:1]      rule index          rules at or above RULES read 0 and ignore writes
[0]        field               0: mask [31:16] and value [15:0].
                               1: enable [31] and class [2:0].
=========  ==================  ==================================================

=========  ==================  ==================================================
Bits       TABLE address       Meaning
=========  ==================  ==================================================
[15:14]    0b10
[13:12]    lane                lane read from, ignored on writes
[11:10]    expression
[9:1]      word                ``{state[5:0], first_class[2:0]}``
[0]        half                0: bits [31:0], 1: bits [63:32]
=========  ==================  ==================================================

Table words have no reset and survive ``rst_n``. A table must be written
before the first START that uses it.

EXPR_ENABLE
-----------

EXPR_ENABLE lets software silence an expression in the middle of a stream
without stopping the stream or rewriting its table. Bit e enables expression e.
Bits [31:4] read 0 and ignore writes. ``rst_n`` sets the register to
0x0000_000F, and ``reg_rst_n`` and START leave it as it is, so a new stream
starts with the expressions that the host last enabled.

The merge masks each record as it takes the record from its lane buffer. The
eight flags of every disabled expression (bits [8e+7:8e]) are cleared. A
record left with no flag is dropped, unless it is a heartbeat record, which is
always sent with the disabled flags cleared. A dropped record is not counted
in RECORD_COUNT, and it frees its buffer entry and returns its credit to the
lane like a sent one, so dropped records hold a lane only while the skid
register is full. The merge takes at most one record a cycle whether it sends
or drops it, and none while the skid register holds a record. Four lanes need
at most half of that, so throughput does not change.

Every record is masked with one value of EXPR_ENABLE, and within a lane no
record masked with the old value follows one masked with the new value. A write
takes effect within a bounded window at the match port:

* every record that transfers before ``reg_req`` of the write rises is masked
  with the old value,
* of the records that transfer after ``reg_ack`` of the write rises, all but
  the first two are masked with the new value. Those two can be records that
  had already left their lane buffers and wait in the match stream register and
  its skid register,
* records in between can carry either value.

With EXPR_ENABLE at 0x0000_000F no flag is cleared and no record is dropped,
so the block behaves as release 1.0, apart from address 0x0008, which was
unmapped there.

MATCH_STALL
-----------

MATCH_STALL tells software whether the host's DMA held back the match stream
since the last accepted START. It is set at the end of every ``clk`` cycle in
which ``match_valid`` is 1 and ``match_ready`` is 0, so one such cycle is
enough. An accepted START and ``rst_n`` clear it, and ``reg_rst_n`` leaves it
as it is. An accepted START needs IDLE, and IDLE needs an empty merge, so
``match_valid`` is 0 in that cycle and a stall never meets the clear. A START
while IDLE is 0 leaves MATCH_STALL as it is. A full-rate stream with
``match_ready`` held at 1 never sets it.

The flag is read through the ``clk`` side of the register port, which samples
it one cycle after it takes the request. A STATUS read therefore reports a
stall within a bounded window:

* a stall cycle that ends before the ``reg_clk`` edge at which ``reg_req`` of
  the read is first sampled high is always reported,
* a stall cycle that starts after ``reg_ack`` of the read rises is never
  reported by that read,
* a stall cycle in between may or may not be reported.

The same window holds for the clear, with the ``clk`` cycle of the accepted
START in place of the stall cycle.

START
-----

Writing CTRL with bit 0 set requests a START. It is accepted only when IDLE is
1, whether or not RUNNING is already set. An accepted START sets the segment
number to ``SEG_START``, the pair index to 0 and lanes 0 and 1 as the next lane
pair, keeps the head of the first segment, clears the three counters and
START_IGNORED and MATCH_STALL, and sets RUNNING. ``mem_ready`` then rises. A START while IDLE
is 0 changes nothing but START_IGNORED. ``SEG_START`` is used only at an
accepted START, so writing it during a stream does not affect that stream.

Lane ports
==========

Every lane port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` is registered at the pin on both sides of the
boundary. Each side therefore owns half the cycle, and every signal below
reaches the far side one cycle after its register changes.

=============  =====  =====  ======================================================
Port           Dir    Width  Meaning
=============  =====  =====  ======================================================
clk            in     1      core clock
rst_n          in     1      the top's synchronised core reset
scan_en        in     1      scan enable
test_mode      in     1      test mode
scan_in        in     4      four chains, unused in the RTL
scan_out       out    4      tied low in the RTL, driven after scan insertion
cap_valid      in     1      write ``cap_data`` at ``cap_pair`` into the write slot
cap_pair       in     8      pair index, 0 to 255
cap_data       in     32     the pair, earlier symbol in [15:0]
cap_seg        in     26     number of the segment being written
cap_keep_head  in     1      the segment is the first after START
cap_ready      out    1      the write slot is free
cap_idle       out    1      both slots free, loop idle, record queue empty
cfg_valid      in     1      one-cycle access request
cfg_write      in     1      1 write, 0 read
cfg_addr       in     13     rule or table address, below
cfg_wdata      in     32     write data
cfg_ack        out    1      one-cycle pulse, the access is done
cfg_rdata      out    32     read data, valid with ``cfg_ack``
rec_valid      out    1      one record this cycle
rec_data       out    64     the record
rec_credit     in     1      one-cycle pulse, the top freed one record buffer entry
=============  =====  =====  ======================================================

``cap_idle`` is 1 only while both slots are free, the loop is idle and no
record waits in the queue or is being sent, so no ``rec_valid`` follows it
before the next pair is written.

Capture writes
--------------

The top writes pairs 0 to 255 of a segment in order into the lane's write
slot, one pair per cycle while it has words, with gaps allowed. ``cap_seg`` and
``cap_keep_head`` are stable over the segment and are taken with pair 255. With
pair 255 the slot is full and the write slot moves to the other slot. The lane
searches full slots in the order they were written, and a slot is free again
once its last pair has been read. ``cap_ready`` is 1 while the write slot is
free. From the first ``clk`` edge after the lane's input register takes pair
255, ``cap_ready`` gives the state of the new write slot. The top checks
``cap_ready`` only before pair 0 of a segment.

Configuration
-------------

=========  ==================================================================
cfg_addr   Meaning
=========  ==================================================================
[12]       1 table, 0 rule
table      [11:10] expression, [9:1] word, [0] half
rule       [7:6] expression, [5:1] rule index, [0] field as in the register map
=========  ==================================================================

The top raises ``cfg_valid`` for one cycle and raises no other request until
``cfg_ack``. The lane returns ``cfg_ack`` for one cycle within eight cycles of
``cfg_valid``, counted from its input register to its output register, with
``cfg_rdata`` in the same cycle. Rule writes land in the rule registers. Table
accesses use the transition bank on the loop's idle edge, and when the lane is
not searching every edge is idle. The lane never holds its search for a
configuration access.

Records
-------

The lane starts with four credits after reset. It raises ``rec_valid`` for one
cycle only when it holds a credit, and spends one credit for each record. The
top returns a credit with a one-cycle ``rec_credit`` pulse when a record leaves
its buffer for that lane. Records from one lane keep symbol order.

Resets at the ports
===================

Both resets act on a clock edge of their own domain, two edges after the port
changes. The minimum low times are in the specification.

==============  ===============================  ===============================
Port            During ``rst_n``                 During ``reg_rst_n``
==============  ===============================  ===============================
mem_ready       0, and 0 after it until START    unchanged
match_valid     0                                unchanged
pass_out        keeps following ``pass_in``      keeps following ``pass_in``
reg_ack         unchanged                        0
reg_rdata       unchanged                        0
==============  ===============================  ===============================

Up to two memory words that transfer between the port edge of ``rst_n`` and the
reset taking hold are discarded with the rest of the stream.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Table write during a running search
     - Performed on the loop's idle edge without holding the search. Each step
       uses the old or the new word, and the order against the search is free.
       Rewriting a word with its own value never changes a result.
   * - Table read during a running search
     - Performed on the loop's idle edge without holding the search. The
       search results and states do not change.
   * - Rule write during a running search
     - Classification changes from one of the next classified pairs on. The
       order against the search is free.
   * - Read after write of one address
     - Accesses are performed one at a time, so the read returns the written
       value.
   * - Capture bank write and read
     - The ports work on different slots and never meet on one address.
   * - Records of different lanes
     - Merged round-robin. The order between lanes is free, and within a lane
       records keep symbol order.
   * - Back-pressure on the match stream
     - Records wait, a lane with a full queue holds before the last step of a
       group and ``mem_ready`` falls, with the timing given in Holds and
       resume. No record is lost and the results do not change.
   * - Memory stream held by the block
     - While a target lane has no free write slot, pairs 0 and 1 of the segment
       pair transfer and ``mem_ready`` then falls. Pair 0 waits in the head
       register and pair 1 in the skid buffer, and the results do not change.
   * - Gaps in the memory stream
     - ``mem_valid`` low leaves the lanes waiting for a full slot. The results
       do not change.
   * - START while IDLE is 0
     - Ignored, START_IGNORED is set.
   * - START while IDLE is 1 and RUNNING is 1
     - A new stream starts from ``SEG_START``.
   * - START after a drained stream while ``mem_valid`` is 1
     - The order is free. If a word is taken first, it begins the next segment
       pair of the running stream and the START is ignored. Otherwise the START
       is accepted and the word is pair 0 of the new stream. To avoid the race
       the memory controller holds ``mem_valid`` low from the end of a stream
       until the START write is acknowledged.
   * - Counter read during a stream
     - Returns the count at the cycle the read is performed. The order against
       the stream is free.
   * - ``SEG_START`` write during a stream
     - Takes effect at the next accepted START only.
   * - EXPR_ENABLE write while records are in flight
     - Each record is masked whole with the old or the new value, within the
       window given under EXPR_ENABLE, also while ``match_ready`` holds records
       back. Records that wait in the lane queues and record buffers get the
       value that stands when they leave their buffer. No record is lost or
       repeated, and the order within a lane is kept.
   * - EXPR_ENABLE write that drops the record at the head of a lane buffer
     - The record is dropped in the cycle it is taken, its credit returns, and
       the next record of any lane can be taken in the next cycle.
   * - EXPR_ENABLE written with every expression disabled
     - Only heartbeat records leave, with their flags 0, and RECORD_COUNT counts
       them alone. The search and ``mem_ready`` go on as before.
   * - START with an expression disabled
     - START leaves EXPR_ENABLE as it is, and the new stream's records are
       masked with it.
   * - Register access during ``rst_n``
     - Waits without acknowledge and is performed after release.
   * - Register access during ``reg_rst_n``
     - ``reg_req`` is ignored. The host must drop ``reg_req`` while the reset is
       asserted, because a request still raised at release is taken as a new
       request and performed.
   * - ``rst_n`` in the request phase, before the ``clk`` side took it
     - The request waits and is performed after release.
   * - ``rst_n`` in the request phase, while the ``clk`` side performs it
     - The access is cut at a clock edge, a table write is done whole or not at
       all, and the access is performed again after release. A repeated read
       returns the value after reset (rules and counters read 0).
   * - ``rst_n`` during an EXPR_ENABLE write
     - EXPR_ENABLE returns to 0x0000_000F with the rest of the ``clk`` domain,
       and the records in flight are lost with the stream. A write cut in the
       request phase is performed again after release, so the written value
       then stands. In the acknowledge phase the write is not repeated, and the
       register reads 0x0000_000F.
   * - ``reg_rst_n`` during an EXPR_ENABLE write
     - EXPR_ENABLE holds the old or the new value, as for any write cut by
       ``reg_rst_n``, and every record is masked with the value that it holds.
   * - ``rst_n`` in the acknowledge phase
     - The ``reg_clk`` side has dropped its request and holds ``reg_ack`` itself.
       The transfer completes with the right data and is not performed again.
   * - ``reg_rst_n`` in the request phase
     - ``reg_ack`` is not given. The access is performed once if the ``clk``
       side had taken it, and otherwise not at all, so a cut write leaves the
       old or the new value. A cut read has no effect.
   * - ``reg_rst_n`` in the acknowledge phase
     - ``reg_ack`` falls at the reset. The access has been performed.
   * - Both resets together
     - Each domain behaves as above. A request in flight is performed at most
       once, and the first request after both releases completes normally.
   * - First register access after ``rst_n``
     - A request raised in the first cycle after the port rises waits for the
       release and completes normally.
   * - First register access after ``reg_rst_n``
     - A request raised in the first cycle after the port rises is taken at the
       release and completes normally. No stale acknowledge can complete it.
   * - STATUS read in the first cycle after ``rst_n``
     - Completes normally and reads 0x0000_0002, with MATCH_STALL 0.
   * - STATUS read in the first cycle after ``reg_rst_n`` alone
     - Completes normally. MATCH_STALL and the other bits keep the values that
       the ``clk`` domain holds, so a stall seen before the reset still reads 1.
   * - First memory word after ``rst_n``
     - Waits with ``mem_ready`` low until a START is accepted, then transfers as
       pair 0.

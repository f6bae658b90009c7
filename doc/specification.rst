==========================
Bentbill-DSE specification
==========================

Bentbill-DSE searches captured protocol symbols for four expressions at once.
The memory controller streams symbols in overlapping segments of 512, four
lanes step through them two symbols at a time, and match records leave on a
stream to the host DMA. A request/acknowledge register port loads the
classification rules and the transition tables. The block also carries the
acquisition front end's 144-bit capture bus from its north edge to its south
edge through two register stages.

The block is built in IHP SG13G2 for a 133.33 MHz core clock. The top level
``dse_top`` holds four placed copies of one hardened lane partition
``dse_lane`` and 20 SRAMs in all. The ports and registers are specified in the
interface description, and the review findings are kept in the design review
table.

Function
========

Symbols
-------

A symbol is 16 bits wide.

============  =======  =================================================
Field         Bits     Contents
============  =======  =================================================
state         [15:12]  protocol state from the upstream decoder
data          [11:4]   eight data bits
flags         [3:0]    four decoder flags
============  =======  =================================================

The block does not interpret these fields. Only the rules give them a meaning.
For JTAG traffic, which is the traffic we test with, the state is the TAP
controller state in the encoding of the example TAP controller of IEEE Std
1149.1. Symbol bits [11:8] hold the last four TDI bits shifted in and bits
[7:4] the last four TDO bits, newest in bits 8 and 4. The flags are TMS [3],
TRST_N [2], a decoder error [1] and shift valid [0], which is set in Shift-DR
and Shift-IR.

=====  ================  =====  ================
Code   TAP state         Code   TAP state
=====  ================  =====  ================
0xF    Test-Logic-Reset  0x4    Select-IR-Scan
0xC    Run-Test/Idle     0xE    Capture-IR
0x7    Select-DR-Scan    0xA    Shift-IR
0x6    Capture-DR        0x9    Exit1-IR
0x2    Shift-DR          0xB    Pause-IR
0x1    Exit1-DR          0x8    Exit2-IR
0x3    Pause-DR          0xD    Update-IR
0x0    Exit2-DR
0x5    Update-DR
=====  ================  =====  ================

Rules and classes
-----------------

Software compiles each search expression to a 64-state DFA over eight symbol
classes. Each of the four expressions has ``RULES`` rules, each with a 16-bit
value, a 16-bit mask, an enable bit and a 3-bit class. Rule r of expression e
hits a symbol when it is enabled and ``((symbol ^ value) & mask) == 0``. The
lowest-numbered rule that hits gives the symbol's class, and a symbol that no
rule hits is class 0.

``RULES`` is a parameter of the lane. It is the parameter that moves the size
most, so it is set from the first synthesis within the accepted range of 8 to
24. The planned value is 16.

Stride-2 tables
---------------

Each expression has its own transition table of 512 words of 64 bits, held in
one transition bank per expression in each lane. A table word is addressed by
``{state[5:0], first_class[2:0]}``. Byte k of the word is the entry for second
class k.

======  ===================================================
Bits    Entry field
======  ===================================================
[5:0]   next state after both symbols
[6]     match after the first symbol
[7]     match after the second symbol
======  ===================================================

One step therefore consumes a pair of symbols. Every segment starts in state 0
for every expression.

Segments, overlap and drop
--------------------------

A segment holds 512 symbols (256 pairs). It repeats the last 32 symbols of the
segment before it, because the compiler bounds a match at 32 symbols, so
every match is seen whole in at least one segment. A match that ends in
symbols 0 to 31 of a segment (groups 0 to 3) was already reported by the
segment before and is dropped. The first segment after a START has no
segment before it, so its head is kept.

A memory word holds pair p of segment s in ``[31:0]`` and pair p of segment
s+1 in ``[63:32]``, with the earlier symbol of each pair in the low 16 bits of
its half. A segment pair therefore takes 256 words. After a START the k-th
segment pair (k = 0, 1, 2, ...) holds segments ``SEG_START + 2k`` and
``SEG_START + 2k + 1``. Even pairs go to lanes 0 and 1 and odd pairs to lanes 2
and 3, with the low half to the even lane. A segment numbered s is therefore
searched by lane ``(s - SEG_START) mod 4``.

Records
-------

A record covers a group of four steps (eight symbols), so a segment has 64
groups. Every group with at least one reported flag gives one 64-bit record.

=========  ==============================================================
Bits       Field
=========  ==============================================================
[63:38]    segment number (26 bits, wraps)
[37:32]    group index, 0 to 63
[31:0]     flags. Flag ``8e + i`` is set when expression e matched at
           symbol ``8 x group + i`` of the segment.
=========  ==============================================================

Step j of a group covers symbols 2j and 2j+1. Entry bit [6] gives the flag of
the first symbol and bit [7] the flag of the second. Flags in groups 0 to 3
are cleared by the drop before the record is built, so a group whose flags
were all dropped gives no record, apart from the heartbeat below.

Within a lane, records keep symbol order. Between lanes the order is free.

The register EXPR_ENABLE can disable any of the four expressions during a
stream, for example one that floods the host, without stopping the stream or
rewriting its table. The top clears a disabled expression's eight flags in
every record and drops a record that is left with no flag, unless it is a
heartbeat. The interface note gives the register and the window in which a
write applies.

Heartbeat
---------

The segment number wraps every 2^26 segments, and the host extends it from the
records it receives. A long quiet period would make that ambiguous, so a lane
sends a record for group 0 of every segment whose number has its low 24 bits
zero, even when all its flags are zero. The host therefore sees at least one
record every 2^24 segments, a quarter of the wrap. At full rate one segment
completes every 128 cycles, so at 7.5 ns the number wraps every 2^26 x 128
cycles (64.4 s) and a heartbeat comes every 16.1 s. A heartbeat is sent also
when every expression is disabled.

Starting a stream
-----------------

After reset ``mem_ready`` stays low until the host writes START. A START is
accepted only when the block is idle. It sets the segment number to
``SEG_START``, the pair index to 0 and the next segment pair to lanes 0 and 1,
marks the first segment to keep its head, clears the counters and sets
RUNNING. A START written while the block is not idle is ignored and sets
START_IGNORED, so the search in progress is never misframed.

The block is idle when no segment pair is partly taken, the memory skid buffer
is empty, every lane has both slots free, an idle loop and an empty record
queue, and the top's record buffers and match stream registers are empty.
With ``match_ready`` at 1, IDLE is 1 at most 1,100 ``clk`` cycles after the
later of the last word and the last cycle with ``match_valid`` 1 and
``match_ready`` 0. The memory controller must deliver whole segment pairs and
begin each stream at pair 0. RUNNING stays set until ``rst_n``, so a stream
that pauses between segment pairs, for any time, goes on at the next pair. A
new stream follows a drained one with another START, without a reset.

Architecture
============

Data flow
---------

The top takes one memory word per cycle and writes both of its pairs in the
same cycle, one to each lane of the current lane pair. Each lane's capture
bank holds two segments in two slots of 256 words. Port A writes one slot
while port B reads the other, so the two ports never meet on one address. A
slot is filled in 256 cycles and searched in 256 steps of two cycles. The
stream fills lanes 0 and 1 for 256 cycles and then lanes 2 and 3 for the next
256, so each lane gets a new segment every 512 cycles, as fast as it searches
one, and the four lanes together consume one 64-bit word a cycle.

Lane pipeline
-------------

All four expressions of a lane step in lockstep.

=======  ===================================================================
Stage    Work
=======  ===================================================================
C0       capture bank port B reads pair p
C1       read data is registered at the bank's pins
C2       both symbols are classified for four expressions and the 24 class
         bits are registered
T0       each transition bank is read at ``{state, first class}``
T1       the 64 read bits are registered at the bank's pins, the second class
         selects one byte, and its next state forms the next T0 address
=======  ===================================================================

The next-state loop is two cycles (T0, T1) and sets the step rate. Each loop
also keeps its next state in its own 6-bit register. The state is taken from
the pin register only in the cycle after the loop's own read, and from that
register otherwise, so a configuration read that passes through the pin
register cannot change it. Capture reads and classification run a few steps
ahead through a short queue of class pairs, so the loop never waits for them.
A segment start forces state 0. A lane holds only at a step boundary, and only
when its record queue could not take a record.

Configuration accesses use the transition bank on the loop's idle edge (the
T1 edge), so the search does not hold for them. The bank wrapper drives REN
low on writes, so a write leaves DOUT unchanged.

Match records
-------------

A lane makes at most one record every eight cycles, so four lanes need at
most half of the match stream, and matches alone never slow the search. Each
lane queues eight records. The ``rec_`` interface to the top is credit-based
because both sides of the lane boundary are registered. The top keeps four
records a lane and merges them round-robin onto the match stream.

The expression mask is applied where the merge takes a record from its lane
buffers, so one copy of the logic serves all four lanes. A dropped record
still takes its merge cycle, frees its entry and returns its credit, and since
the lanes need at most half of the stream the lost cycle costs no throughput.
The register map holds EXPR_ENABLE as four disable bits, so that the core
reset enables every expression with the plain reset flops of the rest of the
map.

Register port
-------------

The register port runs on its own 40 MHz clock (``reg_clk``), asynchronous to
``clk``. A request crosses to ``clk`` as a level through a two-flop
synchroniser while its fields are held stable, and the acknowledge returns the
same way. The ``reg_clk`` side drops its internal request as soon as it sees
the acknowledge and then holds ``reg_ack`` itself until ``reg_req`` falls. The
``clk`` side drives one configuration bus to all four lanes. Rule and table
writes are broadcast, since every lane holds the same expressions, and reads
come from the lane that the address selects.

Throughput
----------

At full rate the stream never waits. Each lane steps every other cycle with
no gap between segments, so it consumes one symbol a cycle and the four lanes
four. Of every 512 symbols, 32 repeat the segment before, so the block gives

   4 x 480 / 512 = 3.75 new symbols a cycle

against four expressions, which is 500 million new symbols a second at
133.33 MHz. This holds with dense matches, because a record covers four steps.

Clocks and resets
=================

=========  ==========  ============  ========================================
Clock      func        shift         Notes
=========  ==========  ============  ========================================
clk        7.5 ns      40 ns         core, 133.33 MHz at the slow corner
reg_clk    25 ns       40 ns         register port, asynchronous to clk
=========  ==========  ============  ========================================

Every port budget is an absolute delay from the mean clock arrival, and the
uncertainty and the derates do not depend on the period. A path that meets
7.5 ns therefore meets 8.333 ns with 0.833 ns more slack, so the block also
serves the 120 MHz product without change.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes. Setup is
timed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
(1.32 V, -40 C) corners. In mode func ``scan_en`` and ``test_mode`` are 0, in
mode shift both are 1. Scan capture runs at the functional clock and is timed
in func.

Clock trees
-----------

Each level builds its own trees, and the top's ``clk`` tree reaches the four
lane clock pins within a few picoseconds of each other. The figures are
insertion delays from the clock port to every register and SRAM clock pin,
from the clock report of release 2.0's release run (``make clock-report``,
with the sign-off run's parasitics). Both modes give the same trees.

=========  ======  ============================  ============================
Clock      Corner  Lane alone: insertion, skew   Both levels: insertion, skew
=========  ======  ============================  ============================
clk        slow    1.216 to 1.544 ns, 0.327 ns   2.167 to 2.543 ns, 0.376 ns
clk        typ     0.778 to 0.979 ns, 0.201 ns   1.415 to 1.644 ns, 0.229 ns
clk        fast    0.528 to 0.667 ns, 0.140 ns   0.994 to 1.146 ns, 0.152 ns
reg_clk    slow                                  0.289 to 0.297 ns, 0.008 ns
reg_clk    typ                                   0.189 to 0.196 ns, 0.007 ns
reg_clk    fast                                  0.128 to 0.135 ns, 0.007 ns
=========  ======  ============================  ============================

The lane's spread of 0.327 ns at the slow corner is made of two intended
offsets. Its six SRAM clock pins arrive 0.17 ns before the mean of the flops,
and the capture bank's 32 read registers sit behind the bank's clock by the
advance that the design review asks for (DR-6), so that both read paths gain
time. The other 4,591 flops,
free and gated, span 0.189 ns. Every timed path met setup and hold with this
skew at every corner and mode. Release 3.0 gives every bank's read registers a
lead, 0.40 ns for the transition banks and 0.45 ns for the capture bank (SRAM
read paths), so its lane spread is larger (0.545 ns at slow, release 3.0
record).

Clock gating
------------

Every register group that has one load condition, holds at least eight bits
and loads in a minority of the workload's cycles takes its clock through a
gate of its own. A gate is an instance of ``clock_gate`` with the group's load
condition on its enable and ``scan_en`` on its test enable, so every register
shifts in mode shift and a capture cycle sees the functional enable. A gated
register has no hold path, and no register was added, removed or retimed for
gating, so the chains and every port cycle are those of release 3.0.

=====  ============================================  =====  =====  ========================================
Level  Group                                         Flops  Gates  Enable
=====  ============================================  =====  =====  ========================================
lane   rule registers (``u_classify``)               3024   168    a rule write to that half of the rule
lane   record register ``record_q``                  64     1      ``push``
lane   record queue entries 0 to 6                   448    7      ``record_push_q`` at the entry's pointer
lane   record output ``rec_data``                    64     1      ``send``
lane   configuration request registers               46     1      ``cfg_valid_q``
lane   segment number and keep-head                  27     1      a step that starts a segment
lane   configuration read data ``cfg_rdata``         32     1      a rule read or a table read's select
lane   capture slots' segment numbers (2 slots)      54     2      the slot's last pair written
top    merge record buffers ``entry_q``              1024   16     ``rec_valid_q`` at the entry's pointer
top    access fields ``access_*_q``                  49     1      ``take``
top    lane bus fields ``cfg_*_q``, ``read_lane_q``  48     1      ``decode_lane``
top    ``seg_start_q``                               26     1      a write to SEG_START
top    ``rdata_hold``                                32     1      ``decode_local`` or ``finish_lane``
top    ``record_count_q``, ``hold_count_q``          64     2      START, or the counted event
top    register port fields (reg_clk)                49     1      ``take``
top    ``reg_rdata`` (reg_clk)                       32     1      ``req_level`` and ``ack_seen``
=====  ============================================  =====  =====  ========================================

Registers that load in every cycle have no load condition and stay on the
free clock: the transition banks' read registers, the merge's ``rec_data_q``,
the top's ``cfg_rdata_q``, the capture registers and the pass-through stages.
Groups that load in most cycles stay too (the step registers, the word count).

The lane's class queue and its record queue entry 7 also stay on the free
clock. The lane floorplan needs the netlist to start at 52% of the released
core to the nearest percent, which allows about 9,900 um2 of hold logic to go.
Gating every candidate took 12,150 um2 out and started at 51.41%. The queues'
hold logic is the dearest per um2 of power saved, and of the lists that still
start at 51.5% or more, the one above saves the most (51.53%, trial
syntheses in the release 3.1 record).

Each gate heads its own part of the tree. The tree builder gives every gated
net its own buffers, so every buffer below a gate serves only that group and
stops with it. Gated and free registers are balanced to one arrival, and the
SRAM read-register leads stay as they are.

Reset structure
---------------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and asynchronous at the ports. Each passes through a
reset synchroniser in the top that synchronises assertion as well as release,
and its output drives the reset pin of every register in its domain. Every
register of a domain therefore enters and leaves reset on the same clock edge,
the second rising edge after the port changes. The lanes take the top's
synchronised core reset on their ``rst_n`` port. In test mode the port resets
pass straight through. Both clocks must run while either reset is asserted.
At other times ``reg_clk`` may stop, and an access completes once it runs
again.

Because a reset acts on a clock edge, a table write is either done whole or
not started, no output port changes in mid-cycle, and a memory word is either
taken or refused cleanly.

A few registers have no reset:

* the two pass-through stages, so the capture bus keeps moving through a core
  reset
* the crossing's field holding registers and the read-data holding register.
  Only the handshake state machines load them, so a reset of the other domain
  cannot change them in flight.

Table contents survive ``rst_n``. The rule registers are cleared by it, which
disables every rule.

Core reset alone
----------------

While the core is in reset, ``mem_ready`` and ``match_valid`` are low, the lanes
are empty and RUNNING, the counters and ``SEG_START`` are 0. Up to two words
that the stream transfers between the port edge and the reset taking hold are
discarded with the rest of the stream. Records that were queued are lost.
``pass_out`` keeps following ``pass_in`` two cycles later.

A register request that arrives while the core is in reset waits without
acknowledge and is performed after release. A request that the core had taken
but not acknowledged is performed again after release. A request already
acknowledged is never performed again, because the ``reg_clk`` side has dropped
it and holds ``reg_ack`` itself. After release the block waits for a START.

Register port reset alone
-------------------------

While the ``reg_clk`` side is in reset, ``reg_ack`` and ``reg_rdata`` are 0 and
``reg_req`` is ignored. A request in flight is performed at most once. If the
``clk`` side had already taken it, it is completed (a write takes effect, read
data is discarded) and its acknowledge is then dropped. The search and both
streams carry on unchanged. After release the ``reg_clk`` side raises no
request until the synchronised acknowledge reads 0.

Minimum reset lengths
---------------------

============  ====================  ====================
Reset         Minimum low time      As time
============  ====================  ====================
rst_n         16 clk cycles         120 ns
reg_rst_n     12 reg_clk cycles     300 ns
============  ====================  ====================

The time a domain is held in reset equals the port's low time within one cycle
of its clock, because assertion and release pass through the same two-flop
synchroniser.

``reg_rst_n`` must outlast an access that the ``clk`` side took just before the
reset took hold. That access finishes and its acknowledge rises and falls
while the ``reg_clk`` side is held. The acknowledge must then have been low for
the length of the acknowledge synchroniser before the ``reg_clk`` side may
raise a new request, or a stale acknowledge could complete it.

===============================================  ==========  =========
Term                                             Cycles      ns
===============================================  ==========  =========
request synchroniser, with sampling phase        3 clk       22.5
longest clk-side access, from taking the         11 clk      82.5
request to the acknowledge
acknowledge dropped                              1 clk       7.5
acknowledge synchroniser                         2 reg_clk   50.0
reset synchroniser alignment                     1 reg_clk   25.0
Total                                                        187.5
===============================================  ==========  =========

The longest access is a lane table read that waits one cycle for a step to
issue. It passes the top's configuration register, the lane's input register,
the idle edge, the bank and its pin register, the lane's output register and
the top's input register. 187.5 ns needs 8 reg_clk cycles. We specify 12
(300 ns), which leaves 112.5 ns, 15 clk cycles, for a longer access.

``rst_n`` must outlast the other direction. The ``clk`` side can raise its
acknowledge just before the reset takes hold. If the ``reg_clk`` side sees it,
it drops its request, and that drop must reach the ``clk`` side before the
``clk`` side leaves reset. Otherwise the ``clk`` side performs the access again
and its acknowledge can answer the host's next request.

===============================================  ==========  =========
Term                                             Cycles      ns
===============================================  ==========  =========
acknowledge synchroniser, with sampling phase,   3 reg_clk   75.0
and the reg_clk side dropping its request
request synchroniser                             2 clk       15.0
reset synchroniser alignment                     1 clk       7.5
Total                                                        97.5
===============================================  ==========  =========

97.5 ns is 13 clk cycles. We specify 16 (120 ns). One held cycle clears every
pipeline of the core, since all its registers reset on one edge, and the
credit counters on both sides of the ``rec_`` interface restart together.

Both counts also hold with ``clk`` at 8.333 ns, where the first total is
200 ns (8 ``reg_clk`` cycles) and the second 100 ns (12 ``clk`` cycles).

Floorplan
=========

The outline is a 1.6:1 rectangle with two lanes on each side of a central
spine that runs east to west. The memory and match streams sit on the west
end of the spine and the register port, clocks, resets and scan on the east
end. The capture bus enters at the centre of the north edge and leaves at the
centre of the south edge. Both pass-through stages sit in the spine at the
central channel.

::

                north edge: pass_in at the centre, supply taps
      +------------------+----+------------------+
      | u_lane0  R0      | ch | u_lane1  MY      |
      +------------------+----+------------------+
    W | spine: feed  merge   pass   config  regs | E
      +------------------+----+------------------+
      | u_lane2  MX      | ch | u_lane3  R180    |
      +------------------+----+------------------+
                south edge: pass_out at the centre, supply taps

Inside a lane, drawn as R0 with the spine edge south and the channel edge
east:

* The four transition banks stand in two rows of two. Row one lies against the
  north edge with its pins facing south. Row two lies about 150 um below,
  mirrored so that its pins face north, and each loop's logic sits at its
  bank's pins in the shared channel.
* The capture bank lies in the south band with its pins facing north, and the
  rules and classifiers sit between it and row two.
* Port registers and the record queue run along the south edge, which holds
  every lane pin.
* No macro comes within about 300 um of the east edge. That band is the bus
  corridor.

Partitions route Metal1 to Metal5 with their grid on Metal5 and TopMetal1. The
top routes to TopMetal1, and TopMetal2 carries power only.

Sizes and margins
=================

The figures in this section are planning estimates. They are replaced by the
first synthesis, and the outline is recomputed from the measured area before
it is frozen.

Lane
----

==================  ==================  ======================================
Item                Estimate            Basis
==================  ==================  ======================================
lane cells          16,000, 0.37 mm2    3,400 scan flops at 69 um2 and 12,600
                                        other cells at about 11 um2
lane macros         0.751 mm2           four 1P 512x64 banks of 784.48 x
                                        191.34 um and one 2P 512x32 bank of
                                        685.49 x 219.77 um
lane core at 52%    2.16 mm2            (0.37 + 0.751) / 0.52
lane outline        1910 x 1130 um      see below
lane pins           228                 all on the south edge
==================  ==================  ======================================

The width is set by two banks side by side (1569 um) and the 300 um bus
corridor, which leaves about 40 um of margin. The height holds two bank rows
(383 um), the 150 um loop channel, the capture bank (220 um) and about 380 um
for the classifiers and the port band. The 228 lane pins (68 ``cap_`` inputs,
47 ``cfg_`` inputs, 1 ``rec_credit``, 2 ``cap_`` outputs, 33 ``cfg_`` outputs,
65 ``rec_`` outputs, clock, reset and 10 scan and test pins) get about 7 um
each along the 1610 um of the south edge outside the corridor.

Die and spine
-------------

==================  ==================  ======================================
Item                Estimate            Basis
==================  ==================  ======================================
die                 3860 x 2410 um,     two lanes and a 40 um channel wide,
                    1.60:1, 9.3 mm2     two lanes and the spine tall
spine               3860 x 150 um,      10,000 top cells planned, 6,000 to
                    0.58 mm2            7,000 expected
central channel     40 um               the limit for a plain channel
==================  ==================  ======================================

The spine's height is set by routing rather than area. At the lane's average
of 23 um2 a cell, 10,000 cells take 0.23 mm2, 40% of the spine. About 330 to
400 nets cross its middle, mainly the ``cap_`` and ``rec_`` buses of the two
eastern lanes and the ``cfg_`` bus to the two western ones. Metal3 and Metal5
run east to west at a 0.42 um pitch, which gives about 2 x 150 / 0.42 = 714
tracks, so the crossing uses about half of them. The top's planned size is
corrected from synthesis and is never padded.

Bus corridor
------------

The 144 pass-through bits cross each row of lanes, about 1.13 mm. The 40 um
channel gives 83 Metal2 and 83 Metal4 tracks at a 0.48 um pitch, less
repeaters and power straps. The corridor bands of the two lanes beside the
channel add 600 um of TopMetal1 at a 3.28 um pitch, about 180 tracks, less the
top's power straps.

* About 80 bits run on Metal2 and Metal4 in the channel, with their repeaters
  in the channel.
* The other 64 bits run on TopMetal1 over the corridor bands and need about
  210 um of them.
* The pins are spread to match along the north and south edges.

Port timing
-----------

Each port budget is the time that the neighbour takes outside the pin. The
block keeps the period less the budget and the setup uncertainty for its own
side of the path.

==========================  ==============  ==========  ======================
Ports                       Clock           Budget      Left inside the block
==========================  ==============  ==========  ======================
``mem_*``                   clk, 7.5 ns     3.7 ns      3.55 ns
``match_*``                 clk, 7.5 ns     3.3 ns      3.95 ns
``pass_in``, ``pass_out``   clk, 7.5 ns     4.5 ns      2.75 ns
``reg_*``                   reg_clk, 25 ns  10 ns       14.75 ns
==========================  ==============  ==========  ======================

Both ends of the capture bus see a distant neighbour. The path from
``pass_in`` to the first stage, and from the second stage to ``pass_out``,
each have

   7.5 - 4.5 - 0.25 = 2.75 ns

over about 1.2 mm (half the die height). After the flop's setup or clock to
output, about 0.3 to 0.4 ns, about 2.4 ns remain for buffered wire. The path
between the stages lies inside the spine and has the full cycle.

SRAM read paths
---------------

The SRAM read is the binding path of the lane. Each macro is budgeted on its
own Liberty figures at the slow corner, with 5% OCV, 0.25 ns uncertainty and a
scan flop's setup of about 0.33 ns.

=================================  ================  ================
Term                               transition bank   capture bank
=================================  ================  ================
clock to DOUT (Liberty)            6.42 to 6.73 ns   6.56 to 6.86 ns
worst with 5% OCV                  7.07 ns           7.21 ns
period less uncertainty            7.25 ns           7.25 ns
setup of the first register        0.33 ns           0.33 ns
left with no lead                  -0.15 ns          -0.29 ns
read register lead, aim            0.40 ns           0.45 ns
left for DOUT wire and skew        0.25 ns           0.16 ns
read register lead, least          0.30 ns           0.40 ns
left at the least lead             0.15 ns           0.11 ns
=================================  ================  ================

The first register on every DOUT bit therefore sits at the pins with no logic
before it, and DOUT drives at most 64 fF. Neither bank meets 7.5 ns with its
read registers on its own clock arrival, so the clock stage clocks every
bank's read registers later than the bank's clock pin. Each aim covers its
bank's shortfall, and the capture bank takes the larger lead because its clock
to DOUT is up to 0.14 ns longer. The capture bank's lead cannot grow further.
The lane's reset is timed as data, so every register is on a port path and
must be clocked within 0.5 ns of the mean arrival, and the bank's clock pin
comes about 0.1 ns before the mean. At a 0.60 ns lead its read registers came
0.503 ns after it. The Liberty figures are the worst of their tables, and at
the DOUT loads of the layout the capture read keeps +0.370 ns and the
transition reads +0.437 ns at sign-off (release 3.0 record). The least lead
is what each read path needs, and the clock stage fails on a bank that keeps
less.

The lead is paid by the paths that start at the delayed read registers:

* In the transition banks, the T1 path carries the eight-way entry select back
  to the next address and the banks' enables. The address needs under 0.1 ns
  of setup, but the enables need up to 0.97 ns, so the enables are the
  tighter of the two.
* In the capture bank, the classifier runs from the read registers into the
  class registers. Release 1.0 closed that path at +1.417 ns with 0.214 ns of
  skew. At 7.5 ns with its lead it keeps +1.039 ns at sign-off, and the paths
  from the transition banks' read registers keep +1.542 ns.

Hold into the delayed read registers is not at risk, because the fastest
clock to DOUT is about 2.3 ns at the fast corner.

Hold into the banks is 0.92 to 1.06 ns at the slow corner and about 0.5 to
0.64 ns at the fast corner at realistic slews, so we expect about two delay
cells on each driven SRAM input. Byte masks that are constant are tied rather
than driven.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must come within 5% of the period (0.375 ns) before the first
full pass. Long paths are fixed in the RTL.

Power and supply taps
---------------------

Peak load is a full-rate search with all four expressions active in every
lane, both capture ports busy and half the pass-through bits toggling each
cycle. At 120 MHz we estimated about 85 mW for the SRAMs from their Liberty
energies at the peak access rates and about 65 mW for the logic, 150 mW in
all. That is 125 mA a rail at 1.2 V, and 156 mA at 1.25 times peak power. In
release 2.0's sign-off run the workload's throughput window gave 162.7 mW at
the typical corner (34.3 mW a lane), which is 135.5 mA a rail and 169.4 mA at
1.25 times.

Supply enters at five taps per rail on TopMetal2, at x = W/10, 3W/10, W/2,
7W/10 and 9W/10 on the north, south, north, south and north edges. We take
five taps per rail as five in all, which is the harder case. Each edge feeds
about half the load, so the two south taps carry about 31 mA each at peak and
39 mA at 1.25 times, against 32 mA for an even split. We size every south
landing for 40 mA from the allowances below. The solved current map of
release 2.0 gives the two south VSS taps 53 mA each at peak (66 mA at 1.25
times), since the lanes' VSS pins lie nearer the south edge. Their landings are wider than the 40 mA
case needs and stand at 13% of the TopVia2 and 14% of the TopMetal2 bars and 38% of the
TopMetal1 bar.

Release 3.1 sets the peak power at the workload run's throughput window, with
``clk`` at 7.5 ns, to at most 165 mW for the block and 35.5 mW a lane, against
181.9 mW and 38.6 mW in release 3.0. Clock gating is the means: the gated
groups of a lane draw their clock-pin power only in the cycles that load them,
and the buffers under each gate stop with it.

Power rises with the clock. At 7.5 ns the same workload is estimated at
162.7 x 8.333 / 7.5 = 181 mW, which is 151 mA a rail and 188 mA at 1.25 times
peak power. Drops and currents scale with it. Release 2.1's drop of 0.591% at
1.25 times peak becomes about 0.66%, the south VSS taps carry about 73 mA each
at 1.25 times, with their landings at about 14%, 16% and 42% of the same bars,
and the top's worst Metal1 current density comes to about 85% of its bar. The
release run gives these figures per rail.

================  ==============  ===============  ==========================
Layer             LEF limit       70% allowance    40 mA needs
================  ==============  ===============  ==========================
TopVia2           10 mA a cut     7 mA a cut       6 cuts
TopMetal2         16 mA/um        11.2 mA/um       3.6 um of width
TopMetal1         15 mA/um        10.5 mA/um       3.9 um of width
TopVia1           1.4 mA a cut    0.98 mA a cut
Metal2 to Metal5  2 mA/um         1.4 mA/um
Via1 to Via4      0.4 mA a cut    0.28 mA a cut
Metal1            1 mA/um         0.7 mA/um
================  ==============  ===============  ==========================

Each tap's landing is then checked against the solved current map. North to
south current needs TopMetal1, since TopMetal2 runs east to west. The top's
vertical TopMetal1 straps run over the spine and the channel, and over the
lanes in the tracks that the lane grid leaves free. In the bus corridor the
top places only what current density needs. TopMetal2 straps wider than 5 um
keep 5 um from any parallel neighbour over 50 um (TM2.bR).

Static IR drop is linear in current, so the limit of 2% at 1.25 times peak
power is 1.6% at peak. We give 0.4% to the lane and 1.2% to the top, 4.8 mV
and 14.4 mV at 1.2 V, because the drops of the two levels add.

Fill and density
----------------

The chip takes the block as a hard macro, so the block must meet the kit's
density rules inside its outline, lanes and fill included. The rules ask for
35 to 55% Activ, at least 15% GatPoly, 35 to 60% of each of Metal1 to Metal5
(25 to 75% in every 800 um window at 400 um steps) and at least 25% of
TopMetal1 and TopMetal2.

The rows carry most of the Activ and Metal1. Every level fills its rows with
decaps first (``sg13g2_decap_8``, then ``sg13g2_decap_4``) and plain fillers
(``sg13g2_fill_2``, ``sg13g2_fill_1``) for what is left. Inside its
boundary a ``decap_8`` holds 0.76 um2 of Activ and 0.83 um2 of Metal1 a site,
against 0.52 and 0.21 um2 for a ``fill_8``. Decaps go in before every detailed route, the routed repair
of both levels included, so that the router keeps its wires clear of their
Metal1 (M1.b). A lane holds 68,040 ``decap_8`` and 4,712 ``decap_4`` cells
and the top 16,817 and 2,175, where release 3.1 had 58,837 and 14,393
``fill_8`` cells.

Each level then adds metal fill to its own top cell, in a fill stage that
reads the final GDS and writes the level's GDS. Fill shapes lie on datatype 22
and on the 5 nm grid.

* The lane fills Metal1 to Metal5 inside its outline, 1 um clear of it, and
  keeps Metal1 to Metal4 off its SRAMs, which block those layers.
* The top fills Metal1 to Metal5 outside the lane outlines, 0.42 um clear of
  them, and TopMetal1 over the whole die. It reads the merged layout, so its
  TopMetal1 keeps its spacing to the lanes' straps.
* Metal1 to Metal5 tiles are 2 um squares, and 1 um squares where 2 um does
  not fit. They keep the kit's minimum of 0.42 um to other metal and to each
  other, since a wider distance leaves too little room between the routes
  on Metal2 to Metal5. Pins keep 1 um, so that a wire from the other level
  that lands on a pin keeps its spacing.
* TopMetal1 tiles are 10 um squares, and 5 um where 10 um does not fit, 3 um
  from other TopMetal1 and from each other.
* Activ, GatPoly and TopMetal2 meet their minimums without fill and get none.

The fill stage reports each layer's global density and its lowest and
highest window. The lane alone is not held to the density rules, since the
top fills its TopMetal1, but its figures show what each lane brings to the
block.

Fill lies in the GDS alone. Sign-off's extraction reads the database, so the
timing at sign-off leaves out the capacitance that the fill adds to the wires
beside it, and no extraction with the fill in was run.

Measured sizes
--------------

The table holds the counts of the first synthesis at the slow corner (cells
counted without buffers and ties, as the sign-off size check counts them) and
the outline of the first placement. Each rule adds about 560 cells to a lane,
and 21 rules bring the lane nearest its planned 16,000 cells, so ``RULES`` is
21. The top's own logic came to 8,130 cells, so its planned size is corrected
from 10,000 to 8,100 cells. Its 2,680 flops include the merge's 1,024 record
buffer bits and the 288 capture bus stages.

==========================  ==============  ==============================
Figure                      Planned         Measured
==========================  ==============  ==============================
RULES                       16              21
lane cells                  16,000          15,791 (17,544 with buffers)
lane scan flops             3,400           4,581
lane cell area              0.37 mm2        0.38 mm2 synthesized, 0.48 placed
top cells                   10,000          8,130 (8,898 with buffers)
lane core                   1910 x 1130 um  1977.60 x 1171.80 um
lane utilization            52%             52% at floorplan, 53.1% placed
==========================  ==============  ==============================

RTL freeze
----------

The RTL is frozen from commit e20a4f5. A later RTL change needs a reason from
a report, a review or a failing test. The expression enable in the register
map and the merge is carried in the RTL from commit 95c03f7, and its reason
and history are in the release notes. Release 3.0 makes two more changes.
ECO 2's change becomes ordinary source, since the new layout is built from
the RTL. The capture-write enables take 18 copies of the memory stream's head
register, since the one register that drove all 249 of them missed setup at
7.5 ns by about 0.16 ns. The new RTL is proved equal to release 2.1's patched
RTL, with each copy paired to its original. The frozen outline is below, from
the routed layouts that passed sign-off, and every later release keeps it.

==========================  ======================================
Item                        Size
==========================  ======================================
die                         4018.08 x 2509.92 um (1.601:1)
lane partition              1985.28 x 1179.36 um
lane core                   1977.60 x 1171.80 um
spine                       143.64 um
channels                    39.84 um
==========================  ======================================

From release 3.0 the floorplan sets the lane core to 1977.60 x 1171.80 um
rather than deriving it from the netlist's area at 52%. The derived core
holds only within about 600 um2 of cell area. Past it the lane partition
becomes 1986.24 x 1179.36 um, over the locked outline, and the top's die,
pins and channels would move with it. The floorplan therefore stops unless
the netlist starts at 52% to the nearest percent (51.93% at 7.5 ns).

Spare cells
===========

Both levels carry spare cells, so that a small fix of a few gates and one
register can be made in metal alone after mask release. A spare group holds
the cells below, 207 um2 in all. Its 23 low pins share three tielo cells,
since the library's fanout limit is 8.

=====================  =====  ==============================================
Master                 Count  Connection
=====================  =====  ==============================================
``sg13g2_inv_2``       2      inputs on the group's tielo cells, output open
``sg13g2_nand2_1``     2      as above
``sg13g2_nor2_1``      2      as above
``sg13g2_a21oi_1``     1      as above
``sg13g2_o21ai_1``     1      as above
``sg13g2_mux2_1``      1      as above
``sg13g2_xor2_1``      1      as above
``sg13g2_buf_4``       1      as above
``sg13g2_sdfrbp_1``    1      D on a tielo, RESET_B on tiehi, clock from a
                              nearby leaf, scan pins in a chain
``sg13g2_tielo``       3      the group's own, 8, 8 and 7 pins each
``sg13g2_tiehi``       1      the group's own, RESET_B alone
=====================  =====  ==============================================

The lane has 32 groups, about 1.4% of its standard-cell area, and the top has
40, about 2.8% of its own. The groups stand on a grid over the standard-cell
rows, at most about 200 um from any cell of the level's logic and never inside
an SRAM halo. In the top they are spread along the spine, with more near the
merge, the register map and the feed. The spare gates are created after global
placement and kept from removal and resizing. The spare flops are left free,
so that the clock tree builder can connect them.

Each spare flop takes the clock of the logic around it from a nearby leaf and
is stitched into a chain of that clock, so a fix that uses it leaves every
chain as it is. Every spare flop of the lane is on ``clk``. In the top the two
groups beside ``top_regs`` have their flop on ``reg_clk`` in the ``reg_clk``
chain, and every other spare flop is on ``clk``. The scan ports and the number
of chains do not change.

The spares leave the lane core as frozen, and the floorplan figures give
utilization without and with the spares. A spare-cell table for each level
(instance, master, group, location and clock) is generated from the final DEF
and handed off with the other views.

Clock nets above the leaves route on a double-spacing non-default rule at
both levels, so that a later metal change cannot take the tracks beside them.
The tree is still built without a rule, because repair after the tree can stop
on a rule that the tree builder sets. The rule is therefore assigned to the
non-leaf clock nets after the clock stage's repair and before global routing.
Leaf nets keep the default rule. The flow's hold repair times mode func and
mode shift, so no end of either mode is left under the flow's hold floor.

ECO 2
=====

ECO 2 adds STATUS bit 3, MATCH_STALL, and the revision 0x02 of ID (the
interface note gives both). It comes after release 2.0's masks, so it is made
in metal alone on release 2.0's routed top, with that top's spare cells. In
release 2.1 the RTL and testbench change was a patch in ``eco/eco2``, and the
result was the sign-off level ``dse_top_eco2``. Release 3.0 carries the change
in ``rtl/`` and ``tb/``, and the ECO level has left the tree. The plan below
is release 2.1's.

The flag register is ``u_merge.match_stall_q``. It is set by a cycle with
``match_valid`` 1 and ``match_ready`` 0 and cleared by ``u_feed``'s accepted
START, so it stands at the west end beside the merge and the feed, where both
signals are made. Only the flag then crosses the spine, to the read data of
``u_config`` at the east end, about 2.7 mm. The clear is not taken from the
START event of the counters, whose loads are all at the east end, since that
would be a second crossing of the spine. ``match_ready`` reaches the merge's
registers through two hold buffers, and the flag register's data is taken
after them, since a spare flop on the same clock tree needs the same delay.

The flow's plan, from the patched synthesis and release 2.0's routed netlist,
is:

=======================================  ====================================
Change                                   Spares
=======================================  ====================================
flag register and its data               one ``sg13g2_sdfrbp_1`` and three
                                         gates, west end
flag across the spine                    four ``sg13g2_buf_4``, about 0.6 mm
                                         apart
ID bit 0 and ID bit 1                    one ``sg13g2_mux2_1`` each, on one
                                         net of each bit's read-data cone
STATUS bit 3                             one ``sg13g2_mux2_1`` and four gates
                                         on one net of its read-data cone
=======================================  ====================================

That is 15 spares of the 560, and 41 nets whose pins change, the tie nets of
the used groups among them. The flop's reset pin moves from its group's tiehi
to a reset net of the merge's registers with six loads, under the fanout limit
of 8. The flop keeps its clock leaf, scan enable and scan data, so every chain
keeps its order and length.

The ECO's own targets are set from this plan. No cell is added, removed,
moved or resized, since the base layers must stay as they are. The router
reroutes the 41 changed nets and gets back some held neighbours at the used
spares' pins, about three a spare in the flow's trial, so ``nets_rerouted`` is
bounded at 100. The changed layers are Metal1 to TopMetal1 and their vias.
TopMetal2 and the power grid do not change.

Test
====

Scan
----

Flops are mux-D scan flops (``sg13g2_sdfrbp_1``). Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on the test enable. A
lane has four chains. The top brings each lane chain to its own scan port and
adds two chains on ``clk`` and one on ``reg_clk``, so that no chain crosses a
clock and none ends on a synchroniser's first stage. Spare flops join a chain
of their own clock. SRAM BIST pins are tied
inactive.

Testbench
---------

The self-checking testbench instantiates ``dse_top`` and talks to it only
through its ports. A host model drives the register port in ``reg_clk``, a
memory controller model drives the memory stream, and a scoreboard compares
every record with the reference model's records for its lane, in order within
a lane and in any order between lanes. A checker compares ``pass_out`` with
``pass_in`` two cycles earlier throughout every run. The symbol streams follow
JTAG TAP traffic. Each run ends with ``BENCH PASS`` or fails.

==============  ==============================================================
Run             What it shows
==============  ==============================================================
workload        peak load: full-rate stream, four active expressions in every
                lane, ``match_ready`` mostly high, half the ``pass_in`` bits
                toggling. Prints ``FIGURE new_symbols_per_cycle`` over whole
                segment periods in steady state, which must be 3.75, and gives
                the activity for power.
random          random rules and tables against the reference model
dense           dense matches at full rate, still 3.75 new symbols a cycle
table_access    table reads and writes back to back during a running search,
                every record checked
reset_core      ``rst_n`` alone at its minimum length in mid-traffic and at each
                cycle of a register read and of a register write, ``pass_out``
                checked throughout and the tables read back after
reset_reg       ``reg_rst_n`` alone likewise
reset_both      both resets together at minimum length from a random start
                state reached by random traffic
backpressure    ``match_ready`` back-pressure, with no record lost
start           START ignored while not idle, ``SEG_START``, a new stream after
                a drained one, the first segment keeping its head
heartbeat       segment numbers across a multiple of 2^24 and across the 26-bit
                wrap, with the heartbeat records
stall_resume    a full lane queue holds before the last step of a group and
                nowhere else, with the resume latencies at the ports and
                HOLD_COUNT checked to the cycle
expr_enable     each expression disabled alone and all four
                over a dense stream from a heartbeat segment, writes in
                mid-stream under ``match_ready`` back-pressure and cut by
                ``reg_rst_n``, each record checked for the value that applies,
                read-back and address decode, each reset and START, and the
                workload with expression 0 disabled, which prints
                ``FIGURE masked_new_symbols_per_cycle`` and must give 3.75
rule_registers  release 2.0: every rule field of every expression written with
                a distinct word and then its complement, in opposite orders,
                and read back from all four lanes with the field's read mask
rule_classes    release 2.0: five loads of rules whose probe symbols hit one
                rule, two rules or none, at both symbols of a step. The
                tables turn each probe's class into flags, and every record
                is checked against the lowest-numbered rule that hits. Table
                words are read while every lane holds.
heartbeat_bits  every bit of a lane's heartbeat compare: lane 0 takes, as its
                second segment, one numbered with a single bit of 23:0 set,
                for each bit, and one numbered with 23:0 zero under each value
                of 25:24. The merge drops a record with no flag that its own
                compare finds no heartbeat in, so a wrong heartbeat shows only
                as a record buffer entry taken. With ``match_ready`` low from
                START the lane's buffers and queue fill, and the record of
                group 24 must come a fixed number of cycles after
                ``match_ready`` rises (79, or 87 where the segment is a
                heartbeat), which a wrong heartbeat moves by one group
match_stall     release 2.1 (ECO 2): one stall cycle alone sets MATCH_STALL,
                STATUS reads around the stall check the read window of the
                interface note on its exact sides, an accepted START clears
                the bit and one while not idle does not, ``reg_rst_n`` alone
                keeps it and ``rst_n`` clears it (reads in the first cycle
                after each), and a full-rate stream with ``match_ready`` held
                high leaves it 0
==============  ==============================================================

The start run also writes six unmapped addresses and reads them back as 0,
the lowest of them 0x0009, next to EXPR_ENABLE. The reference model masks the
expected records for each value of EXPR_ENABLE.

Release 2.0 adds ``rule_registers`` and ``rule_classes``, release 2.1 (ECO 2)
adds ``match_stall`` to its patched testbench, and ``heartbeat_bits`` follows.
With ECO 2's patch now in ``tb/`` the testbench has sixteen tests. It reads ID
as 0x4453_4502, and its ``reset_core``, ``reset_both`` and ``start`` runs
check MATCH_STALL where they read STATUS.

The sign-off command takes at most twelve runs in a level's bench list, so one
run can carry several tests in sequence (``+test=stall_resume,rule_classes``).
Each test starts from its own power-on reset with the testbench's own state
cleared, ends with its own ``BENCH PASS`` line and check count, and a failure
in any of them fails the run. Every level's list holds every test of its
testbench in twelve runs. Each run of release 2.1's lists stays the first test
of its run, so it still runs in the same cycles, and the other tests follow:

==============  ===========================================================
Level           Runs that carry two tests
==============  ===========================================================
lane            ``heartbeat,heartbeat_bits``, ``rule_registers,stall_resume``,
                ``rule_classes,expr_enable``
top             ``heartbeat,heartbeat_bits``, ``stall_resume,rule_classes``,
                ``expr_enable,rule_registers``, ``table_access,match_stall``
==============  ===========================================================

The lane testbench (below) stays the lane level's extra bench, since it is a
testbench of another top.

The testbench runs at any ``clk`` period from 7.5 to 10 ns with ``reg_clk`` at
25 ns. Every window, count or delay that stands for a time in the other
clock's domain is derived from both periods, with counts rounded to a whole
period within 0.1%, so that 25 / 8.333 counts as 3. At 8.333 ns each derived
value equals the constant of release 2.1's testbench. Each window read also
checks that it met its case, for example that records were still to come at
the second STATUS read of the start run's idle window.

A lane testbench drives one lane through its own ports and models the top's
four record buffer entries. Its run credits returns credits slowly, so that
records wait in the lane's queue after the search has ended, and checks every
record, the credits, ``cfg_ack`` and ``cap_idle``.

The reset runs make a register access in the first ``reg_clk`` cycle after the
resets end. The memory controller model keeps offering words through and after
a core reset, and they must wait for a START. The reference model covers
rules, stride-2 tables, segments, the drop, the heartbeat and records, and
generates the test cases.

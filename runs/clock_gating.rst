============================
Clock gating of release 3.1
============================

Release 3.1 puts the datapath's rarely loaded register groups behind clock gates, to bring the peak power
under 165 mW for the block and 35.5 mW a lane. This record covers the choice of the lane's groups within its
floorplan bar, the trial lane read through the clock stage, and the top's gated clock tree. The release
record ``signoff_release_3_1`` compares the signed-off result with release 3.0.

Lane groups within the floorplan bar
====================================

The lane floorplan stops unless the synthesized netlist starts at 52% of the released core to the nearest
percent, so at most about 9,965 um2 of cell area can leave release 3.0's 51.93% (review item P-1). Each
trial below is the lane synthesized from the RTL with that group list (``make lane-synth``, then ``make
lane-floorplan`` where the start is given to two places). The power column is the clock-pin power of the
groups left on the free clock, from release 3.0's per-instance power (``make power-groups`` on release 3.0's
release run).

=================================================  ============  ===========  ===========================
Groups gated                                       Area (um2)    Start        Left on the free clock
=================================================  ============  ===========  ===========================
none (release 3.0)                                 1,128,516     51.93%       all, 4.3 mW
all 19 candidates, 903 flops                       1,116,368     51.41% (1)   none, stops
class queue free, record queue entries 0 to 7      1,117,868     51.48% (1)   0.5 mW, stops
class queue free, entries 0 to 6                   1,119,085     51.53%       0.8 mW, chosen
class queue gated, entries 0 to 5                  1,117,678     51.47%       0.7 mW, stops
class queue gated, entries 0 to 4                  1,120,060     51.57%       1.0 mW
=================================================  ============  ===========  ===========================

(1) from the area against the chosen trial's floorplan figure, not run through the floorplan.

The queues' hold logic is the dearest (an a22oi_1 and an inv_1 a bit). The class queue's 104 flops took
1,499 um2 out, and one record queue entry 1,217 um2, for about 0.5 and 0.33 mW of clock-pin power. Area does
not add up from group to group, since synthesis shares the write decode and the hold muxes differently with
each list, so the list was fixed from the trials. The chosen list gates 14 groups of 735 flops and starts at
51.53%. The class queue and record queue entry 7 stay on the free clock, and the floorplan keeps its bar.

Trial lane through the clock stage
==================================

The chosen lane, laid out to its clock stage at commit cc659df, gives each gate a tree of its own. A gate of
27 to 46 registers drives five to seven buffers and one of 64 registers eleven or twelve, and the gated
registers arrive within the free ones' spread (``u_records.queue_q`` at 1.394 to 1.476 ns at the slow corner
on the routed lane, against a mean of 1.489 ns over all flops). The tree against release 3.0's:

======================================  ==================  ==================
Lane clock stage, slow corner           Release 3.0         Trial
======================================  ==================  ==================
flop latency (ns)                       1.263 to 1.840      1.336 to 1.894
mean (ns)                               1.478               1.557
port register spread from the mean      0.057               0.062
largest clock slew (ps)                 160                 140
transition and capture leads (ns)       0.392, 0.455        0.393, 0.461
clock buffers                           974                 952
gates                                   168                 182
worst setup after the tree (ns)         n/a                 +0.366 (capture read)
======================================  ==================  ==================

The routed lane closed at +0.357 ns setup and +0.128 ns hold in the flow. Sign-off's power check of that
lane read 33.34 mW against release 3.0's 38.59 mW.

The top's gated tree
====================

The first top with the gated RTL built a tree of its own under each of the merge's 16 entry gates. The
entries' 64 bits spread along the spine with their readers, from x = 578 to 2577 um for one entry, so each
gated tree took 18 to 25 buffers, and the free branches were delayed to meet it. At the flow's final stage:

======================================  ==================  ==================  ==================
Top, slow corner                        Release 3.0         One gate an entry   Gate copies
======================================  ==================  ==================  ==================
clk latency at the top's flops (ns)     2.697 to 2.813      3.446 to 3.985      2.636 to 2.769 (1)
skew at the top's flops (ns)            0.117               0.539               0.133 (1)
latency at the lanes' clock pins (ns)   1.031 to 1.058      1.795 to 1.830      0.987 to 0.989 (1)
clock buffers                           620                 766                 709
clock wire (um)                         56,373              121,339             85,169
flow setup, final (ns)                  +0.180              -0.058              +0.208
======================================  ==================  ==================  ==================

(1) at the clock stage.

The failing path of the first top was ``mem_valid`` into ``u_feed.skid_data_q[32]``, whose clock arrived
0.7 ns before the port's reference, through four hold buffers. The tree builder did not copy the gates when
asked to, so the clock stage now copies each gate over eight registers beside every cluster of eight,
splitting its registers across the wider side of their box until each cluster holds eight or fewer, and
places the copy at the cluster's centre before the tree is built. The 24 gates became 168 (144 copies),
each driving one leaf, and the top's tree came back to release 3.0's depth. The merge's registers arrive at
2.756 to 2.927 ns on the routed top, against 2.748 to 2.918 ns for the rest of the ``clk`` flops.

Each copy takes the gate's enable, so one entry's enable now reaches eight gates across the spine, against 64
select pins in release 3.0. The worst setup path of release 3.0, the entries' write enable from
``u_merge.rec_valid_q`` through that fan-out, is gone. The gates' enables keep +0.36 ns at the slow corner
(``make gate-enables``), and the top's worst path is the merge's record select into ``u_merge.match_data_q``,
as before.

The channel's mouth
===================

The gates move cells and nets in the merge, which straddles the channel's mouth. The global route of the
top with gate copies ended with none over (3 tracks over on 3 edges before its repair passes). Routed wires
across vertical lines of the spine at the mouth (``scripts/route/cut_usage.py`` on each final DEF, y = 1175
to 1335 um):

==========  =================  =================
x (um)      Release 3.0        Release 3.1
==========  =================  =================
1940        587                581
1970        584                586
1990        573                586
2009        551                543
2030        593                597
2050        603                582
2080        584                569
2100        579                567
==========  =================  =================

The mouth carries the same load as in release 3.0, almost all of it on Metal3 and Metal5.

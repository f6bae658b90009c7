=====================================
Release 2.0: routing the top's spine
=====================================

Release 2.0 synthesizes the record mask of EXPR_ENABLE into the merge, adds 40 spare groups to the top and
puts the clock trunks on a spacing rule. Every one of these changed the top's placement, and the top's global
route, which release 1.0 and 1.1 had closed with no overflow after about a dozen rounds, no longer closed.
All overflow lay on Metal3 and Metal5, the spine's only horizontal layers, and all runs below used the
flow's own reports (``build/dse_top/logs/6_global_route.log`` and ``reports/global_route/congestion.rpt``).

Cause
=====

The first run on the folded RTL (commit 95c03f7) ended 278 tracks over on 225 gcell edges, with the
tightest gcells at 234% in a column at x = 2981 to 2995 um across the whole height of the spine::

    [INFO GRT-9038] Overflow: 278 tracks on 225 gcell edges, 225 edges short of tracks.
    [INFO GRT-9011] Tightest area (2980.8, 1324.8) (3009.6, 1353.6) um: 234% of what detailed routing can fill

Every column of the spine loses a track or two a layer where a supply column crosses it, since the column's
via stacks reach every rail of its net, so the spine's gcells offer 30 to 32 horizontal tracks against 34.
Release 1.1 ran as close: its route had 130 edges over after the first round and none after the twelfth.

The placement showed why this netlist came out longer. The first placement's wire length equalled release
1.1's (HPWL 2.12 mm against 1.99 mm for a smaller netlist), but the second pass, which settles the cells
after the chains are stitched, raised it to 2.40 mm where release 1.1 went to 2.13 mm. That pass was
timing-driven, and half-way through it saw a miss of 1.47 ns (TNS -5.3 ns) that the finished placement does
not have (its worst path has +1.4 ns), so its net weights pulled the cells apart. The crossings of the spine
by top-level nets at x = 2985 um rose from about 270 to about 460; 131 of them were record buffer bits
(``u_merge.entry_q``) against 18 before.

Changes
=======

============================================================= =================================== =======
Change                                                        Global route of the top             Kept
============================================================= =================================== =======
folded RTL, as release 1.1's flow                             278 tracks over, 234%               (start)
``-routability_driven`` on both placements                    the same placement, 278 over        no
regions for the record buffers by the west edge               839%, 19.2% of the die over 100%    no
a region for each pair of lanes' record buffers at their pins 708%, 18.3% of the die over 100%    no
density 0.66 and 0.54 (probes of the cause)                   74 and 43 over                      no
second placement pass not timing-driven (HPWL 2.28 mm)        clean, then 1 over after repair     yes
the whole route taken again where a route ends over           clean; timing +1.124 ns at the flow yes
============================================================= =================================== =======

The regions put each lane pair's entries by its record pins, but they keep every other cell out of some
1,450 um of the spine, and the rest of the logic packed into what was left.

When a repair left overflow, the router's incremental update kept the routes around the repair. Taking the
whole route again with every net free to detour (``-critical_nets_percentage 0``) closed it. The router also
wrote its markers from the earlier route into the clean route's report (GRT-1279), so the retry deletes
them first. At this point (commit 9fa1306) the top routed with no overflow and its flow timing was
+1.124 ns of setup at slow, against +0.296 ns for release 1.1's ECO.

With the clock trunks on their rule and hold repaired in both modes, the first route ended 11 tracks over
and the retry 5, both at the channel's mouth. Without the rule the same commit ended 5 over too, so the
rule was not the cause: the hot spot moved by a gcell or two from one placement to the next. Two more tries
were dropped: one scan band over the whole spine, so that each chain crosses a point of the spine at most
twice (15 over), and a soft blockage that kept other cells at 30% for 150 um each side of the channel
(212%). With the spare groups in and the side pins at their released places (below), the route ended 153
to 207 tracks over on 110 to 138 gcell edges, all between x = 1900 and 2100 um, where the capture bus's
fixed cells and the via stacks of its bits and of the supply columns stand.

Overflow left to the detailed router
====================================

The detailed router routed every one of these tops clean, and quickly: the trial with the clock rule from
49 tracks over, and the final top from 207 tracks over in 1 min 28 s (commit a677974)::

    check: the global route leaves 207 tracks of overflow on 138 gcell edges to the detailed router (allowance 400)
    route: 0 router violations, 0 antenna violations, 0 wiring faults

So the top's global route now leaves up to 400 tracks of overflow to the detailed router
(``route_overflow_allowance``), and the detailed router's own violations judge the route, as do the routing
and antenna checks of sign-off. The lane keeps the rule of no overflow. We left alone the global router's
count of the spine's capacity, which takes a gcell's track as lost wherever a via stack stands in it.

Side pins
=========

The pin placer chose the top's east and west pins anew for every netlist, so the first hand-off of release
2.0 failed its comparison with release 1.0's abstract. The floorplan now gives each side pin the height and
layer of its row in the committed pin tables, and the pin order check passes on the floorplan (7 tables
equal). Both abstracts now keep release 1.0's pins, outline and obstructions (see the release record).

Results
=======

Table 1. The top's flow figures, final stage (ns). Release 1.1 is its ECO, from the ECO's own reports.

============================ ============= ============= ============= =============
Figure                       Release 1.1   9fa1306       6c83d03       a677974
============================ ============= ============= ============= =============
Spare groups                 none          none          none          40
Clock rule on the trunks     no            no            yes           yes
Global route overflow        0             0             13            207
Setup, slow                  +0.296        +1.124        +1.376        +0.855
Hold, fast, func             +0.147        +0.157        +0.158        +0.151
Hold, fast, shift            +0.126        not timed     +0.158        +0.151
clk skew, slow               0.378         0.239         0.133         0.132
============================ ============= ============= ============= =============

The top with spares reads 0.52 ns less setup than without, in a new placement. Its worst path runs 33 cells
deep from lane 0's record valid register (``u_merge.rec_valid_q[0]``) into that lane's record buffer
(``u_merge.entry_q[255]``). Sign-off's own figures are in the release 2.0 record.

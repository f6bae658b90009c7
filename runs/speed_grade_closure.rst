=====================================
Closing both levels at 7.5 ns
=====================================

These are the layout runs that took the lane and the top from release 2.1's flow to 7.5 ns, in the order
in which they decided something. Each ran the level's make targets from synthesis at 8 threads (the top at
its 6) in the working build, and the sign-off figures come from ``signoff run --only slack,electrical`` on
the layout that the run left. The release run's figures are in the release record
(``signoff_release_3_0``).

Lane
====

With clk at 7.5 ns in the SDCs, the core held at the released 1977.60 x 1171.80 um and each bank's read
registers clocked after its clock pin, the lane's netlist starts at 51.93% and routes without a violation.
Placement with ideal clocks had the capture bank's read at +0.010 ns and the transition banks' at
+0.151 ns, and the clock stage's leads took them to +0.515 and +0.346 ns at global route. The first lane
(run ``lane_75_first``) read +0.435 ns setup and +0.130 ns hold in the flow and +0.445 and +0.127 ns at
sign-off.

Its abstract failed the comparison with release 2.1's at every signal pin: ``cap_data[0]`` had moved from
x = 468.48 to 497.28 um. The pin placer chose each pin's place within its group from the netlist, and the
speed grade's netlist is not release 2.1's. The floorplan now takes every pin from the committed pin table
(``views/dse_lane/pins/south.csv``), and the next lane's abstract has release 2.1's pins, outline and
obstructions, with antenna figures that differ at 142 pins (run ``lane_75_pins``, commit 8291879).

========================  ==============  ==============
Lane, slow corner         lane_75_first   lane_75_pins
========================  ==============  ==============
flow setup (ns)           +0.435          +0.444
flow hold, fast (ns)      +0.130          +0.129
transition bank read      +0.435          +0.444
capture bank read         +0.516          +0.562
least lead, t / c (ns)    0.392 / 0.600   0.385 / 0.585
pins as released          no              yes
========================  ==============  ==============

Top
===

Run ``top_75_base`` (commit a2560c7, release 2.1's RTL with ECO 2 folded in) reached global route at
+0.485 ns, and the global route left 152 tracks over on 102 gcell edges, all on Metal3 and Metal5 in the
spine at x = 1900 to 2060 um, tightest gcell 221% of what detailed routing can fill. The nets in the
congestion report were the eastern lanes' record data on their way to the merge, the western lanes'
``cfg_rdata`` on their way east, scan links and chains of repair buffers on such nets.

Run ``top_75_copies`` (commit 69a5ece) added the 18 copies of ``u_feed.head_valid_q`` (record
``top_enable_copies``) and left them out of the memory stream's region, which had held every
``u_feed.head_*`` register by the west pins. The flow then read +0.189 ns, and sign-off -0.051 ns on two
endpoints::

    fail setup/func/slow_1p08V_125C: -0.05087 ns (at least 0), u_merge.match_valid_q$_DFFE_PP0P_/Q_N to
        u_feed.mem_ready_q$_DFF_PP0_/D; 2 of 5946 endpoints miss, by 0.09981 ns in all
         1  197.9263    1.2453    1.1520    4.3506 ^ u_merge.match_valid_q$_DFFE_PP0P_/Q_N (sg13g2_sdfrbp_1)
         1  259.8261    1.6424    1.3601    8.7116 ^ rebuffer2183/X (sg13g2_buf_1)

The enable paths from the head register no longer showed. The new worst path had two nets of 0.2 to
0.26 pF with 1.2 to 1.6 ns of slew, which the flow had read as fast: its extraction took the vias at a
tenth of their resistance (record ``flow_extraction``). That run also used a lane whose pins had moved.

Run ``top_75_extraction`` (commit 8291879: the LEF's via resistances, three tielo cells a spare group, the
lane with its released pins) closed at +0.447 ns in the flow and +0.471 ns at sign-off, and its global route
ended with none over, but only after 31 extra passes from 10,015 tracks over in the first routes.

Counting the route guides at the channel's mouth on a 4-thread run of commit 69a5ece (9,067 tracks over in
the first routes, 243 after repair) showed the whole mouth
full, 598 to 650 tracks a column between x = 1944 and 2095 um against about 600:

* the eastern lanes' record registers sat west of the mouth (median x about 1533 and 1562 um, against lane
  pins at 3450 to 3510 um), and about a third of the western lanes' records ran east to registers and merge
  buffers placed there (33 crossings);
* both copies of the western lanes' segment registers sat in the east, so both crossed (48 tracks where
  one copy needs 26);
* the capture bus took about 105 tracks at each edge of its input block. Its diodes landed beside the full
  block (25 and 26 jogs at x = 1987.2 and 2030.4 um), and about 80 bits crossed the centre line, where the
  channel's straps take tracks, because buffers were dealt out by index.

Regions about the lanes' pins now hold each side's record registers and the western lanes' segment
registers, the input block has a diode site beside each buffer and is filled column by column in bit
order, and diodes join their cell's region. A trial that held the whole merge west of the mouth ended at
28,967 tracks over and was dropped. Run ``top_75_spine`` (commit 027577a) started its global route at
1,902 tracks over instead of 10,015 and ended with none over, with the mouth's demand at 513 to 591
tracks a column. The allowance that had left up to 400 tracks to the detailed router is 0, so a later
change that overflows stops the flow at global route.

The merge now straddles the mouth more than before, and its record select paths are the top's worst: the
flow reads +0.099 ns (``u_merge.count_q[9]`` to ``u_merge.match_data_q[62]``, 51 cells) and sign-off
+0.155 ns. A run without the record regions (keeping the bus plan and the segment region) read +0.116 ns
in the flow, on ``u_merge.rec_valid_q[3]`` to ``u_merge.entry_q[983]``, and was not kept.

================================  ================  ================  ==================  ==============
Top                               top_75_base       top_75_copies     top_75_extraction   top_75_spine
================================  ================  ================  ==================  ==============
commit                            a2560c7           69a5ece           8291879             027577a
first-route overflow (tracks)     9,021             log not kept      10,015              1,902
overflow after global route       152               152               0                   0
flow setup, slow (ns)             +0.485 (groute)   +0.189            +0.447              +0.099
flow hold, fast (ns)              -0.048 (groute)   +0.139            +0.150              +0.150
sign-off setup / hold (ns)        not run           -0.051 / +0.143   +0.471 / +0.149     +0.155 / +0.150
router violations                 not routed        0                 0                   0
================================  ================  ================  ==================  ==============

Capture lead and routed repair
==============================

The first whole sign-off run on these layouts (``make signoff SIGNOFF_FLAGS=--record`` at 9cb62cb,
in the working build) failed the lane on one item, and was stopped once the top's first groups had passed::

    fail port_skew/func/slow_1p08V_125C/clk: 0.50341 ns (at most 0.5), u_capture.pair[29]$_DFF_PN0_/CLK at
        1.921, mean 1.417; 3 of 4581 port registers over

The lane's reset is timed as data, so every register is on a port path, and sign-off holds each within
0.5 ns of the mean arrival. The capture bank's clock pin comes about 0.1 ns before the mean, so its 0.60 ns
lead put the read registers 0.503 ns after it. The lead aim is now 0.45 ns (least 0.40), which puts them at
most 0.334 ns after the mean, and the capture read keeps +0.370 ns at sign-off (run ``lane_75_lead``,
commit ad85c86).

The top on that lane closed at +0.020 ns in the flow, on ``u_merge.rec_valid_q[3]`` to
``u_merge.entry_q[962]``, where a ``nor2_1`` drove 75 fF and an ``inv_4`` 372 fF: the routed stage repaired
only failing corners. It now repairs setup under 0.10 ns to 0.15 ns on the flow's extraction, and the top
closed at +0.180 ns in the flow and +0.217 ns at sign-off (run ``top_75_repair``, commit af8807d), the
layouts of the release.

Not checked here: the other groups of sign-off (DRC, LVS, IR drop and the rest), which the release run
covers, and whether the mouth keeps its margin after further netlist changes.

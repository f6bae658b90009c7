=================================
Bentbill-DSE integration notes
=================================

Bentbill-DSE is a hard block of 4018.08 x 2509.92 um that the chip places as one macro. It holds four
copies of the lane partition ``dse_lane`` around a spine that runs east to west, and carries the
acquisition front end's 144-bit capture bus from its north edge to its south edge through two register
stages. The ports and registers are specified in the interface description, and the behaviour in the
specification.

The figures come from the final layouts of release 2.0 and from its release run, a whole ``make signoff``
of both levels from a clean checkout, which gave SIGNOFF PASS on ``dse_lane`` and on ``dse_top`` with the
release bars and passed all 18 of the project's own checks (release 2.0 record). Where a section gives
release 1.0's figures (commit 98f43da, release run at d7c27bc), the section Release 2.0 below names what
changed.

* The outline, rows, tracks and straps are read from the final DEF of each level (``make top-route``
  and ``make lane-final``).
* The pins are taken from the tables that ``make pin-order`` writes from those DEFs, committed in
  ``views/dse_top/pins`` and ``views/dse_lane/pins``, where ``make pin-order-check`` holds them to the
  final layouts.
* The clock arrivals, chain lengths and model comparisons come from the run of record, and the tap
  currents and drops from ``make power-results`` on its outputs.
* The abstract is the one that ``make handoff`` built from the same layouts, committed as
  ``views/dse_top/dse_top.lef``.

Release 3.1
===========

Release 3.1 gates the clocks of the datapath's rarely loaded register groups and replaces release 3.0 pin for
pin. The function, register map, ID, ports, pins, pin order, outlines, SRAMs, spare cells, supply taps and
timing at 7.5 ns are release 3.0's, and the sections below hold for it unless named here.

* Peak power at the workload's throughput window is 153.3 mW for the block (33.3 mW a lane), against
  181.9 mW. At 1.25 times peak power the tap currents are at most 54.7 mA on VDD (north) and 62.4 mA on VSS
  (south), and the drop of both levels together is 0.560% (VDD) and 0.509% (VSS).
* ``make handoff`` compares each level's abstract with release 3.0's, kept in ``views/release_3_0``. Both
  keep its pins, outline and obstructions.
* The timing models are written anew from the gated layouts at 7.5 ns in both modes. ``reg_clk`` reaches the
  top's registers about 0.2 ns later than in release 3.0, since its gates head trees of their own, and the
  port budgets count from that arrival as before.
* In scan shift every clock gate passes the clock, so the chains keep their lengths and order.

Release 3.0
===========

Release 3.0 is the 133 MHz speed grade. The block is closed with ``clk`` at 7.5 ns (133.33 MHz) at the
slow corner and replaces release 2.1 pin for pin. The function, register map, ports, pins, pin order,
outline, lane partition outline, SRAMs and supply taps are release 2.1's, and ID still reads 0x4453_4502,
since software sees no difference. Every port budget counts from the mean clock arrival and is the same
at any period, so release 3.0 also serves the 120 MHz product with ``clk`` at 8.333 ns.

* The block to integrate is ``dse_top`` again, built from the RTL with ECO 2's change in it. Its views come
  from ``make handoff`` into ``build/handoff/dse_top``, and the level ``dse_top_eco2`` is no longer built.
* ``make handoff`` compares each level's abstract with release 2.1's, kept in ``views/release_2_1``, and
  names every difference. The lane's pins are placed from its committed pin table, so they keep release
  2.1's places, layers and sizes.
* The clock, reset and port budget tables below are at 7.5 ns. The other figures of the sections below
  are release 2.0's and 2.1's at 8.333 ns until release 3.0's release run replaces them.
* Power rises with the clock, to about 181 mW at the peak workload (1.11 times 162.7 mW). The tap currents
  under Supply rise by the same factor, so the south VSS pins carry about 73 mA each at 1.25 times peak
  power, and the chip's core rings should be sized for that.
* Each spare group now has three tielo cells and one tiehi (see Spare cells), where release 2.1's group
  tied its 23 low pins to one tielo.

Release 2.1
===========

Release 2.1 is ECO 2 on release 2.0's routed block, made in metal alone: STATUS bit 3 (MATCH_STALL) and the
ID revision 0x02, as the interface description gives them. Every cell, the lanes and every pin stand as in
release 2.0, so the cell name, outline, pins, pin order, obstructions and supply taps are release 2.0's, and
the sections below hold for it unless named here. Its views come from ``make handoff`` into
``build/handoff/dse_top_eco2``, with the text views committed in ``views/dse_top_eco2`` of commit b017cca.

* The abstract is byte for byte release 2.0's. The timing models and constraints are written anew from the
  ECO's layout and parasitics.
* The masks to remake are listed in that commit's ``views/dse_top_eco2/dse_top_masks.tsv``: Metal1 to Metal5
  and Via1 to Via4 (GDS 8/0, 10/0, 30/0, 50/0, 67/0, 19/0, 29/0, 49/0 and 66/0). TopVia1, TopMetal1, TopMetal2
  and every layer below Metal1 are unchanged.
* 15 of the top's 560 spare cells are used; the spare-cell table marks them in its ``use`` column. One spare
  flop of group 24, on ``clk``, now holds MATCH_STALL, and its chain keeps its order and length, so the scan
  chains of release 2.0 hold.
* Software tells the releases apart by ID: 0x4453_4501 in release 2.0 and 0x4453_4502 in release 2.1.
* Sign-off reads +0.673 ns of setup at slow and +0.141 ns of hold at fast, in func and shift. The mean
  ``clk`` arrival at the top's registers is 2.486, 1.574 and 1.069 ns at slow, typ and fast, and their
  skew 0.188 ns at slow, since the flag's wire along the spine couples onto clock trunk wires; the port
  registers stand up to 0.093 ns from the mean (limit 0.5 ns).
* Power at the peak workload is 162.7 mW. The drops and tap currents stay within 0.1 mV and 0.03 mA of
  release 2.0's in the tables below (VDD 0.591% and VSS 0.550% for both levels at 1.25 times peak).

Release 2.0
===========

Release 2.0 is a new base revision of the block, with the same function, cell name, pins, pin order and
outline as release 1.1. EXPR_ENABLE (word address 0x0008, see the interface description) is now part of
the RTL, both levels carry spare cells (see Spare cells), the clock trunks route on a double-spacing rule,
and hold is repaired in both modes. The views come from ``make handoff`` into ``build/handoff/dse_top``,
with the text views committed in ``views/dse_top``. For integration it changes the following against
release 1.0's figures in the sections below. Release 1.1's own changes are in the release notes.

* Both abstracts keep release 1.0's outline, pins, their order and obstructions. Only the antenna figures
  differ, at 489 pins of the block and 83 of the lane, since the wiring behind the pins was laid anew.
* Every lane chain holds 1153 flops, the fourth 1154, with its eight spare flops. Top chains 16 and 17
  hold 1317 and 1318 flops on ``clk``, and chain 18 holds 89 on ``reg_clk``. Filling the longest chain
  takes 1318 shift cycles.
* The mean ``clk`` arrival at the top's registers is 2.419 ns at slow, 1.534 ns at typ and 1.044 ns at
  fast (release 1.0: 2.714, 1.696 and 1.136 ns), and the port registers stand up to 0.057, 0.036 and
  0.025 ns from it (limit 0.5 ns). Their ``clk`` skew is 0.130 ns at slow (release 1.0: 0.185 ns). The
  mean ``reg_clk`` arrival is 0.292, 0.191 and 0.130 ns.
* Sign-off reads +0.676 ns of setup at slow inside the block and +0.146 ns of hold at fast, the same in
  func and shift.
* The timing models' hold arcs at ``pass_in`` carry a guard (see Timing models), so that they never read
  more hold slack there than flat timing.
* Power at the peak workload is 162.7 mW.

Outline and orientation
=======================

The origin is the south-west corner of the die, and the block is drawn at orientation R0, with the
capture bus entering on the north edge. The lanes are hardened once and placed four times.

==========================  ==================================================================
Item                        Value
==========================  ==================================================================
die                         4018.08 x 2509.92 um (1.601:1), 10.085 mm2
core margin                 3.84 um in x, 3.78 um in y
u_lane0, u_lane1            north row at y = 1326.78 um, x = 3.84 and 2028.96 um, R0 and MY
u_lane2, u_lane3            south row at y = 3.78 um, x = 3.84 and 2028.96 um, MX and R180
lane outline                1985.28 x 1179.36 um
central channel             x = 1989.12 to 2028.96 um (39.84 um), no rows
spine                       y = 1183.14 to 1326.78 um (143.64 um)
rows                        36 rows of CoreSite (0.48 x 3.78 um) in the spine only, from
                            y = 1186.92 to 1323.00 um and x = 3.84 to 4014.24 um, the first
                            (south) row flipped
==========================  ==================================================================

The routing tracks are those of the kit's platform. Each layer has tracks in both directions, and the
first track lies one offset from the origin.

=================  =====================  =====================  ====================================
Layer              x tracks               y tracks               Use in the block
=================  =====================  =====================  ====================================
Metal1             0.48 um from 0.48 um   0.42 um from 0.42 um   cell rails
Metal2 to Metal5   0.48 um from 0.48 um   0.42 um from 0.42 um   signals
TopMetal1          2.28 um from 1.46 um   2.28 um from 1.46 um   signals and vertical supply straps
TopMetal2          4.00 um from 2.00 um   4.00 um from 2.00 um   horizontal supply straps and taps
=================  =====================  =====================  ====================================

Pins
====

All signal pins sit on the die edge. The tables in ``views/dse_top/pins`` give each pin's centre along
its edge, its layer, its width along the edge and its depth into the die, and the neighbours should take
the order from them.

=====  ===========================================  =====================  ===========================
Edge   Ports                                        Layers                 Span
=====  ===========================================  =====================  ===========================
north  ``pass_in[143:0]``                           40 Metal2, 40 Metal4,  x = 1700.06 to 2315.66 um
                                                    64 TopMetal1
south  ``pass_out[143:0]``                          as north               x = 1700.06 to 2315.66 um
west   ``mem_*`` and ``match_*`` (132 pins)         89 Metal3, 43 Metal5   y = 1203.72 to 1308.72 um
east   ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``,  80 Metal3, 47 Metal5   y = 1193.64 to 1316.28 um
       ``reg_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (127 pins)
=====  ===========================================  =====================  ===========================

Metal2 to Metal5 pins are 0.2 um wide and 0.72 um deep, and TopMetal1 pins are 1.64 um square.

The capture bus runs straight through the block. Bit i of ``pass_out`` lies at the same x and on the
same layer as bit i of ``pass_in``, for all 144 bits, so the acquisition front end and the memory
controller can use one bit order.

* Bits 0 to 31 are on TopMetal1 over the corridor band of the western lanes, on one track in four
  (9.12 um), from x = 1700.06 to 1982.78 um.
* Bits 32 to 111 are in the central channel in 40 columns from x = 1990.08 to 2028.00 um. Each column
  holds an even bit on Metal2 and the next odd bit on Metal4, one above the other.
* Bits 112 to 143 are on TopMetal1 over the corridor band of the eastern lanes, from x = 2032.94 to
  2315.66 um.

The side pins lie within the spine, 10 um clear of the lanes, where the pin placer put them for release
1.0. From release 2.0 the floorplan places each at the height and layer of its row in the committed pin
tables, so that a new netlist cannot move them. Bus bits do not follow their index along the west and
east edges, and up to two pins share a y position, one on Metal3 and one on Metal5.

The lane's pins are listed in ``views/dse_lane/pins`` in the lane's coordinates at R0. All 228 lie on
its south edge on Metal2, from x = 406.08 to 1581.12 um. Its supply pins are 44 TopMetal1 straps over
its full height.

Supply
======

The supply enters only at five taps per rail on TopMetal2, where the chip's core rings cross the north
and south edges. At each tap the outer rail's pin runs 40 um from the die edge into its edge strap, and
the inner rail's pin is a 14 um pad on the die edge over a TopMetal1 strap, which it joins by TopVia2
cuts. The sign-off's IR analysis fed each pin over its whole shape, so the ring should land on each pin
over its full width.

The currents below are at the power of the peak workload, 162.7 mW for the block with 34.35 mW in each
lane, which is 135.5 mA a rail at 1.2 V (release 2.0). The sign-off run takes this power over the workload's
throughput window, where every lane searches at full rate. ``make power-results`` reads each tap's
current from the sign-off run's static solution, as the current in the grid segments that leave the
pin, and the five taps of each rail add up to the load within 0.01 mA.

=====  =====  ==========  =====  ===========  =====  =============  ====================
Rail   Edge   x (um)      Width  Depth        Pin    At peak (mA)   At 1.25 times (mA)
=====  =====  ==========  =====  ===========  =====  =============  ====================
VDD    north  406.78      12     40           outer  46.23          57.79
VDD    south  1180.58     12     14           pad    12.46          15.57
VDD    north  1996.04     12     40           outer  17.99          22.48
VDD    south  2837.50     12     14           pad    12.43          15.54
VDD    north  3611.30     12     40           outer  46.43          58.04
VSS    north  386.78      12     14           pad    11.30          14.13
VSS    south  1205.40     12     40           outer  52.90          66.13
VSS    north  2016.04     12     14           pad    7.43           9.29
VSS    south  2812.70     12     40           outer  52.65          65.81
VSS    north  3631.30     12     14           pad    11.26          14.07
=====  =====  ==========  =====  ===========  =====  =============  ====================

Note that the outer pins carry most of the current, since they join their edge strap directly. The two
south VSS pins carry about 66 mA each at 1.25 times peak power, well above the 40 mA for which their
landings were sized (the specification, Power and supply taps). The landings still hold with margin.
The bar for current density is 70% of the technology LEF's limit at 125 C, and at 1.25 times peak
power:

* the top's worst TopMetal1 strap and worst TopVia2 array both lie at the south VSS tap at
  x = 1205.40 um, at 38.4% and 13.4% of the bar
* its worst TopMetal2 shape is the VSS edge strap beside the south VSS tap at x = 2812.70 um, at 13.8%
  of the bar

The current density check does not judge the pins themselves, since the analysis holds each pin at the
supply over its whole shape. A 12 um TopMetal2 pin carries 134 mA at the bar, so at 1.25 times peak
the south VSS pins stand at 49% of it and the north corner VDD pins, with 58.0 mA, at 43%.

The static drop at the same power is given below, in mV at peak and in percent of the 1.20 V supply at
1.25 times peak. The limits are the shares of each level in the specification (Power and supply
taps), scaled to 1.25 times peak. The drop at the lane pins comes from a second solve of the top's grid
in ``make power-results``, with the sign-off run's cell power.

=========================  ========  ========  ===========  ===========  ===========
Level                      VDD at    VSS at    VDD at       VSS at       Limit at
                           peak      peak      1.25 times   1.25 times   1.25 times
                           (mV)      (mV)      (%)          (%)          (%)
=========================  ========  ========  ===========  ===========  ===========
Lane, own grid             0.964     0.896     0.100        0.093        0.50
Top, worst cell            5.76      6.20      0.600        0.646        1.50
Top, at the lane pins      4.713     4.387     0.491        0.457        1.50
Lane pins plus lane        5.677     5.283     0.591        0.550        2.00
=========================  ========  ========  ===========  ===========  ===========

The top's worst cells lie in the middle of the spine, farthest from every tap: the ``pass_out`` output
buffer ``output450`` at (2016.94, 1201.55) on VDD and the hold buffer ``hold5985`` at (1873.4, 1190.91)
on VSS. The worst lane pins are those of ``u_lane2`` on VDD and of ``u_lane0`` on VSS. The figures are
release 2.0's, from ``make power-results`` on the sign-off runs of its layouts.

Routing over the block
======================

TopMetal2 carries power only. Inside the block it holds a 20 um strap pair along each of the north and
south edges, 6 um apart and 20 um inside the die edge, and 10 um straps of alternate rails every 30 um
between them, all running east to west over nearly the full width. The block routes signals on Metal2
to TopMetal1 over the whole die, and each lane obstructs Metal1 to Metal5 over its outline and holds
TopMetal1 supply straps. The parent must therefore route nothing over the block on any layer, and its
TopMetal2 may touch the block only at the ten tap pins.

The abstract closes Metal1 to TopMetal1 with one obstruction each over the whole outline. On TopMetal2
it holds only the block's own shapes, in 98 rectangles that cover every strap and tap pin of the final
DEF and also close the 6 um space inside each edge pair and the spaces within each tap. It leaves
these parts of TopMetal2 open:

* the 20 um gaps between the 10 um straps, and the gaps of 13.96 um and 43.96 um between the inner
  straps and the south and north edge pairs
* the 20 um band between each edge pair and the die edge, outside the taps
* the ends beyond the straps, 26.58 um or more from the west and east edges

A router that reads only the abstract can place TopMetal2 wires in those gaps. The chip must keep its
TopMetal2 out of them with a routing blockage of its own over the block, outside the tap pins. The
block's DRC and its TopMetal2 wide-spacing check saw only the block's own straps, and a wire that runs
in a gap beside the straps must keep 5 um to them under the kit's TM2.bR.

Fill and density
================

The block's GDS carries its own fill and meets the kit's density rules inside its outline, lanes included.
Its rows hold decaps and plain fillers, and metal fill tiles on datatype 22 cover Metal1 to Metal5 and
TopMetal1 wherever the routes leave room. Activ, GatPoly and TopMetal2 meet their minimums without fill
and carry none. The specification gives the tiles, spacings and densities.

The chip's own fill must leave the outline alone, because the density rules already hold there and the
block is signed off as delivered. Over the block the chip should therefore draw:

* NoMetFiller (160/0) over the whole outline, which keeps every metal filler out
* Activ no-fill (1/23) over the whole outline
* GatPoly no-fill (5/23) in pieces of at most 400 x 400 um, since the kit allows no larger GatPoly
  no-fill shape (GFil.i)

Clocks
======

=========  ===========  ============  =============================================
Clock      Port         func          shift
=========  ===========  ============  =============================================
clk        ``clk``      7.5 ns        40 ns
reg_clk    ``reg_clk``  25 ns         40 ns, asynchronous to ``clk`` in both modes
=========  ===========  ============  =============================================

The block's trees start at its clock ports. The table gives the insertion delay from each port in mode
func, and mode shift has the same trees, with the same arrivals. The first two columns are the sign-off
run's, which counts only the registers of the top level. The last two come from the clock report of
the run of record, which times both levels together with each lane's netlist and parasitics under its
instance. There the lanes' registers and SRAM clock pins are reached through the top's tree and then
the lane tree.

=========  ======  ==============  ==================  =====================  =====================
Clock      Corner  Top registers,  Port registers,     Lane sinks, flat,      Skew over both levels
                   mean (ns)       off the mean (ns)   min to max (ns)        (ns)
=========  ======  ==============  ==================  =====================  =====================
clk        slow    2.714           0.118               2.287 to 2.745         0.544
clk        typ     1.696           0.074               1.496 to 1.748         0.275
clk        fast    1.136           0.049               1.051 to 1.208         0.156
reg_clk    slow    0.377           0.006               no lane registers      0.010
reg_clk    typ     0.241           0.003               no lane registers      0.006
reg_clk    fast    0.166           0.002               no lane registers      0.004
=========  ======  ==============  ==================  =====================  =====================

Each lane's ``clk`` pin is reached at 1.101 to 1.131 ns at slow, 0.715 to 0.727 ns at typ and 0.505 to
0.510 ns at fast. The early end of the skew over both levels is a transition bank clock pin of
``u_lane1`` at every corner. The lane alone, from its ``clk`` pin, gave a mean insertion delay of
1.447 ns at slow, 0.928 ns at typ and 0.632 ns at fast in its sign-off run.

Resets
======

Both resets are active low and asynchronous at the ports. Each passes through a reset synchronizer in
the block, so every register of its domain enters and leaves reset on the second rising edge of its
clock after the port changes. Both clocks must run while either reset is asserted. At other times
``reg_clk`` may stop, and an access completes once it runs again.

=============  ===========  ===================  ==================================================
Reset          Domain       Minimum low time     Note
=============  ===========  ===================  ==================================================
``rst_n``      clk          16 cycles, 120 ns    ``mem_ready`` then stays low until a START
``reg_rst_n``  reg_clk      12 cycles, 300 ns    the host must drop ``reg_req`` while it is low
=============  ===========  ===================  ==================================================

With ``clk`` at 8.333 ns the 16 cycles of ``rst_n`` are 133 ns.

The resets need no order of release. Either can be asserted alone, and a register request raised in the
first cycle after either release completes normally. ``rst_n`` does not stop the capture bus, whose two
stages have no reset, and the table contents survive it. In test mode both port resets reach the
registers directly.

Port budgets
============

The block was closed with the budgets below in mode func. They count from the mean clock arrival at
the block's port registers (the top registers column under Clocks), so the parent registers on these
paths should be clocked at that arrival. All inputs are taken as driven by ``sg13g2_buf_4``, and the
parent should drive each input at least as strongly. The loads are those the block drives at its
outputs.

==========================  ==========  ===========  ===============  ==========  ===========
Ports                       Edge        Clock        Delay, in / out  Min delay   Load
==========================  ==========  ===========  ===============  ==========  ===========
``mem_*``                   west        clk          3.7 / 3.7 ns     0 ns        20 fF
``match_*``                 west        clk          3.3 / 3.3 ns     0 ns        20 fF
``pass_in``                 north       clk          4.5 ns           0 ns
``pass_out``                south       clk          4.5 ns           0 ns        50 fF
``reg_*``                   east        reg_clk      10 / 10 ns       0 ns        20 fF
``scan_in``, ``scan_out``   east        clk or       one period of    n/a         20 fF
                                        reg_clk      the chain's
                                                     clock (bound)
``rst_n``                   east        none         7.5 ns bound     n/a
``reg_rst_n``               east        none         25 ns bound      n/a
==========================  ==========  ===========  ===============  ==========  ===========

In mode shift all ports have 10 ns in and out against the 40 ns scan clock, and ``pass_out`` keeps its
50 fF. The delay figure is the time that the parent logic takes outside the pin, and the parent must
meet it. Both ends of the capture bus are distant neighbours, and the block leaves 2.75 ns
of the cycle for the wire from each pin to its stage.

The outputs ``mem_ready``, ``match_valid``, ``match_data``, ``reg_ack`` and ``reg_rdata`` come from
registers, and ``pass_out`` from the second capture bus stage. The scan and reset bounds are the time
from the pin to the first register, with no clock latency counted.

Inside the block, every lane port but ``clk`` has half the period outside it, 3.75 ns in and out with
``clk`` at 7.5 ns and 10 ns in shift, since both sides of the lane boundary are registered at the pin.
The lane's timing models and constraints in the hand-off views carry these budgets.

Scan
====

The block has 19 chains of mux-D scan flops, one clock domain a chain. Mode shift holds ``scan_en`` and
``test_mode`` at 1 and mode func at 0, and both are held by case analysis, so the switch between shift
and capture is not timed. The tester must let ``scan_en`` settle before the capture edge. Capture runs
at the functional clock.

=================  ========  ==========  ==========  ==========================================
Chains             Clock     Release     Release     Contents
                             1.0         2.0
=================  ========  ==========  ==========  ==========================================
0 to 15            clk       1145, or    1153, or    chain c of lane l is chain 4l + c, the
                             1146 for    1154 for    fourth of each lane one flop longer
                             4l + 3      4l + 3
16 and 17          clk       1296 and    1317 and    the top's ``clk`` flops, split between the
                             1297        1318        two by position from west to east
18                 reg_clk   87          89          the top's ``reg_clk`` flops
=================  ========  ==========  ==========  ==========================================

The release 1.0 lengths come from the scan shift check of the run of record on the final netlists. In
release 1.1 chain 17 also holds the four EXPR_ENABLE flops after ``u_merge.entry_q[166]`` and has 1301
flops, from the same check on the ECO's final netlist. Release 2.0 carries EXPR_ENABLE in the RTL and
adds the spare flops (see Spare cells): eight to each lane chain, 38 to chains 16 and 17 and two to
chain 18. Its lengths come from the scan shift check of the release run on both levels' final netlists. Filling the longest chain takes 1297 shift cycles in release 1.0, 1301 in release 1.1 and 1318
in release 2.0. The SRAMs' BIST pins are tied inactive, and no chain passes through an SRAM.

Spare cells
===========

Release 2.0 carries the spare groups of the specification (Spare cells) at both levels, so that a small
fix after mask release can be made in metal alone. Each lane has 32 groups, on a grid of eight columns
and four rows over its standard-cell rows. The top has 40 groups in the spine: 24 spread evenly along
it, and six beside ``u_merge``, four beside ``u_config``, four beside ``u_feed`` and two beside
``u_regs``. Every group lies on two rows, clear of the SRAM halos and of the rows' keep-out around the
lanes, and no cell of the logic lies more than 200 um from a group.

Every spare cell is named ``spare_NN_`` after its group number NN. A group's three tielo cells
``spare_NN_tielo_0`` to ``spare_NN_tielo_2`` drive the nets ``spare_NN_low_0`` to ``spare_NN_low_2``,
with 8, 8 and 7 of its 23 low pins, and its tiehi ``spare_NN_tiehi`` drives ``spare_NN_high`` to the
flop's reset, so no tie drives more than the library's fanout limit of 8. The hand-off views hold a table
of each level's spare cells, ``views/dse_lane/dse_lane_spares.tsv`` and
``views/dse_top/dse_top_spares.tsv``, which ``make handoff`` writes from the final DEFs into
``build/handoff``. It gives each cell's instance, master, group, the clock port that reaches a spare
flop, and its place in um. Every spare flop of the lane is on ``clk``. At the top the flops of the two
groups beside ``u_regs`` are on ``reg_clk`` in chain 18, and all others on ``clk`` in chains 16 and 17.

A metal-only change uses the spares as follows.

* It may change Metal1 to Metal5 and Via1 to Via4 in the lane, and Metal1 to TopMetal1 and Via1 to
  TopVia1 at the top. Nothing below Metal1 changes, Cont included, and TopMetal2 carries only the
  top's supply.
* A spare gate input is cut from its low tie and joined to its new net. An input that must stay at 1
  joins the group's high tie, whose loads must stay within 8.
* A spare flop takes its new data on D and, where it needs a reset, the reset of its domain on RESET_B.
  Its clock, SCE and SCD stay as they are, and Q keeps driving the next flop's SCD beside any new
  loads. Every chain then keeps its order and length.
* A register on ``reg_clk`` must use one of the two flops beside ``u_regs``, and a register on ``clk``
  any other.

The lane's outline is release 1.0's. Up to release 2.1 its core followed from the function's cells and
macros at 52% at the floorplan, before any spare cell exists. From release 3.0 the floorplan sets that
core and stops unless the netlist starts at 52% to the nearest percent (51.93% at 7.5 ns). The release
run's ``make signoff-floorplan`` gives the final utilization. The lane has 512 spare cells and the top 640.

=========================  ================  ======================  ======================
Level                      At the floorplan  Final, with spares      Final, without spares
=========================  ================  ======================  ======================
Lane core                  52.0%             54.6%                   54.3%
Top rows                   n/a               56.4%                   55.0%
=========================  ================  ======================  ======================

Timing models
=============

The Liberty models in the hand-off views cover the slow, typical and fast corners in both modes. The
block has one set a mode, ``dse_top_CORNER.lib`` for func and ``dse_top_shift_CORNER.lib`` for shift,
which differ only in the setup arcs of ``rst_n`` and ``reg_rst_n``: in func each reaches only its
synchronizer, in shift test mode takes it to the reset pin of every register. The lane's models serve
both modes. A model's reset arc holds the clock latency inside the block, so the parent must time the
reset bounds on the hand-off netlists. The models are written from the final layout with its extracted
parasitics. They give arcs at the ports only, so they leave out:

* the paths between registers inside the block, and the crossing between ``clk`` and ``reg_clk``,
  which the block sign-off times
* ``scan_en`` and ``test_mode``, which each mode holds by case analysis
* the effect of static IR drop, since each corner is at its nominal supply
* power

The models hold clock-to-output delays without derates, so the parent must apply the 5% derates of the
sign-off constraints to them.

The model check compares each model with flat timing of its routed netlist in both modes at the slow,
typical and fast corners, port group by port group, under the same port constraints. Those constraints take
the budgets against the clock at the port, because a model has no register pin to refer to, so the figures
are not sign-off slack. In release 2.0 every group of the lane agreed within 1.9 ps, and every group of the
top within 6.6 ps except the pass-through inputs:

=====  ======  ==========  ==========  ===================
Check  Corner  Flat (ns)   Model (ns)  Model less flat (ps)
=====  ======  ==========  ==========  ===================
setup  slow    +4.039      +3.993      -46.3
setup  fast    +3.790      +3.756      -34.2
hold   slow    -1.529      -1.547      -18.1
hold   fast    -0.667      -0.675      -7.5
=====  ======  ==========  ==========  ===================

A Liberty model gives each input one lumped capacitance, so the driving cell at ``pass_in`` sees the
whole bus wire to the first stage in the spine as one load, and reads up to 34 ps longer into it than into
the resistive wire. That makes the model's setup slack there pessimistic, and its hold slack optimistic by
up to 48.8 ps at a channel bit at slow. Hand-off therefore compares the unguarded model with flat timing
pin by pin at every mode and corner, and adds the largest excess to the hold arcs of every ``pass_in``
pin: 49 ps at slow, 41 ps at typ and 31 ps at fast. The models above carry that guard, so their hold
slack at ``pass_in`` is at most flat timing's, and 18.1 ps less at slow at the worst pin of the group.
Release 1.0's model, without the guard, read up to 11.9 ps more hold slack than flat timing there. In
shift the scan ports and the resets agreed within 6.6 ps. In func they carry only a bound with no end point
that a model holds, and were not compared.

Not checked at the block
========================

The block's sign-off passed at both levels, but some checks are left to the chip.

* The SRAMs are black boxes of the kit in DRC and LVS, so their insides were not checked. The top's
  run left the insides of the lanes to the lane run, which checked the lane's layout with the
  SRAMs as black boxes there too.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, without the scan outputs, which the
  scan shift check covers instead.
* The crossing check looked at structure only, and the testbench covers the handshake's behaviour.

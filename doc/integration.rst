=================================
Bentbill-DSE integration notes
=================================

Bentbill-DSE is a hard block of 4018.08 x 2509.92 um that the chip places as one macro. It holds four
copies of the lane partition ``dse_lane`` around a spine that runs east to west, and carries the
acquisition front end's 144-bit capture bus from its north edge to its south edge through two register
stages. The ports and registers are specified in the interface description, and the behaviour in the
specification.

The figures come from the final layouts of commit a3f3342, unless a paragraph names another run:

* the outline, rows, tracks and straps from the final DEF of each level (``make top-route`` and
  ``make lane-final``)
* the pins from the tables that ``make pin-order`` writes from those DEFs, committed in
  ``views/dse_top/pins`` and ``views/dse_lane/pins``, where ``make pin-order-check`` holds them to the
  final layouts
* the currents, drops, clock arrivals and chain lengths from ``make signoff`` on a clean checkout of
  a3f3342, with the top's ``--record`` run on the same layout (the top-level sign-off record)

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

The side pins were placed by the pin placer within the spine, 10 um clear of the lanes. Bus bits do not
follow their index along the west and east edges, and up to two pins share a y position, one on Metal3
and one on Metal5.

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

The currents below are at the power of the peak workload (105.4 mW, 87.8 mA a rail at 1.2 V). We took
them from the sign-off run's static solution (its VDD and VSS current maps), as the sum of the currents
in the grid elements that leave each pin. The power integrity record gives the figures of record.

=====  =====  ==========  =====  ===========  =====  =============  ====================
Rail   Edge   x (um)      Width  Depth        Pin    Current (mA)   At 1.25 times (mA)
=====  =====  ==========  =====  ===========  =====  =============  ====================
VDD    north  406.78      12     40           outer  30.0           37.5
VDD    south  1180.58     12     14           pad    8.1            10.1
VDD    north  1996.04     12     40           outer  11.7           14.6
VDD    south  2837.50     12     14           pad    8.0            10.1
VDD    north  3611.30     12     40           outer  30.0           37.5
VSS    north  386.78      12     14           pad    7.3            9.2
VSS    south  1205.40     12     40           outer  34.3           42.9
VSS    north  2016.04     12     14           pad    4.8            6.1
VSS    south  2812.70     12     40           outer  34.1           42.6
VSS    north  3631.30     12     14           pad    7.3            9.1
=====  =====  ==========  =====  ===========  =====  =============  ====================

Note that the outer pins carry most of the current, since they join their edge strap directly. The
two south VSS pins carry 42.9 mA at 1.25 times peak power, more than the 40 mA that the south landings
were sized for. They join their strap on TopMetal2 with no via, and their 12 um of width allows 134 mA
at 70% of the technology LEF's limit. The same sign-off run gave a static drop of 0.35% on VDD and
0.39% on VSS at that power, against the top's share of 1.2% in the specification.

TopMetal2 carries power only. Inside the block it holds a 20 um strap pair along each of the north and
south edges and 10 um straps of alternate rails every 30 um between them, all running east to west over
nearly the full width. The block routes signals on Metal2 to TopMetal1 over the whole die, and each lane
obstructs Metal1 to Metal5 over its outline and holds TopMetal1 supply straps. The parent must
therefore route nothing over the block, on any layer, and its TopMetal2 may touch the block only at
the ten tap pins. The block's abstract in the hand-off views gives the obstructions by layer.

Clocks
======

=========  ===========  ============  =============================================
Clock      Port         func          shift
=========  ===========  ============  =============================================
clk        ``clk``      8.333 ns      40 ns
reg_clk    ``reg_clk``  25 ns         40 ns, asynchronous to ``clk`` in both modes
=========  ===========  ============  =============================================

The block's trees start at its clock ports. The table gives the insertion delay from each port to the
registers in mode func, and mode shift has the same trees. The sign-off figures count only the
registers of the top level. The lanes' registers are reached through the top's tree and then the lane tree.

=========  ======  ==============  ==================  =====================  =====================
Clock      Corner  Top registers,  Port registers,     Lane registers, flat   Skew over both levels
                   mean (ns)       off the mean (ns)
=========  ======  ==============  ==================  =====================  =====================
clk        slow    2.550           0.082               see clock tree record  see clock tree record
clk        typ     1.612           0.050               see clock tree record  see clock tree record
clk        fast    1.098           0.030               see clock tree record  see clock tree record
reg_clk    slow    0.440           0.005               no lane registers      see clock tree record
reg_clk    typ     0.282           0.004               no lane registers      see clock tree record
reg_clk    fast    0.196           0.003               no lane registers      see clock tree record
=========  ======  ==============  ==================  =====================  =====================

The lane alone, from its ``clk`` pin, gave a mean insertion delay of 1.418 ns at slow, 0.902 ns at
typ and 0.608 ns at fast in its sign-off run.

Resets
======

Both resets are active low and asynchronous at the ports. Each passes through a reset synchronizer in
the block, so every register of its domain enters and leaves reset on the second rising edge of its
clock after the port changes. Both clocks must run while either reset is asserted.

=============  ===========  ===================  ==================================================
Reset          Domain       Minimum low time     Note
=============  ===========  ===================  ==================================================
``rst_n``      clk          16 cycles, 133 ns    ``mem_ready`` then stays low until a START
``reg_rst_n``  reg_clk      12 cycles, 300 ns    the host must drop ``reg_req`` while it is low
=============  ===========  ===================  ==================================================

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
``rst_n``                   east        none         8.333 ns bound   n/a
``reg_rst_n``               east        none         25 ns bound      n/a
==========================  ==========  ===========  ===============  ==========  ===========

In mode shift all ports have 10 ns in and out against the 40 ns scan clock, and ``pass_out`` keeps its
50 fF. The delay figure is the time that the parent logic takes outside the pin, and the parent must
meet it. Both ends of the capture bus are distant neighbours, and the block leaves 3.58 ns
of the cycle for the wire from each pin to its stage.

The outputs ``mem_ready``, ``match_valid``, ``match_data``, ``reg_ack`` and ``reg_rdata`` come from
registers, and ``pass_out`` from the second capture bus stage. The scan and reset bounds are the time
from the pin to the first register, with no clock latency counted.

Scan
====

The block has 19 chains of mux-D scan flops, one clock domain a chain. Mode shift holds ``scan_en`` and
``test_mode`` at 1 and mode func at 0, and both are held by case analysis, so the switch between shift
and capture is not timed. The tester must let ``scan_en`` settle before the capture edge. Capture runs
at the functional clock.

=================  ========  =========  ==================================================
Chains             Clock     Length     Contents
=================  ========  =========  ==================================================
0 to 15            clk       1145, or   chain c of lane l is chain 4l + c, the fourth of
                             1146 for   each lane one flop longer
                             4l + 3
16 and 17          clk       1296 and   the top's ``clk`` flops, split between the two
                             1297       by position from west to east
18                 reg_clk   87         the top's ``reg_clk`` flops
=================  ========  =========  ==================================================

The lengths come from the scan shift check of ``make signoff`` on the final netlists, which shifts a
pattern through each chain. Filling the longest chain takes 1297 shift cycles. The SRAMs' BIST pins
are tied inactive, and no chain passes through an SRAM.

Timing models
=============

The Liberty models in the hand-off views cover the slow, typical and fast corners in mode func, and
are written from the final layout with its extracted parasitics. They give arcs at the ports only, so
they leave out:

* the paths between registers inside the block, and the crossing between ``clk`` and ``reg_clk``,
  which the block sign-off times
* mode shift, whose ports the parent times against the 10 ns budgets above
* the effect of static IR drop, since each corner is at its nominal supply

The hand-off record compares the models with flat timing of the same ports.

Not checked at the block
========================

The block's sign-off passed at both levels, but some checks are left to the chip.

* Metal and active fill and density were not checked. The chip's fill must cover the block.
* The SRAMs are black boxes of the kit in DRC and LVS, so their insides were not checked. The top's
  run left the insides of the lanes to the lane run, which checked the lane's layout with the
  SRAMs as black boxes there too.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, without the scan outputs, which the
  scan shift check covers instead.
* The crossing check looked at structure only, and the testbench covers the handshake's behaviour.

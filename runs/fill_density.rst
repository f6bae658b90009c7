================
Fill and density
================

The top's locked limits hold the block to the kit's density rules, lanes and fill included. A clean
``make signoff`` of 85b76cb failed ``dse_top`` on them, since neither level carried fill:

.. code-block:: text

   dse_top:drc:rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   dse_top:drc:rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
   dse_top:drc:rule/M1Fil.h: 21 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
       800.0 x 800.0 um2 chip area [%]: 25.00' ...
   dse_top:drc: 9 more items fail

Cause and fix
=============

Activ and Metal1 sit in the rows, and the rows were full of plain fillers, which no fill shape may cover.
We put decaps in the rows instead (``decap_8`` and ``decap_4`` first, ``fill_2`` and ``fill_1`` for the
rest). They go in before every detailed route, the routed repair of both levels included, so the router
keeps its wires clear of their Metal1. A fill stage at each level then adds metal fill to a copy of the
final GDS (the specification's section on fill and density gives the tiles and spacings).

* 207ac81 puts the decaps in. The lane's rows hold 68,040 ``decap_8``, 4,712 ``decap_4``, 5,339
  ``fill_2`` and 5,713 ``fill_1`` cells, and the top's 16,817, 2,175, 2,854 and 3,259.
* f08f768 adds the fill stage, which fills Metal1 to Metal5 in the lane and outside the lanes at the top,
  and TopMetal1 over the whole die.
* 7ec28b6 drops tile pairs that come closer than 0.42 um across a narrow obstacle (below).

Densities
=========

Each figure is the fill stage's density pass (``build/*/reports/fill.tsv``) on the layouts of the run
at ffc0b56. The "before" column is the same pass, with nothing to fill, on the layouts of 85b76cb rebuilt
here. It gives release 3.1's layout, and its figures equal the kit's density deck on release 3.1's GDS to
0.01%. Windows are 800 um at 400 um steps.

==========  ================  ================  ================  ================  =====================
Layer       Lane before       Lane after        Block before      Block after       Rule (global; window)
==========  ================  ================  ================  ================  =====================
Activ       32.47 (31.27)     37.63 (34.48)     32.12 (28.70)     37.23 (34.16)     35 to 55; 25 to 65
GatPoly     23.97             25.54             23.57             25.12             at least 15
Metal1      26.42 (24.92)     42.07 (40.82)     26.09 (17.40)     42.22 (40.49)     35 to 60; 25 to 75
Metal2      16.30 (12.21)     41.96 (32.70)     15.57 (6.21)      41.45 (31.62)     35 to 60; 25 to 75
Metal3      19.32 (15.15)     42.46 (33.71)     19.35 (7.17)      41.97 (31.36)     35 to 60; 25 to 75
Metal4      20.01 (15.68)     46.33 (37.43)     19.19 (9.66)      45.90 (36.06)     35 to 60; 25 to 75
Metal5      11.10 (8.55)      50.55 (41.40)     11.95 (3.70)      49.56 (37.32)     35 to 60; 25 to 75
TopMetal1   4.88              4.88              19.76             33.71             at least 25
TopMetal2   none              none              33.49             33.49             at least 25
==========  ================  ================  ================  ================  =====================

Figures are percent, global with the lowest window in parentheses. The highest window of any metal on the
block is 59.02% (Metal5), under the 75% bar. Activ, GatPoly and TopMetal2 meet their rules without fill
and carry none.

Deck runs on the lane
=====================

``signoff run signoff/dse_lane.toml --only drc,lvs`` on the layouts of f08f768 (fill before 7ec28b6):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 634 s
   FAIL  drc          3 of 7 items passed, 1377 s
         fail rule/M2Fil.b: 34 of 'Min. Metal2:filler space = 0.42' at (1124.01, 554.90) in dse_lane, ...
         fail rule/M3Fil.b: 12 of ..., rule/M4Fil.b: 4 of ..., rule/M5Fil.b: 1 of ...

The main deck found nothing, M1.b beside the decaps and MFil.c included. The four items come from the
extra deck. Each free area is tiled from its own corner, so two tiles on both sides of a narrow obstacle
came 0.374 to 0.405 um apart. The stage now drops both tiles of each pair closer than the gap (58 of
199,524 on Metal2). The extra deck's split holding these rules, run again by hand on the new lane GDS,
found no marker in 759 s.

The stage also stops when a tile lies off the 5 nm grid. A copy of the stage without the snap of the
free area to the grid, run on a small layout whose one closed wire ring stands 1 and 3 nm off the grid,
stopped with "1920 corners of Metal2 fill lie off the 5 nm grid". The stage itself passed on the same
layout.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ffc0b56 (build folder empty, about 82 minutes)
gave SIGNOFF PASS on both levels, and all 18 rows of the summary passed. It is a whole run, so the kit's
extra deck ran at both levels. The top's DRC read its GDS with the lanes as black boxes, and its density
deck the whole block:

.. code-block:: text

   dse_lane  PASS  drc    3 of 3 items passed, 1976 s
   dse_lane  PASS  lvs    11 of 11 items passed, 594 s
   SIGNOFF PASS dse_lane: 30 passed; not applicable: frozen, levels, faults, record
   dse_top   PASS  drc    3 of 3 items passed, 2680 s
                   deck pass ran 862 KLayout rules, density
   dse_top   PASS  lvs    10 of 10 items passed, 920 s
                   top/dse_top pass compared 39137 instances, 16422 nets and 549 ports
   SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, faults, record

A plain ``make signoff`` on a clean clone of 5504f7f, which adds the record's figures, then gave SIGNOFF
PASS with the release bars on ``dse_lane`` (31 checks) and ``dse_top`` (32, the record among them), and all
18 summary rows passed, in 85 min 38 s. Its DEFs equal the record run's byte for byte (lane sha256
ef1950813d0b, top e463381883ca). A release run leaves the extra deck out at this size, and the top's DRC
with the density deck took 2717 s.

The extra deck marked two Metal2 areas of 0.061 um2 (M2.d) at (2865.12, 1329.30) and (3505.92, 1329.30)
on the top. Each is the Metal2 pad of a Via2 inside ``u_lane1``, where the lane's own run sees the pad
joined to its wire and finds nothing, so sign-off counts them with the lane. The density deck took about
30 minutes of the top's DRC.

==============================  ================  ================
Figure                          85b76cb (3.1)     ffc0b56
==============================  ================  ================
lane setup, slow (ns)           +0.353            +0.353
lane hold, fast (ns)            +0.132            +0.132
lane power (mW)                 33.34             33.40
top setup, slow (ns)            +0.294            +0.419
top hold, fast (ns)             +0.152            +0.151
block power (mW)                153.27            153.73
flat timing, setup and hold     +0.294, +0.070    +0.352, +0.042
top Metal1 current density      89.7% of bar      80% of bar
lane Metal1 current density     18.0% of bar      23% of bar
==============================  ================  ================

The 85b76cb column is release 3.1's record run, whose layouts 85b76cb rebuilds. The decaps' leakage and
the new routes add 0.06 mW a lane. Flat hold fell to +0.042 ns, still positive with the full uncertainty.

Timing
======

The flow's own final timing (slow setup, fast hold, in ns):

===========  ==================  ==================
Level        85b76cb             ffc0b56
===========  ==================  ==================
lane         +0.357, +0.128      +0.358, +0.129
top          +0.208, +0.154      +0.390, +0.152
===========  ==================  ==================

The top's setup rose because its timing-driven placement moved with the lane's new timing views. Fill lies
in the GDS alone, and no extraction with the fill in was run, so these figures and sign-off's leave out
the capacitance that the fill adds beside each wire.

Not run
=======

* No extraction of either level with its fill, so the fill's effect on timing, skew and the bus
  budgets is not measured.
* The extra deck on the filled block. A release run leaves it out at this size.
* GatPoly and TopMetal2 fill, which the rules do not need.

=====================
Lane placement
=====================

The lane is placed on the plan's floorplan: the four transition banks in two rows facing a shared
loop channel, the capture bank in the south band facing north, the east 300 um kept free of macros
and of the lane's TopMetal1 straps, and every pin on the south edge. Flops are swapped for scan flops
after the floorplan and four chains are stitched by location after the first global placement.

At 16 rules (commit 9476718) the lane placed in a 1915.20 x 1134.00 um core at 53.1% and met the
clock with ideal clocks. The longest paths were the classifier's compare and priority (18 cell
stages from ``u_capture.pair`` to ``u_classify.classes``); the RTL was changed to OR one-hot qualified
classes, which took that path from 26 stages to 18. Feeding each SRAM output straight to its
register, with no buffer, gained about 0.12 ns on both read paths.

At 21 rules (commit d579d49) the core grew to 1977.60 x 1171.80 um at 53.1% with 21,746 cells placed.

===================================== =========== ===========
Figure                                16 rules    21 rules
===================================== =========== ===========
WNS, TNS (ns)                         0.000       0.000
Transition bank DOUT to register (ns) +0.934      +0.986
Capture bank B_DOUT to register (ns)  +0.842      +0.729
Trial global route overflow           0           0
Tightest routing area                 111%        101%
===================================== =========== ===========

The capture bank's read path keeps 0.73 ns with ideal clocks, which covers the 0.15 ns by which its
clock pin must lead its read registers once the tree is built. Not checked at this stage: hold, the
shift mode, clock tree, routing, and the grid's IR drop.

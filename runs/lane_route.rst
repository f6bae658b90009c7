=====================
Lane routed to GDS
=====================

The lane now runs from the placed database through the clock tree, global and detailed routing, an
ECO on extracted wires and the final layout, and its hand-off views are written from that layout. The
whole flow, synthesis included, takes under a minute on eight threads.

Port buffers
------------

The top saw slew violations at ``rec_data``, ``rec_valid`` and ``cfg_rdata``, which the lane drove
from its registers through whatever cell repair had left there. We gave every switching port a buffer
of its own: ``sg13g2_buf_4`` on outputs, ``sg13g2_buf_2`` on inputs and the scan enable, and
``sg13g2_buf_4`` at both ends of each scan chain. Repair sized the first attempt's buffers down to ``sg13g2_buf_1``, so the buffers are
now held, and the nets from the pins to the buffers are kept out of repair. Placement also pulled the
buffers toward their logic, up to 635 um from the pins, which left three antenna violations on port
nets that no diode may join. The buffers are now put back at their pins before legalization and stand
within 24 um of them. The placement check fails when a port net holds anything but its one buffer.

Clock tree
----------

The tree is built at the slow corner with leaves of at most eight pins (the library's fanout limit),
a skew bound of 0.25 ns and a slew aim of 0.15 ns at the clock pins. The capture bank's read port is
clocked ahead of its 32 read registers by delay buffers on their leaf nets, which one round put on
three nets. Repair then runs on the propagated tree at the slow, typical and fast corners together,
with a hold margin of 0.1 ns.

::

    [INFO CTS-0901]  Latency 1168.1 - 1426.4 ps, skew 258.3 ps, largest slew at a register 83.6 ps
    advance: round 1 delayed 3 leaf nets

On the final layout, with extracted wires:

======== =============== ========== =================== ================= ===================
Corner   Latency (ns)    Skew (ns)  Port registers off  Clock slew, max   Capture bank lead
                                    the mean (ns)       (ps)              (ns)
======== =============== ========== =================== ================= ===================
slow     1.165 to 1.526  0.361      0.080               170               0.220
typical  0.732 to 0.942  0.210      0.046               110               0.141
fast     0.481 to 0.617  0.135      0.029               70                0.092
======== =============== ========== =================== ================= ===================

Skew here spans every flop, gated ones included. The lead is the least of the read registers' clock
arrivals less the bank's, and the 0.15 ns that the read path needs holds at the slow corner, where
setup binds.

Routing
-------

Global routing takes Metal2 to Metal5 with adjustments of 0.65, 0.5, 0.15 and 0.15. It closes with
nine gcell edges one track over their adjusted capacity and none short of real tracks, all at the
north-west corner of the capture bank. Adjustments of 0.6 and 0.45 on Metal2 and Metal3 gave 16 such
edges, and more congestion rounds gave the same nine. Antenna repair after global routing left no
violation. Detailed routing closed with no marker, and its own antenna cure added 67 jumpers.

::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    route: 0 router violations, 0 antenna violations, 0 wiring faults

Extraction uses the kit's rules, with capacitance 12% over nominal at the slow corner and 12% under
at the fast one. On the routed database one endpoint missed hold at the fast corner by 4 ps, so the
ECO ran. It added 307 hold buffers to bring every end to its 0.1 ns margin, and routed them clean.

Results
-------

===================================== ============= ============= =============
Figure                                Global route  Routed        After ECO
===================================== ============= ============= =============
Setup, worst slack, slow (ns)         +0.871        +0.081        +0.080
Hold, worst slack, slow (ns)          +0.207        +0.129        +0.381
Hold, worst slack, fast (ns)          +0.102        -0.004        +0.129
Transition bank read slack (ns)       +0.944        +0.940        +0.940
Capture bank read slack (ns)          +0.986        +0.993        +0.993
Router violations                     n/a           0             0
Antenna violations                    0             0             0
===================================== ============= ============= =============

Setup reads 0.8 ns worse once extracted than at global route. The worst path runs from
``u_capture.pair`` through the classifier's compare and priority to ``u_classify.classes``, where
single-drive gates (``sg13g2_nor4_1``, ``sg13g2_nand3_1``) drive 40 to 60 fF of routed wire. The read
registers' later clock, which gives the capture bank its lead, costs that path about 0.16 ns.

Sign-off on this layout (``--record``, figures in ``signoff.csv``) passes every check but mutants,
which caught 23 of 30 against 85% and lies outside the layout. Its own figures:

===================================== ==========
Figure                                Sign-off
===================================== ==========
Setup slack, slow (ns)                +0.077
Hold slack, fast (ns)                 +0.104
Clock latency (ns)                    1.418
Clock skew (ns)                       0.245
Port register skew (ns)               0.162
Clock slew at typical (ps)            73
Router violations                     0
Static IR drop (%)                    0.104
Power, workload (mW)                  20.8
Placed cells                          23,240
Utilization (%)                       54.2
===================================== ==========

Not checked
-----------

- The global route estimate does not carry the corners' capacitance spread, so repair before the ECO
  works on wires lighter than those that sign-off extracts.
- The ECO repairs only ends that fail. It keeps no setup margin beyond what the earlier stages left.
- Flat timing of the top with the lane's SPEF was not run here.

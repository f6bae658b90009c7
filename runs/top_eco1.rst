==========================
ECO 1 on the routed top
==========================

ECO 1 adds the EXPRESSION ENABLE register (``u_config.expr_disable_q[3:0]``) and the record mask of the merge
to release 1.0 as a functional ECO. It runs as a chain of make stages on the released database
``build/dse_top/final/dse_top.odb``, which it never writes, and leaves its own final layout in
``build/dse_top_eco1/final/``. The lanes, the pins and the outline are untouched.

=================== ===================== =====================================================================
Stage               Target                What it does
=================== ===================== =====================================================================
Synthesis           ``eco1-synth``        The patched copy, with the top's script and settings
Plan                ``eco1-plan``         Cones of the changed registers in the patched netlist
Edit                ``eco1-edit``         Cones in, D pins moved, dead gates swept, clock, reset and scan
Placement           ``eco1-place``        Timing-driven placement and repair of new cells, then legalisation
Routing             ``eco1-route``        Incremental global route, detailed route round held wires, antennas,
                                          fill
Repair              ``eco1-repair``       Extraction at every corner, repair of limits and setup, a delay cell
                                          ahead of each end under the hold floor
Proof               ``eco1-equivalence``  Repaired netlist against the synthesized patched copy
Final layout        ``eco1-final``        The release's final stage: database, DEF, netlists, GDS
Reports             ``eco1-timing``,      Timing by mode of both layouts, the comparison with the released
                    ``eco1-check``,       DEF, and the pictures
                    ``eco1-picture``
=================== ===================== =====================================================================

Every cell of the released layout is locked around each detailed placement, whatever its master, and
held by dont_touch while placement and repair run. The stages check after placement, routing and repair
that no such cell has moved or changed its master, and ``eco1-check`` compares every released instance
with the released DEF.

Plan
----

The changed registers are listed in ``eco/expr_enable_registers.txt``: the four new enable flops,
``u_config.rdata_hold[3:0]``, ``u_merge.match_valid_q``, ``u_merge.skid_valid_q``,
``u_merge.match_data_q[31:0]`` and ``u_merge.skid_data_q[31:0]``. The proof at the end shows the list
complete. The plan and the edit print::

    plan: 4 new registers, 70 registers with a new D cone, 184 cone cells to add, 192 new nets, 249 leaves
      (1 ports, 39 register and block pins, 209 reused nets)
    eco: swept 136 dead cells: sg13g2_o21ai_1 76 sg13g2_nor2_1 30 sg13g2_a22oi_1 8 ...
    scan: chain 17 on clk holds 1301 flops, 1297 before, with u_config.expr_disable_q\[0\]$_DFFE_PP0P_, ...
      after u_merge.entry_q\[166\]$_DFFE_PP0P_
    eco plan: 188 cells to add (4 registers, 184 cone cells), 136 cells to sweep, 485 nets to reroute

The four flops are ``sg13g2_sdfrbp_1`` on clk leaves ``clknet_leaf_337_clk``, ``_329_``, ``_327_`` and
``_360_``, each of which drove five or six sinks before, and on the core reset net of the nearest
``u_config`` register. They join top chain 17 (``scan_in[17]`` to ``scan_out[17]``), which grows from
1297 to 1301 flops. The project's scan shift simulation passes all 19 chains of the ECO's final netlist.

Cones back to registers did not route
-------------------------------------

The first plan copied each cone back to register outputs and ports. It added 1212 cells and swept 559,
because the heartbeat compare of the new valid logic pulls in a copy of the 16-entry record select for
bits 61 to 32, while the released select stays for ``match_data_q[63:32]``. The incremental global route
left an overflow of 64,598 tracks at the middle of the spine (1972.8, 1296.0 um), and the detailed route
ended with 169,444 violations. Placing gates on the sites of swept gates with the same register inputs
still left 136,507.

The plan now stops a cone at any routed net that computes the same function. Both netlists are simulated
from the same random register, lane and port values over 16,384 cycles, in blocks with different odds of a
one, and a net of the patched netlist whose values match a routed net is read from that net. The proof
decides. One plan that drew all leaves with shared odds reused, for ``rdata_hold[3:0]``, released nets of
the old read data, which differ from the new only at address 0x0008, and the proof failed on those four
registers. Blocks in which each
leaf draws its own odds removed that match.

Timing of the new valid paths
-----------------------------

The worst paths run from ``u_merge.count_q[3]`` through the released record select, then through the new
flag and heartbeat compare to ``u_merge.skid_valid_q`` and ``match_valid_q``. The released select ends
far from these flops, so the new logic crosses the spine.

- With cells at the mean place of their pins, the routed top missed setup by 11.687 ns at the slow corner,
  and repair left -6.271 ns, setting these ends apart. Wide control nets had pulled the gates of a chain
  evenly across the spine.
- A place weighted by net, without nets of over 12 pins, and timing-driven placement of the new cells
  with estimates of 0.23 fF/um (fitted to release 1.0's extraction, against the platform's 0.173) and the
  lane's resistance gave +0.091 ns in the flow. Sign-off read -0.156 ns, and 2.848 ns of slew (limit
  2.507) at ``eco1_cell_84/A``.
- A repair to 0.3 ns before routing gave +0.341 ns in the flow and -0.047 ns at sign-off. At the end of the
  1.8 mm net of 0.58 pF into ``eco1_cell_84/A``, the flow's timer read 1.18 ns of slew from the flow's
  extraction and 2.78 ns from sign-off's, so the flow's extraction gives long nets too little resistance.
- Estimates now keep the platform's resistance, which is 3.5 times the lane's, with the repair to 0.3 ns
  before routing. On the route before the held wires, the flow read +0.461 ns and sign-off +0.355 ns,
  with no slew over its limit.

Two attempts did not help and were dropped. Holding every unchanged net under dont_touch during the
detailed route changed nothing (2303 nets rerouted, 49 clock nets among them), and a wire length limit of
300 um in the repair before routing buffered 1745 nets of the whole top with 4462 buffers.

Results
-------

The figures below come from ``make eco1`` at 58b8845 (the flow of the held-wire route described under
"Rerouted nets") and from the whole sign-off run of the ECO level on that layout, ``make signoff
SIGNOFF_FLAGS=--record`` on the build of 67f3a70.

The routed ECO read 0.132 ns of hold at the fast corner on the output port ``mem_ready``, under the floor
of 0.14 ns, so the repair stage ran one round. It put a delay cell (``sg13g2_dlygate4sd1_1``) ahead of the
released port buffer ``output344``, which keeps its master and place, brought ten loads back under the
cap margin with buffers, and routed the 29 nets it changed round held wires. Timing from each final
layout's own extraction, top alone (``make eco1-timing``), in ns:

========= ========= ================ ================ ================ ================
Mode      Corner    Setup, 1.0       Setup, ECO 1     Hold, 1.0        Hold, ECO 1
========= ========= ================ ================ ================ ================
func      slow      +1.301           +0.296           +0.437           +0.430
func      typ       +2.396           +2.268           +0.257           +0.253
func      fast      +2.809           +2.789           +0.150           +0.147
shift     slow      +4.403           +3.570           +0.437           +0.281
shift     typ       +6.621           +6.114           +0.252           +0.170
shift     fast      +7.853           +7.529           +0.134           +0.101
========= ========= ================ ================ ================ ================

The shift hold at the fast corner is that of ``scan_out[17]``, the output of the chain that the new flops
joined, against the clock arrival at the port's reference register ``u_merge.count_q[3]``. The repair
stage times mode func only, so it left that end above zero and below the floor. Sign-off, which bounds the
scan ports by its own rules, read +0.135 ns of hold over all modes.

=========================================== ================ ================
Figure                                      Release 1.0      ECO 1
=========================================== ================ ================
Sign-off setup slack, all modes (ns)        +1.250           +0.127
Sign-off hold slack, all modes (ns)         +0.134           +0.135
Cells, fill aside                           14285            14926
Cell area, sign-off (um2)                   287,893          295,085
Wire length, sign-off (um)                  2,285,040        2,405,360
clk mean arrival at the top's flops, slow   2.714            3.038
clk skew at the top's flops, slow (ns)      0.185            0.392
Port registers from the mean, slow (ns)     0.118            0.197
clk tree nets, capacitance at fast (pF)     8.086            9.273
=========================================== ================ ================

The clock arrivals come from the clock report on each level's sign-off netlist and extraction, the port
register figure from sign-off's ``clocks`` check (limit 0.5 ns), and the capacitance is the sum over the
``clknet`` nets in each final stage's fast extraction.

The ECO's changes against the released layout, by the DEF comparison:

- Added 777 cells: the 4 flops, 152 of the 184 copied gates (the repair before routing rebuilt 32 of them,
  with 53 ``remap`` cells), 521 buffers and inverters of the repair before routing, 31 ``load_slew`` and
  one ``fanout`` buffer there, 10 ``max_cap`` and 2 ``load_slew`` buffers and one delay cell of the repair
  after routing, and two antenna diodes. Sign-off's count, 775, leaves the diodes out.
- Removed 136 cells: 128 gates of the old cones and 8 repair cells of release 1.0 that drove only them.
- Resized 0 and moved 0 cells of the released layout.
- Rewired 2059 nets: 779 new nets, 518 nets whose connections changed, and 762 unchanged nets whose wires
  the router moved, 38 of them clock nets. Sign-off counts 2195 with the 136 nets of the removed cells.

The ECO from the patch to the pictures (``make eco1`` at 7ed4675, the flow of 58b8845, on a build with
release 1.0 in place and the machine otherwise idle) took 5 min 40 s, 4 min 56 s of it in the route stage,
whose four detailed routes (4 min 55 s in all) follow each other as held nets are given back. A full
``make top-route`` from synthesis, with the lane's build in place, took 51 s right after it and wrote a DEF
equal to the released one. The ECO's DEF equalled that of the working build.

.. image:: images/dse_top_eco1_flops.png

The part of the spine around the new flops, drawn by ``make eco1-picture``. Copied gates and the new flops
are green, buffers of placement and repair yellow. ``images/dse_top_eco1_spine.png`` shows the whole
spine, where the new cells spread from x = 17 um to 3877 um.

Why setup fell
--------------

The worst path at sign-off is still that of the new valid logic, from ``u_merge.count_q[3]`` to
``u_merge.skid_valid_q``, at +0.127 ns (+0.355 ns on the layout before the held-wire route). In the flow's
report of that path at slow, the released ``nor2_1`` ``_10616_`` drives 0.109 pF, three loads among them
the copied gate ``eco1_cell_52``, in 1.18 ns. The changed nets now find their way round held wires
instead of moving them, so some of them run longer, and ECO1-1 keeps the released driver at its size.
The new wires also take the free tracks beside held clock wires: on ``clknet_17_2_0_clk`` the coupling
doubled, from new nets on the adjacent Metal5 track over 165 um. That made the clock later and more
skewed at the top's flops, which the table above shows. Every figure is within its limit, and the flow's
repair margins (setup 0.05 ns after routing) are met, so no further repair was run.

Sign-off of the ECO level
-------------------------

The whole ``make signoff SIGNOFF_FLAGS=--record`` on the build of 67f3a70 gave SIGNOFF PASS on all three
levels. The ECO level passed 32 checks, ``frozen`` and ``goals`` among them, with ``faults`` and
``record`` not applicable (the run wrote its figures into ``runs/signoff.csv``):

::

    PASS  frozen       6 of 6 items passed, 146 s
            note: placement: frozen.except allows 136 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        6 of 6 items passed, 0 s
            cells_added: 775 (at most 1250)    cells_moved: 0 (at most 0)
            cells_resized: 0 (at most 0)       nets_rerouted: 2195 (at most 2500)
    SIGNOFF PASS dse_top_eco1: 32 passed; not applicable: faults, record

The project's own checks of the top passed on the ECO'd block in the same run, 29 of 29 in all: scan shift
(19 chains of 87 to 1301 flops), no unknown control output on the patched RTL and the final netlist, flat
timing over both levels (setup +0.126 ns, hold +0.122 ns), clock-path slew in all 8 runs, current density
(Metal1 at 75% of the bar), TopMetal2 wide spacing, the two pass-through stages, the floorplan figures and
the pin order tables of release 1.0.

Rerouted nets
-------------

The sign-off command counts the nets of the removed cells as well as those that the DEF comparison
finds. The target of 2500 was set from the plan, which expected only the changed nets to be routed again.

The layout before the held-wire route counted 2755: 766 new nets, 505 nets whose connections changed, and
1357 unchanged nets whose wires the router moved, 47 of them clock nets. The incremental global route
gives new guides to changed nets alone (1049 of them in a scratch session on the placed database), and to
none of the 1357. The detailed router moved those while it made room. 975 of them have their pins between
x = 1600 and 2400 um, in the middle of the spine, where release 1.0's own global route already overflows
by 185 tracks. The changed nets add an overflow of 301 there, and the detailed route started with 1624
violations. Of the 264 changed nets with a pin in that band, 169 are nets of the repair buffers placed
before routing, most of them on released nets of the record select, which the new valid logic reads.

The route stage now works as follows:

- Before the detailed route, every routed signal net that the ECO does not change (12,776 at the route
  stage, clock nets among them) is held: it gets special wiring with exactly the shapes of its own wires
  and vias, which the router treats as fixed, and its own wire is set aside. Leaving the wire on the net
  as well made the router read each held shape as a short with its twin, tens of thousands of them.
- A held net with a Metal1 or Metal2 shape over a pin of a changed net goes back to the router at once
  (998 nets), since the router must reach every such pin.
- After each detailed route, held nets that a violation names or that have a shape within a reach of its
  box go back to the router, and it routes again. The reach starts at 0.2 um and doubles with each round
  and again wherever it finds no held net, up to 8 um, for at most eight routes. A net of a block port goes back only where no
  other held net is in reach, since its wires make the abstract's antenna figures. The three routes left
  434, 57 and 2 violations, and 489 held nets went back in all.
- The hold is then lifted, with every held net's own wire back in place, before the antennas are checked
  and the fill is placed. The repair stage routes the nets that it changed the same way.

The release's repair after routing, which buffered every end to the hold margin of 0.15 ns, put 368 hold
buffers on released ``u_feed`` scan paths between 0.14 and 0.15 ns in a trial on the held-wire layout and
brought the count to about 3300. The repair now puts a delay cell only ahead of an end under the floor of
0.14 ns, at the pin itself or, for an output port, ahead of its port buffer.

======================================================= ===================================================
Attempt                                                 Result
======================================================= ===================================================
repair before routing aimed at 0.1 ns, not 0.3 ns       315 placement buffers, but fast hold fell to
                                                        0.135 ns and the routed repair added 212 hold
                                                        buffers: 3241 nets rerouted, 930 cells added
incremental global route allowed to end congested       route as before, 1357 nets moved
every unchanged net given way last in the router        route as before, 1357 nets moved
changed nets across the middle kept to Metal4 and up    1479 nets moved
nets of released cells held during placement repair     511 cells added, setup -0.677 ns after placement,
                                                        stopped before routing
every unchanged net held as special wiring, only the    180 router violations left in 114 s, 83 of them
changed nets routed (scratch session)                   in the middle band
held wires given back at the changed nets' pins and     2054 rerouted by the comparison, 2190 as sign-off
round violations, repair under the floor only           counts; 776 cells added; the LEF differed from
                                                        release 1.0's at 32 pins
as above, with port nets given back last                2059 rerouted, 2195 as sign-off counts; 777 cells
                                                        added; LEF byte for byte release 1.0's (adopted)
as above, with an obstruction on the free track         2013 rerouted; clock net capacitance at fast
beside each held clock wire on Metal3 to Metal5         9.247 pF against 9.273 pF (dropped)
======================================================= ===================================================

The first four attempts were counted by the DEF comparison of the routed DEF, and none of the first six was
signed off. The obstructions of the last attempt stood only where the neighbouring track was free when the
hold began. Most of the new coupling lies where a held net went back to the router and left its track to
a changed net, so the clock barely changed, and the attempt was dropped. Its figures come from the flow
and the DEF comparison.

Not checked
-----------

- The attempts above, but the adopted one, were not signed off; their figures come from the flow and the
  DEF comparison.
- The scan shift hold at ``scan_out[17]`` in the flow's own constraints (+0.101 ns at fast) lies under the
  flow's floor of 0.14 ns; the repair stage does not time mode shift.

Rebuild
-------

At release 1.1 the stages were ``flow/dse_top_eco1.mk`` and ``flow/dse_top_eco1/*.tcl``, and commit 65265a6
rebuilds this run with:

::

    make eco1                         # patch, synthesis, stages, proof, final layout, reports, pictures
    make eco1-equivalence-selftest    # the proof must fail on a spoiled copy of the ECO netlist
    make eco1-check-selftest          # the comparison must fail on a DEF with one released flop moved

Each stage reruns only when the content of its inputs or scripts changes, and a stage of release 1.0 is
rebuilt first only if its own inputs changed.

From release 2.0 the same stages are the flow's general functional-ECO stages, ``flow/eco.mk`` and
``flow/eco/*.tcl``, with the targets ``eco``, ``eco-synth`` to ``eco-picture`` and the two self-tests for the
ECO that ``ECO_NAME`` names. The ECO's patches and changed-register list left the tree when ECO 1 was folded
into the RTL.

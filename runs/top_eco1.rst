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
Routing             ``eco1-route``        Incremental global route, detailed route, antennas, fill
Repair              ``eco1-repair``       Extraction at every corner and repair to the release's ECO margins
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

We first copied each cone back to register outputs and ports. That plan added 1212 cells and swept 559,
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
  before routing. The flow reads +0.461 ns and sign-off +0.355 ns, with no slew over its limit.

Two attempts did not help and were dropped. Holding every unchanged net under dont_touch during the
detailed route changed nothing (2303 nets rerouted, 49 clock nets among them), and a wire length limit of
300 um in the repair before routing buffered 1745 nets of the whole top with 4462 buffers.

Results
-------

The routed ECO kept 0.140 ns of hold at the fast corner, at the floor of 0.14 ns, and no corner missed
setup or a limit, so the repair stage ran no round. Timing from each final layout's own extraction, top alone (``make eco1-timing``), in ns:

========= ========= ================ ================ ================ ================
Mode      Corner    Setup, 1.0       Setup, ECO 1     Hold, 1.0        Hold, ECO 1
========= ========= ================ ================ ================ ================
func      slow      +1.301           +0.461           +0.437           +0.440
func      typ       +2.396           +2.345           +0.257           +0.246
func      fast      +2.809           +2.806           +0.150           +0.140
shift     slow      +4.403           +3.815           +0.437           +0.409
shift     typ       +6.621           +6.256           +0.252           +0.239
shift     fast      +7.853           +7.605           +0.134           +0.134
========= ========= ================ ================ ================ ================

=========================================== ================ ================
Figure                                      Release 1.0      ECO 1
=========================================== ================ ================
Sign-off setup slack, all modes (ns)        +1.250           +0.355
Sign-off hold slack, all modes (ns)         +0.134           +0.135
Cells, fill aside                           14285            14912
Cell area, sign-off (um2)                   287,893          294,970
Wire length, sign-off (um)                  2,285,040        2,401,200
clk mean latency, slow (ns)                 2.657            2.801
clk skew at the top's flops, slow (ns)      0.185            0.293
Port registers from the mean, slow (ns)     0.098            0.151
Clock tree slew, worst pin, slow (ps)       130              160
=========================================== ================ ================

The ECO's changes against the released layout:

- Added 763 cells: the 4 flops, 152 of the 184 copied gates (the repair before routing rebuilt 32 of them,
  with 53 ``remap`` cells), 521 buffers and inverters of placement and repair, 31 ``load_slew`` and one
  ``fanout`` buffer, and one antenna diode.
- Removed 136 cells: 128 gates of the old cones and 8 repair cells of release 1.0 that drove only them.
- Resized 0 and moved 0 cells of the released layout.
- Rewired 2619 nets by the DEF comparison. The router was given 1270 of them and moved the wires of the
  others, 49 clock nets among them, which is where the clock latency rose.

A trial of the sign-off command's ``frozen`` check against the released DEF counts cells_added 762,
cells_removed 136, cells_resized 0, cells_moved 0 and nets_rerouted 2755. It keeps pins, pin order and
outline, fails placement on the 136 removed cells alone and clock_tree on the 4 new sinks alone. The
ECO's level passed ``slack``, ``electrical``, ``clocks``, ``equiv``, ``structure``, ``placement``,
``antenna``, ``routing`` and ``constrained`` in one run of those groups. The router reported 0 violations,
0 antenna violations and 0 wiring faults on the final layout.

The ECO from the patch to the pictures (``make eco1`` on a build with release 1.0 in place) took
3 min 59 s, 3 min 35 s of it in the detailed route, whose last few violations near the middle of the spine
took its exact solver about two minutes. The same stage took between 1.5 and 12.5 minutes in builds of
earlier plans. A
full ``make top-route`` from synthesis, in a scratch copy with the lane's build in place, took 1 min 1 s
and wrote a DEF equal to the released one.

.. image:: images/dse_top_eco1_flops.png

The part of the spine around the new flops, drawn by ``make eco1-picture``. Copied gates and the new flops
are green, buffers of placement and repair yellow. ``images/dse_top_eco1_spine.png`` shows the whole
spine, where the new cells spread from x = 17 um to 3877 um.

Sign-off of the ECO level
-------------------------

A whole ``signoff run signoff/dse_top_eco1.toml`` at 9803daf, with the frozen table against release 1.0's
routed top and the ECO's planned targets, passed 31 checks (DRC, LVS, IR, power, gate-level simulation,
crossings, mutants and ``frozen`` among them) and failed two: ``record``, since ``runs/signoff.csv`` had no
row for the level yet, and ``goals``:

::

    PASS  frozen       6 of 6 items passed, 117 s
            note: placement: frozen.except allows 136 changes
            note: clock_tree: frozen.except allows 4 changes
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 2755 (at most 2500)

The project's own checks of the top passed on the ECO'd block from that run's outputs: scan shift (19 chains
of 87 to 1301 flops), no unknown control output on the patched RTL and the final netlist, flat timing over
both levels (setup +0.355 ns, hold +0.122 ns), clock-path slew in all 8 runs, current density (Metal1 at
76% of the bar), TopMetal2 wide spacing, the two pass-through stages, the floorplan figures and the pin
order tables of release 1.0.

Rerouted nets
-------------

The sign-off command counts 2755 rerouted nets against the target of 2500 that was set from the plan. It
counts the 136 nets of the removed cells as well as the 2619 that the DEF comparison finds: 766 new nets,
505 nets whose connections changed, and 1357 unchanged nets whose wires the router moved, 47 of them clock
nets. The plan expected only the changed nets to be routed again.

The incremental global route gives new guides to changed nets alone (1049 of them in a scratch session on
the placed database), and to none of the 1357. The detailed router moves those while it makes room. 975 of
them have their pins between x = 1600 and 2400 um, in the middle of the spine, where release 1.0's own global
route already overflows by 185 tracks. The changed nets add an overflow of 301 there, and the detailed route
starts with 1624 violations. Of the 264 changed nets with a pin in that band, 169 are nets of the repair
buffers placed before routing, most of them on released nets of the record select, which the new valid
logic reads.

Six attempts did not bring the count under the target:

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
======================================================= ===================================================

Attempts 2 to 4 were counted by the DEF comparison of the routed DEF, attempt 1 by the frozen check, and
none of them was signed off. The miss stays in ``signoff/pending`` with its figure. Closing it needs a
change of plan rather than of settings: cones that read the record select away from the middle band, or a
route of the changed nets that keeps out of it.

The abstract shows the same effect. The router moved wires of capture bus nets that the ECO does not
change, so the ECO's LEF has the pins, outline and obstructions of release 1.0's but other antenna
figures at 125 pins (hand-off of ECO 1 record).

Not checked
-----------

- The attempts above were not signed off; their figures come from the flow and the DEF comparison.
- The port registers now stand 0.169 ns from the mean clock arrival at the slow corner in sign-off
  (limit 0.5 ns), against 0.118 ns in release 1.0, because the router moved 47 clock nets.

Rebuild
-------

::

    make eco1                         # patch, synthesis, stages, proof, final layout, reports, pictures
    make eco1-equivalence-selftest    # the proof must fail on a spoiled copy of the ECO netlist
    make eco1-check-selftest          # the comparison must fail on a DEF with one released flop moved

Each stage reruns only when the content of its inputs or scripts changes, and a stage of release 1.0 is
rebuilt first only if its own inputs changed.

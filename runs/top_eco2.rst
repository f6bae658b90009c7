============================================
ECO 2 on the routed top, in metal only
============================================

ECO 2 adds STATUS bit 3, MATCH_STALL, and the revision 0x02 of ID to release 2.0 after its masks, so it is
made in metal alone on release 2.0's routed top with that top's spare cells. It runs as the metal-only path of
the flow's ECO stages (``ECO_CHANGE = metal`` in ``eco/eco2/eco.mk``) on ``build/dse_top/final/dse_top.odb``,
which it never writes, and leaves its layout in ``build/dse_top_eco2/final/``. The figures below come from the
stages at commit bef08a7, whose release run rebuilt them byte for byte (record *Sign-off of release 2.1*).

=================== ======================= ===================================================================
Stage               Target                  What it does
=================== ======================= ===================================================================
Synthesis           ``eco-synth``           The patched copy, with the top's script and settings
Plan                ``eco-plan``            Mends of the changed registers, the new register's cone, the map
                                            onto the spare masters
Edit                ``eco-edit``            Free spares taken by place, inputs off their ties, repeaters
Routing             ``eco-route``           The changed nets alone, every other wire held
Timing              ``eco-metal-timing``    Both modes at three corners on the flow's extraction
Proof               ``eco-equivalence``     Routed netlist against the patched synthesis, spare flop paired
Final layout        ``eco-final``           The top's final stage, with the used spares checked as used
Reports             ``eco-timing``,         Timing by mode of both layouts, the comparison with the released
                    ``eco-check``,          DEF, the pictures, and the used spares' slack beside sign-off's
                    ``eco-picture``,
                    ``eco-signoff-paths``
=================== ======================= ===================================================================

Plan
----

``eco/eco2/registers.txt`` lists the new flag register and ``u_config.rdata_hold`` bits 0, 1 and 3. The
plan prints::

    plan: 72 patterns from the solver beside 16384 random cycles
    plan: u_config.rdata_hold[0]$_DFFE_PP_ is mended at _01466_: (~_01572_) ? net3461 : _01466_
    plan: u_config.rdata_hold[1]$_DFFE_PP_ is mended at _01539_: (_01459_) ? _01460_ : _01539_
    plan: u_config.rdata_hold[3]$_DFFE_PP_ is mended at _01577_: (_01516_ & _01460_) ? _00656_ : _01577_
    plan: 1 new registers on spare flops, 3 registers with a new next state, 10 spare gates
      (1 sg13g2_inv_2, 3 sg13g2_mux2_1, 3 sg13g2_nand2_1, 2 sg13g2_nor2_1, 1 sg13g2_o21ai_1), 14 leaves

Each ID bit takes one ``mux2_1`` on one net of its own read-data cone. STATUS bit 3 takes a ``mux2_1`` whose
value is a copy of the patched netlist's STATUS term, three gates, and whose select is two routed nets. The
flag register's data is ``(q & ~start_accept) | (match_valid & ~match_ready)`` in three gates.
``match_ready`` is taken after its two hold buffers (``net5835``), and ``start_accept`` from the equal net
nearest the merge of the eight that the routed top holds (``net2093``).

The edit prints::

    eco: u_merge.match_stall_q$_DFFE_PP0P_ stands on spare_24_sdfrbp_0 at (661.0, 1253.1) um, reset from
      net3120 with 6 loads
    eco: repeater spare_07_buf_0 on scan_q_12915 at (1267.2, 1279.5) um
    eco: repeater spare_27_buf_0 on scan_q_12915 at (1756.8, 1253.1) um
    eco: repeater spare_14_buf_0 on scan_q_12915 at (2438.4, 1226.6) um
    eco: repeater spare_30_buf_0 on scan_q_12915 at (3072.0, 1253.1) um
    eco plan: 15 spares used (1 registers, 10 gates, 4 repeaters), no cell added, 41 nets to reroute

=====================  ================  =====  ========================================================
Spare                  Master            Group  Use
=====================  ================  =====  ========================================================
``spare_24_sdfrbp_0``  ``sdfrbp_1``      24     the flag register ``u_merge.match_stall_q``
``spare_24_nor2_0``    ``nor2_1``        24     flag data
``spare_24_inv_1``     ``inv_2``         24     flag data
``spare_24_o21ai_0``   ``o21ai_1``       24     flag data
``spare_07_buf_0``     ``buf_4``         7      flag repeater at x = 1265 um
``spare_27_buf_0``     ``buf_4``         27     flag repeater at x = 1755 um
``spare_14_buf_0``     ``buf_4``         14     flag repeater at x = 2436 um
``spare_30_buf_0``     ``buf_4``         30     flag repeater at x = 3070 um
``spare_33_mux2_0``    ``mux2_1``        33     ID bit 0
``spare_37_mux2_0``    ``mux2_1``        37     ID bit 1
``spare_21_mux2_0``    ``mux2_1``        21     STATUS bit 3
``spare_21_nand2_0``   ``nand2_1``       21     STATUS bit 3 value
``spare_21_nor2_1``    ``nor2_1``        21     STATUS bit 3 value
``spare_38_nand2_0``   ``nand2_1``       38     STATUS bit 3 value
``spare_21_nand2_1``   ``nand2_1``       21     STATUS bit 3 select
=====================  ================  =====  ========================================================

The flop keeps its clock leaf (``clknet_leaf_79_clk``), scan enable and scan data, so its chain keeps its
order and length, and its reset pin moves from ``spare_24_high`` to the merge's reset net ``net3120``. The
group-24 tiehi then drives nothing.

.. image:: images/dse_top_eco2_flops.png

The spine around the flag register, drawn by ``make eco-picture``: the used spares of group 24 (the flop and
its three data gates) are green.

Route of the changed nets
-------------------------

The 41 changed nets were routed alone, with 15,080 other signal nets held as special wiring, and 29 held nets
given back to the router at the changed nets' pins::

    route: 41 nets routed again
    route: 15080 unchanged nets held as they stand, 29 at the changed nets' pins not held
    route: 0 router violations, 0 antenna violations, 0 wiring faults

Only the flag crosses x = 1900 to 2100 um. Its segment between ``spare_27_buf_0`` and ``spare_14_buf_0``
(``eco2_repeat_scan_q_12915_2``, 812 um) runs on Metal5 for 622 um and crosses the window on Metal3, Metal4
and Metal5 (``reports/route/changed_nets.txt``, picture ``dse_top_eco2_window.png``). The flag's five
segments, from the flop through the four repeaters to the ``mux2_1``, are 525 to 835 um long, mostly on
Metal5. TopMetal1 and TopMetal2 carry no changed wire. The picture
``images/dse_top_eco2_window.png`` (also from ``make eco-picture``) shows the changed nets from x = 1850 to
2150 um, where only the flag's segment crosses. The comparison with the released DEF counts::

    compare: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 45

Timing of the change
--------------------

The flow's extraction gave no violation in either mode at any corner, and the used spares' worst slack is
well above the flow's margins (setup 0.05 ns, hold 0.08 ns). Sign-off's extraction reads the flag's data
cone 0.85 ns slower at the slow corner than the flow's, the largest gap of any used spare, through the
rerouted ``net2093`` of ``start_accept``; the flow's extraction gives long nets less resistance, as the
tools' notes say.

=====  ======  ===================  ===================  ==================  ==================
Mode   Corner  Setup, flow (ns)     Setup, sign-off      Hold, flow (ns)     Hold, sign-off
=====  ======  ===================  ===================  ==================  ==================
func   slow    +2.067               +1.562               +0.646              +0.641
func   typ     +3.830               +3.823               +0.377              +0.375
func   fast    +4.192               +4.181               +0.228              +0.228
shift  slow    +28.175              +28.169              +0.646              +0.641
shift  typ     +28.797              +28.790              +0.377              +0.375
shift  fast    +29.159              +29.148              +0.228              +0.228
=====  ======  ===================  ===================  ==================  ==================

Each row is the worst over the 15 used spares of the worst path through the spare's output
(``reports/changed_paths.txt``, per spare).

What failed on the way
----------------------

- The functional ECO's plan, copying the changed cones back to matched nets, needed 38 gates: the read mux of
  the patched synthesis matched almost nothing of the released one, and random words never read STATUS in its
  decode cycle, so its plan even took the released next state of bit 3 for the new one. The metal-only plan
  mends each register at one net of its own cone instead, with patterns from a solver and a proof of each
  mend.
- The first mends were proved one register at a time. The proof of the routed change then failed on
  ``rdata_hold[1]``: its select lay behind the net mended for bit 0. Every proof now takes the earlier mends,
  all registers are proved again with every mend in place, and no select or value may lie in another changed
  register's own cone. The proof then passed.
- The first assignment took ``start_accept`` from the equal net near the register map, which put the flag's
  data gates in the middle of the spine and a repeater on that net. A leaf with several equal nets now takes
  the one nearest the patch's other leaves.
- The first sign-off configuration listed the changed layers in ``[frozen] layers``, which names the layers
  that must not change, and failed on all 9 of them. It now lists TopVia2 and TopMetal2.
- A trial of the ECO's DRC with 6 jobs held about 35 GB in its decks, so ``make signoff`` runs the two tops one
  after the other.

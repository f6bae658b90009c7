================
Functional ECOs
================

A functional ECO changes the logic of a routed level after hand-off without laying the level out again. The
frozen RTL, testbench and flow stay as they are, so make still rebuilds the level's database, and the ECO is
made on that database. The change itself is a set of patches that make applies to a copy of the sources. The
stages are ``flow/eco.mk`` and ``flow/eco/*.tcl``, and they serve the top level ``dse_top``.

Inputs
======

An ECO is named by make variables, given on the command line or as the defaults in ``flow/eco.mk``. No ECO is
defined by default, so the ``eco`` targets only print that none is defined, and no other target depends on them.

=======================  =====================================  ==============================================
Variable                 Default                                Contents
=======================  =====================================  ==============================================
``ECO_NAME``             none                                   lower-case name, which starts the name of
                                                                every cell and net that the ECO creates
``ECO_SOURCE``           ``eco/NAME``                           patches to ``rtl/`` and ``tb/`` (``*.patch``,
                                                                applied with ``-p1``) and ``eco.mk``
``ECO_REGISTERS``        ``ECO_SOURCE/registers.txt``           registers whose next state the patches change
``ECO_BASE``             the checkout                           folder whose ``rtl/`` and ``tb/`` are copied
``ECO_START``            ``build/dse_top/final/dse_top.odb``    routed database, with its DEF, netlist and
                                                                ``parasitics/`` beside it
``ECO_START_REGISTERS``  ``build/dse_top/synth/registers.tsv``  register record of the start's synthesis
``ECO_LEVEL``            ``dse_top``                            the level
=======================  =====================================  ==============================================

The register list holds RTL names, one a line, with bit ranges such as ``u_block.data_q[31:0]`` and comments
after ``#``. It must name every new register and every register whose next state changes, because only their
fan-in cones are copied.

Stages
======

``make eco ECO_NAME=NAME`` runs the whole chain into ``build/dse_top_NAME``:

* The patches are applied to a copy of the sources in ``src/``, and the copy is synthesized with the level's
  script and settings.
* The plan takes the changed registers' fan-in cones from the patched netlist, back to register outputs, lane
  pins, ports and nets of the routed level that compute the same. Such nets are found by simulating both
  netlists on the same random values, and only the proof below makes them sure.
* The edit copies the cones into the start database, moves the changed D pins onto them and sweeps the gates
  that then drive nothing. Each new flop takes the clock and reset of the registers that share its reset in the
  patched netlist, on the nearest leaf with room, and joins a scan chain on that clock.
* The fillers and decaps leave the rows, and the new cells are placed, repaired on estimates and legalised
  with every start cell locked and held from resizing.
* The rows are filled again, and the changed nets are routed again while the wires of every other net are
  held. Held nets go back to the router only at a changed net's pins or round a violation.
* Setup and the slew and load limits are repaired on extracted wires with every start cell held, and hold only
  where it lies under the level's floor.
* The repaired netlist is proved equal to the patched synthesis, and then the level's final stage writes the
  layout. The fill stage makes the metal fill again from this layout with the level's settings, and writes
  ``final/dse_top.gds`` from ``final/dse_top_unfilled.gds``.
* The reports give timing by mode of both layouts, the comparison with the start DEF (``compare/``) and two
  pictures of the spine, which are drawn from the final DEF.

The rows are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and with fillers for the rest. The
decaps are spacer cells, so ``remove_fillers`` takes them out with the fillers. Every stage that takes the fill
out places it again before its next detailed route, because a decap placed beside finished wires can break M1.b.
An antenna diode needs a free site, so an antenna round takes the fill out, adds its diodes, legalises them and
fills the rows again before it routes. The route and repair stages print how many decaps and fillers the rows
hold. Neither kind is a start cell, and the comparison lists neither as added, removed or moved, but prints the
count of each on both sides.

The targets ``eco-synth``, ``eco-plan``, ``eco-edit``, ``eco-place``, ``eco-route``, ``eco-repair``,
``eco-equivalence`` and ``eco-final`` stop after their stage. ``make eco-equivalence-selftest`` shows that the
proof fails on a copy of the netlist with one copied gate changed, and ``make eco-check-selftest`` that the
comparison fails on a DEF with one start cell moved.

Metal-only ECOs
===============

An ECO asked for after mask release may change metal and vias alone. Its ``eco.mk`` in ``ECO_SOURCE`` sets
``ECO_CHANGE = metal`` (the default is ``functional``), and the stages then take the routed level's free spare
cells, named by a spare-cell table (``ECO_SPARE_TABLE``). By default the table is written from the start's DEF
into ``plan/start_spares.tsv`` by the hand-off's own script, so it always matches the start. No cell is added,
removed, moved or resized.

* The plan mends each changed register at one net of its own cone, a net whose every load leads to that
  register alone. The net's loads move to a choice between the net and a value under a select. The select is
  one net or two routed nets, and the value a constant, a routed net, a new register's output or a small cone
  copied from the patched netlist. Random words cannot reach reads of one register address, so a solver finds
  patterns in which the next state changes, and it proves each choice before the plan takes it. A new
  register's data cone is copied as in a functional ECO. A port that reaches released registers through hold
  buffers is tapped after them, and no net that sees such a port ahead of its buffers is reused.
* Synthesis maps the patch onto a library of the spare masters alone.
* The edit takes, for each gate, the free spare of its master nearest the mean place of what it connects to,
  and for a new register a free spare flop of the clock of its reset peers, whose reset pin moves to the
  nearest of their reset nets under the fanout limit. A leaf that several routed nets compute takes the one
  nearest the patch. New loads farther than ``eco_repeater_span`` from their driver are reached through spare
  buffers, and so are new loads that would take a net over the fanout limit. Used inputs leave their group's
  low ties. The stage stops with a plain message when a master has no free spare within ``eco_spare_reach`` of
  where it is needed, or when one buffer cannot keep a net within the fanout limit. It writes the list of used
  spares, ``plan/spares_used.tsv``, with each spare's group and use.
* The changed nets are routed alone, as in a functional ECO, with every other wire held. The fillers and
  decaps stay as they stand. The stage stops on a router, antenna or wiring fault, since no diode may be added,
  and on any moved or changed cell, fillers and decaps included. ``reports/route/changed_nets.txt`` gives each
  changed net's length by layer and the layers on which it crosses ``eco_spine_window``.
* Timing is judged on the flow's extraction in both modes at every corner (``eco-metal-timing``), with each used
  spare's worst setup and hold in ``reports/timing/changed_paths.txt``. A miss of the level's margins stops the
  ECO, since no cell can be added to mend it.
* The proof, the final stage and the fill stage follow as for a functional ECO, with the used spares named to
  the first two. The metal fill is made again, since the wires changed.

Every spare group holds three ``sg13g2_tielo`` cells and one ``sg13g2_tiehi``, so that no tie drives more than
the library's fanout limit of 8. The 23 low pins of a group (every gate input and the flop's D) are shared out
in the order in which the group's cells are made, and the flop's RESET_B is the only load of the tiehi.

=========================  ====================  ==================================================
Cell                       Net                   Loads in an unused group
=========================  ====================  ==================================================
``spare_NN_tielo_0``       ``spare_NN_low_0``    8 low pins
``spare_NN_tielo_1``       ``spare_NN_low_1``    8 low pins
``spare_NN_tielo_2``       ``spare_NN_low_2``    7 low pins
``spare_NN_tiehi``         ``spare_NN_high``     the flop's RESET_B
=========================  ====================  ==================================================

A spare gate is free while every input sits on one of its group's low nets and its output drives nothing, and a
spare flop while its D does. The spare check of every final stage holds each tie net to 8 loads, an ECO's
included.

A metal-only ECO's sign-off level keeps ``base_layers`` in place of ``placement`` in ``[frozen]``, and its
``layers`` hold the layers that must not change (TopVia2 and TopMetal2 for a change limited to Metal1 to
TopMetal1). Its goals bound ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. Its
hand-off adds two views: the spare-cell table with a ``use`` column that marks each used spare (``register
NAME``, ``gate`` or ``repeater``), and ``dse_top_masks.tsv``, the GDS layers whose shapes differ from the
start's, which ``scripts/handoff/changed_layers.py`` writes from both GDS files. Both carry their fill: the
ECO's hand-off copy of ``final/dse_top.gds`` and the start's ``build/dse_top/final/dse_top.gds``. The fill of a
layer whose shapes stand as they were comes out the same, and a layer whose wires changed can show changed fill
too. The frozen check stays the judge of the change; the list tells the chip which masks to remake.

Note the limits of the stages:

* A new flop is put on an ungated leaf of its clock, so the stages cannot place a new register behind a clock
  gate.
* Repair times mode func only. Hold in mode shift is read from the timing by mode report.
* The stages name the top's setup, scan chains, lane views and final stage, so the lane has no ECO flow.

Sign-off
========

Release 3.0 has no ECO level, so ``make signoff`` judges ``dse_lane`` and ``dse_top`` alone. The next ECO begins
on release 3.0's routed top, which is the default ``ECO_START``. Its patches, register list and ``eco.mk`` go in
``eco/NAME``, and it runs with ``make eco ECO_NAME=NAME`` (``ECO_SOURCE=...`` where the inputs stand elsewhere).

An ECO that is handed off is a sign-off level of its own, ``dse_top_NAME``, judged against its start layout.
We write its configuration ``signoff/dse_top_NAME.toml`` from ``signoff/dse_top.toml``:

* ``include`` names the level's own limits file, so that the ECO keeps the level's limits.
* ``design`` names a description of the patched copy, ``designs/dse_top_NAME.json``, which is the level's entry
  of ``design.json`` with its files under ``build/dse_top_NAME/src/rtl`` and the patched testbench.
* ``[files]`` takes the synthesized netlist and final DEF from ``build/dse_top_NAME``, and the GDS with its
  fill, ``build/dse_top_NAME/final/dse_top.gds``.
* Macros, power, modes, crossings and ``[[inserted]]`` stay as the level has them, with a reason added for any
  crossing that the patch makes.
* ``[frozen]`` has ``start = "build/dse_top/final/dse_top.def"`` and keeps ``pins``, ``pin_order``,
  ``outline``, ``placement`` and ``clock_tree``. Its ``except`` lists the cells of ``compare/removed.txt``,
  which the sweep removed, and the new flops, which are new sinks of the clock tree, and its reason says so. A
  start cell that must still be resized is listed with its own reason.
* ``[[goal]]`` rows give the ECO's own targets for ``cells_added``, ``cells_moved``, ``cells_resized`` and
  ``nets_rerouted``. They are set from the plan before the run, with nothing moved or resized, and the
  specification states them.
* ``[[rebuilt]]`` rows hold the ECO's committed views to those that ``make handoff`` builds.

The ECO then joins the flow. Its name becomes the default of ``ECO_NAME``, its final files join
``SIGNOFF_LAYOUTS``, and ``make signoff`` gains a run of its configuration and the project's own checks of the
top with the ``CHECK_TOP_*`` settings on its layout and its sign-off run. ``HANDOFF_BLOCKS`` gains the level,
with ``HANDOFF_LAYOUT_``, ``HANDOFF_SPEFS_``, ``HANDOFF_SPARES_USED_`` and ``HANDOFF_MASKS_BASE_`` (the start's
GDS with fill) set for it, and so does ``POWER_LEVELS``, with its patched file list and testbench. CI runs the
function checks and ``--early`` on its patched copy.

Self-tests
==========

The stages' checks are shown to fail on spoiled inputs by ``make signoff-selftest``, which runs them on a small
metal-only ECO of the routed top that the checkout builds, in ``tests/cases/eco_selftest``. It is a test input,
not a change to the block: one new flag register in ``u_config`` (STATUS bit 4 set by a hold cycle and cleared
by a START) and revision byte 0x03, which take a spare flop and a few spare gates of the groups beside
``u_config``. The self-tests pass ``ECO_NAME=eco_selftest ECO_SOURCE=tests/cases/eco_selftest`` and build it in
``build/dse_top_eco_selftest``.

========================================  ===================================================================
Target                                    Spoiled input that must fail
========================================  ===================================================================
``eco-check-selftest``                    a start cell moved by ten sites, and a filler or a decap taken out
``eco-equivalence-selftest``              for a metal-only ECO, ``eco-spares-proof-selftest``
``eco-spares-proof-selftest``             the proof without the spare pairs, and with one used gate changed
``eco-spares-reach-selftest``             a plan that asks for 20 more mux2 spares near one place
``spares-check-selftest``                 a used spare left off the list, and a tielo that drives 16 pins
                                          (the spare check and the spare-cell table)
========================================  ===================================================================

==============
Hand-off views
==============

``make handoff`` builds the views that chip integration takes of the block (``dse_top``) and of the lane
partition (``dse_lane``) from the final routed databases, into ``build/handoff/dse_top`` and
``build/handoff/dse_lane``. Every view is made by make from those databases, so a new layout gives new views
on the next call. The target fails when an input is missing or a step fails.

The figures below come from ``make handoff``, ``make handoff-model-check`` and ``make handoff-selftest`` at
commit ea19ccb, on the final layouts of commit 3aa32bd (the flows have not changed between the two). The final
databases were ``dse_lane.odb`` (sha256 e1ad652c...) and ``dse_top.odb`` (sha256 6a501b05...).

What is built
-------------

================== ==================================================================================
View               How it is made
================== ==================================================================================
GDS                copy of the final stage's GDS, cells and SRAMs merged (the top's holds the lane's)
LEF abstract       pins and obstructions by layer. The lane's is the lane flow's own abstract, with
                   the layers up to Metal5 closed and its TopMetal1 straps exact. The top's closes
                   Metal1 to TopMetal1 and keeps its TopMetal2 straps exact, with a VDD and a VSS pin
                   on TopMetal2 at each of the five taps
Liberty            timing model at the slow, typical and fast corners, each written in a session with
                   only that corner's libraries and the corner's SPEF, from the constraints without
                   driving cells. The lane's models are the lane flow's own, which the top is built with
Netlist            final Verilog netlist, and the netlist with supply pins (``.pg.v``)
SPEF               the layout flow's extraction at each corner (nominal, with capacitance scaled by
                   1.12 at slow and 0.88 at fast)
SDC                modes ``func`` and ``shift``. Each is read in a session with the mode set, every
                   corner loaded and the layout's parasitics, then written out whole
Manifest           ``manifest.tsv``, every file with its size and sha256, the commit of the checkout
                   and the digest of the final database
================== ==================================================================================

A written SDC holds every constraint as a plain command, so it sources nothing. Port budgets keep the
reference register that the constraints chose at the mean clock arrival, named by its clock pin. Driving
cells name no library, so that the file reads at every corner. Each SDC is then checked in a fresh session
with the hand-off netlist and the fast corner alone. The check fails if the file sources anything, if a name
in it matches nothing, or if its worst setup or hold slack differs by more than 1 ps from the session that
wrote it. All four files passed:

::

    sdc check: ok: dse_lane_func.sdc, clocks clk 8.333 ns, setup 2.663 ns, hold 0.119 ns
    sdc check: ok: dse_lane_shift.sdc, clocks clk 40.000 ns, setup 28.497 ns, hold 0.119 ns
    sdc check: ok: dse_top_func.sdc, clocks clk 8.333 ns, reg_clk 25.000 ns, setup 2.913 ns, hold 0.086 ns
    sdc check: ok: dse_top_shift.sdc, clocks clk 40.000 ns, reg_clk 40.000 ns, setup 7.738 ns, hold 0.086 ns

``make handoff-commit-views`` copies the LEF, Liberty and SDC files of both levels into ``views/dse_top``
and ``views/dse_lane``, with a note of the commit that built them. Sign-off can hold the committed views to a
fresh build, which needs ``make handoff`` to run first. GDS, netlists and SPEF are not committed.

Manifest
--------

Sizes in bytes, from ``build/handoff/*/manifest.tsv``.

===================== ============ ===================== ============
``dse_lane``          Bytes        ``dse_top``           Bytes
===================== ============ ===================== ============
dse_lane.gds          42,466,984   dse_top.gds           64,585,960
dse_lane.lef          116,557      dse_top.lef           283,548
dse_lane.v            6,478,610    dse_top.v             2,556,207
dse_lane.pg.v         9,051,363    dse_top.pg.v          3,583,605
dse_lane_slow.lib     721,104      dse_top_slow.lib      1,739,351
dse_lane_typ.lib      726,047      dse_top_typ.lib       1,779,247
dse_lane_fast.lib     725,671      dse_top_fast.lib      1,769,775
dse_lane_slow.spef    47,017,443   dse_top_slow.spef     29,157,611
dse_lane_typ.spef     47,017,442   dse_top_typ.spef      29,157,610
dse_lane_fast.spef    47,017,443   dse_top_fast.spef     29,157,611
dse_lane_func.sdc     106,263      dse_top_func.sdc      216,092
dse_lane_shift.sdc    106,489      dse_top_shift.sdc     226,959
===================== ============ ===================== ============

The lane's folder holds 201.6 MB and the top's 164.2 MB. The committed views take 8.2 MB.

Timing models against flat timing
---------------------------------

``make handoff-model-check`` times each level twice at the slow and fast corners, in the same port
constraints. One session reads the routed netlist with its SPEF (at the top, the lane netlist under each of
the four lane instances with the lane's SPEF). The other reads the level's timing model as one cell under a
wrapper with the same ports. For each port group we take the worst setup and hold slack from its inputs
and to its outputs, and the two sessions must agree within the tolerance.

The port constraints are those of the written ``func`` SDC at the ports: clocks, uncertainty, case analysis,
derates, driving cells, loads, budgets and port exceptions. Input and output delays lose their reference pin,
because a model has no register pin to refer to, so both sessions take the budgets against the clock at the
port. That is why hold at the inputs and setup at some outputs read about one clock latency below the
sign-off figures. The figures compare the model with its netlist and are not sign-off slack.

The groups are the real port names of each level:

- lane: capture ``cap_*``, record ``rec_*``, configuration ``cfg_*``;
- top: memory ``mem_*``, match ``match_*``, pass-through ``pass_*``, register ``reg_req``, ``reg_write``,
  ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``.

Tolerance
~~~~~~~~~

The tolerance is 20 ps. A model reproduces its block's arcs as tables over input slew and output load, so
each figure is an interpolation. The largest difference from that was 10.2 ps (the top's match stream
outputs at slow), and 20 ps is twice that. It also stays below the top's hold margin at sign-off (+0.035 ns).
The faults that the check is meant to find are far larger, and the self-test below moves figures by 99 ps
and more.

The pass-through inputs of the top get 50 ps. A Liberty model gives each input one lumped capacitance, so the
driving cell at ``pass_in`` sees the whole bus wire to the first stage in the spine as one load, where the
flat session sees a resistive net and a smaller effective load. The driver's delay then reads 43 ps longer
at slow and 29 ps longer at fast. We confirmed the cause by timing both sessions without the driving cells,
where the pass-through inputs agreed to 0.0 ps for setup and hold at slow. The model is pessimistic there for
setup and optimistic for hold by the same amount, about 20 ps of hold at the fast corner.

Results
~~~~~~~

Slack in ns, difference (model minus flat) in ps. ``make handoff-model-check`` printed::

    model check: dse_lane slow: 12 figures, largest difference -2.2 ps (configuration out setup)
    model check: dse_lane fast: 12 figures, largest difference -1.4 ps (configuration out setup)
    model check: dse_top slow: 16 figures, largest difference -42.7 ps (pass in setup)
    model check: dse_top fast: 16 figures, largest difference -29.2 ps (pass in setup)
    PASS: 56 figures within 20 ps (50 ps on dse_top pass in)

======== ============= ==== ====== ========= ========= ====== ========= ========= ======
Level    Group         Way  Corner Setup     Setup     Diff.  Hold      Hold      Diff.
                                   flat      model     (ps)   flat      model     (ps)
======== ============= ==== ====== ========= ========= ====== ========= ========= ======
dse_lane capture       in   slow   +4.301    +4.302    +1.0   -0.921    -0.922    -1.0
dse_lane capture       in   fast   +4.115    +4.115    +0.4   -0.418    -0.418    -0.5
dse_lane capture       out  slow   +1.569    +1.567    -1.9   +1.950    +1.951    +0.9
dse_lane capture       out  fast   +2.971    +2.971    -0.8   +0.763    +0.763    +0.3
dse_lane record        in   slow   +4.363    +4.364    +0.8   -0.830    -0.831    -0.9
dse_lane record        in   fast   +4.126    +4.126    +0.3   -0.386    -0.386    -0.4
dse_lane record        out  slow   +0.717    +0.715    -2.0   +2.059    +2.060    +0.8
dse_lane record        out  fast   +2.702    +2.701    -1.3   +0.778    +0.779    +0.4
dse_lane configuration in   slow   +4.362    +4.363    +1.0   -0.921    -0.922    -1.1
dse_lane configuration in   fast   +4.111    +4.111    +0.4   -0.414    -0.414    -0.5
dse_lane configuration out  slow   +0.573    +0.571    -2.2   +2.143    +2.144    +0.8
dse_lane configuration out  fast   +2.660    +2.659    -1.4   +0.807    +0.808    +0.3
dse_top  memory        in   slow   +4.690    +4.691    +1.1   -2.080    -2.084    -4.0
dse_top  memory        in   fast   +4.519    +4.521    +1.2   -0.882    -0.885    -2.9
dse_top  memory        out  slow   +1.020    +1.015    -5.1   +2.909    +2.913    +3.6
dse_top  memory        out  fast   +3.021    +3.017    -3.6   +1.150    +1.153    +2.4
dse_top  match         in   slow   +4.584    +4.583    -0.4   -1.733    -1.734    -0.3
dse_top  match         in   fast   +4.810    +4.810    -0.2   -0.753    -0.753    +0.0
dse_top  match         out  slow   -0.896    -0.906    -10.2  +3.149    +3.152    +3.6
dse_top  match         out  fast   +2.643    +2.639    -3.3   +1.220    +1.222    +2.2
dse_top  pass          in   slow   +4.330    +4.287    -42.7  -1.956    -1.916    +40.3
dse_top  pass          in   fast   +3.984    +3.954    -29.2  -0.845    -0.826    +19.9
dse_top  pass          out  slow   -0.527    -0.531    -3.8   +3.019    +3.022    +3.4
dse_top  pass          out  fast   +1.948    +1.945    -2.3   +1.196    +1.198    +2.2
dse_top  register      in   slow   +12.207   +12.207   +0.5   +0.005    +0.005    -0.5
dse_top  register      in   fast   +13.761   +13.761   +0.1   -0.034    -0.034    -0.1
dse_top  register      out  slow   +12.942   +12.941   -1.0   +0.987    +0.988    +0.5
dse_top  register      out  fast   +14.072   +14.071   -0.7   +0.362    +0.363    +0.1
======== ============= ==== ====== ========= ========= ====== ========= ========= ======

A first version of the check gave the model's instance derates of 1.0, on the idea that its arcs already
held the derated delays. Outputs then read 105 to 156 ps better in the model at slow and 43 to 58 ps at
fast, which is 5% of their clock-to-output delay. The models hold clock-to-output delays without derates and
setup and hold arcs with them, so the parent must apply the same 5% derates to the models, as the sign-off
constraints do. The check now applies them in both sessions.

Self-test
---------

``make handoff-selftest`` spoils one input of each check and expects that check to fail for its own reason.
All five were caught::

    selftest: parasitics_doubled caught: FAIL: 11 figures differ beyond their bound, first dse_lane slow capture in hold: model -1.2763 ns, flat -0.9215 ns, over 20 ps
    selftest: budget_moved caught: FAIL: 1 figure differs beyond their bound, first dse_top slow memory in setup: model 4.5912 ns, flat 4.6901 ns, over 20 ps
    selftest: sdc_sources caught: sdc check: FAIL: dse_top.sdc sources /opt/signoff/sdc.tcl
    selftest: supply_pin_lost caught: handoff: build/handoff/selftest/supply_pin_lost/dse_top.lef has no TopMetal2 pin of VDD
    selftest: stray_file caught: manifest: build/handoff/selftest/stray_file lacks nothing and holds stray ['extra.txt']

- ``parasitics_doubled``: a lane model at slow made from its SPEF with every capacitance doubled;
- ``budget_moved``: the top's model timed with the memory stream's input budget 0.1 ns longer;
- ``sdc_sources``: the SDC check on the top's own constraint file;
- ``supply_pin_lost``: the top's abstract without its VDD pins;
- ``stray_file``: the manifest on a folder that holds a file it does not list.

Run times
---------

With the final databases in place, on four threads: ``make handoff`` 15 s, ``make handoff-model-check``
9 s, ``make handoff-selftest`` 6 s. A changed layout adds the time of the flow stages that make reruns.

What the views leave out
------------------------

- The timing models are of mode ``func``. ``scan_en`` and ``test_mode`` are held by case analysis there, so
  they have no arcs, and shift timing is not modeled. The models hold no power.
- The models lump each input's wire into its pin capacitance. At the top's ``pass_in`` this makes the
  parent's hold about 20 ps optimistic at the fast corner. Hold at those inputs should be taken from flat
  timing of the netlists.
- The SDC files name the reference register's clock pin in their port budgets, so they serve timing of the
  level's own netlist. A parent that uses the timing model instead must give the budgets against its own
  clock.
- The SPEF is the layout flow's extraction, not the sign-off command's own, and the two were not compared
  here.
- The model check covers the data ports in ``func``. Scan ports, resets and the typical corner were not
  compared with flat timing.
- The LEF abstracts were checked for the top's supply pins only. They were not read back against the layout,
  and the GDS is the flow's copy with no check of its own here.

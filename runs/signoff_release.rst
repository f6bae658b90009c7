==========================
Sign-off and release 1.0
==========================

Both levels were closed again after the sign-off at a3f3342, for four reasons seen in its records: a
lane setup margin of +0.077 ns, a flat hold margin of +0.010 ns at the capture bus inputs, a hold repair
of the routed top whose gate-level failure had no known cause, and a power figure averaged over the whole
workload run instead of its full-rate window. The changes and their own records:

- Wire estimates fitted to the lane's extraction and a routed ECO that keeps 0.15 ns of setup and the
  0.1 ns hold margin (lane setup record).
- A routed top ECO that repairs hold up to 0.15 ns wherever a corner keeps less than 0.14 ns, and an
  equivalence proof of each level's ECO netlist against its routed netlist before the final layout
  (routed top hold repair record). The earlier gate-level failure came from the testbench's power-on
  reset in two-state simulation, not from the repair. The bench now releases both resets for three
  ``reg_clk`` cycles before its power-on reset, so that every reset net falls once.
- Power and IR drop over the workload's throughput window, and a workload whose four expressions all
  step through states (power integrity record).
- The stall_resume run and the lane testbench for the mutant survivors (mutant record), and the
  hand-off views with their checks (hand-off record).

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the working builds of commit 98f43da (the flows and RTL of
the release) and wrote ``runs/signoff.csv`` (commit 3ec9e31)::

    SIGNOFF PASS dse_lane: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dse_top: 31 passed; not applicable: frozen, faults, record
    18 of 18 passed

The project's own checks in that run::

    flat_timing        PASS  flat over both levels in 4 mode and corner runs, worst setup +0.970 ns, worst hold +0.121 ns
    clock_slew         PASS  every clock tree pin within its clock-path slew limit in 8 runs
    current_density/top PASS worst Metal1 at 75% of 70% of the LEF limit after scaling by 1.25
    pass_through       PASS  every one of 144 bits passes exactly 2 registers on clk
    handoff_models     PASS  56 figures within 20 ps (60 ps on dse_top pass in)

Before and after
----------------

Before is the clean-checkout sign-off at a3f3342 with the top's ``--record`` run on that layout; after
is the recorded run at 98f43da. Power before is averaged over the whole workload run, after over its
throughput window.

=========================================== ================ ================
Figure                                      a3f3342          98f43da
=========================================== ================ ================
Lane setup slack, slow (ns)                 +0.077           +0.970
Lane hold slack, fast (ns)                  +0.104           +0.122
Top setup slack, slow (ns)                  +1.614           +1.250
Top hold slack, fast (ns)                   +0.035           +0.134
Flat setup over both levels (ns)            +0.076           +0.970
Flat hold over both levels (ns)             +0.010           +0.121
Lane power (mW)                             20.8             34.1
Top power (mW)                              105.4            160.8
Lane IR drop, VDD / VSS (%)                 0.104 (worst)    0.076 / 0.083
Top IR drop, VDD / VSS (%)                  0.408 (b08db5d)  0.469 / 0.502
Top current density, Metal1 (share of bar)  70%              75%
Lane cell area (um2)                        503,846          505,314
Top cell area (um2)                         277,545          287,893
Mutants caught, lane (all, control)         28/30, 19/20     28/30, 20/20
Mutants caught, top (all, control)          27/30, 18/20     27/30, 20/20
Own checks passed                           13 of 13         18 of 18
=========================================== ================ ================

The top's setup slack fell by 0.36 ns, since its hold repair added about 1,000 hold buffers, most of
them on the capture bus and memory stream inputs. The lane's power rose with the window, since the whole run's average
included the idle start and the drain.

Not checked: fill and density (the GDS carries no fill, and the kit's density rules were not run), and
the insides of the SRAMs, which are the kit's black boxes in DRC and LVS.

Release run
-----------

Release 1.0 is commit d7c27bc. ``make signoff`` ran once from a clean checkout of it, beside the
locked limits, with an empty build folder and an empty ``HOME``. It rebuilt both levels and their
hand-off views byte for byte equal to the recorded run's, ran ``signoff run --release`` on each level
and then the project's own checks::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    18 of 18 passed

``lock``, ``rebuilt`` (the committed views against the fresh ``make handoff``) and ``record`` (the figures
against ``runs/signoff.csv``) passed at both levels. ``make handoff`` in that checkout then found every view
up to date, and its manifests equal those of the recorded run. The main figures are those of the table
above. A first clean checkout, of commit 625529c with the same RTL, constraints and flows, gave the same
verdicts, with ``lock`` not applicable since no locked copies stood beside it.

``make signoff-selftest`` in the same checkout saw every own check fail on its spoiled input (the scan,
unknown output, pass-through, flat timing, clock slew, current density, wide metal, floorplan, pin order
and hand-off cases) and passed.

Later commits change only documents and run records.

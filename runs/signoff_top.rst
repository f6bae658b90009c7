==========================
Top-level sign-off
==========================

The top was routed to GDS on the lane's routed views and signed off by the sign-off command in three
whole runs.

The first whole run, at commit d154501, failed six checks:

- mutants, 25 of 30 caught (83.3% against 85%);
- crossings, 16 paths from ``scan_in`` into the lanes' scan inputs with no entry;
- ir, 1.39% against the top's 1.2% share, 16.7 mV at a clock buffer by the west end of the spine;
- electrical, four pins 0.067 ns over their slew limit and one 0.2 fF over its load limit;
- levels, because the lane's own run had failed on mutants;
- record, with no row in ``runs/signoff.csv``.

Fixes that followed:

- The bench reads back every rule register after a core reset, flips every bit of the exact-symbol
  cases and reads STATUS around the end of a segment pair (see the lane's sign-off record).
- The scan inputs into the lanes are listed as static in functional mode, since each lane's scan
  flops take them only while ``scan_en`` is high.
- The supply reached the spine's west end only through the TopMetal2 straps from the edge taps. The
  lanes' TopMetal1 columns now run on through the spine, and straps were added under the corridor
  bands, which took the drop to 0.41%.
- Design-rule repair now keeps margins on slew and load, for the sign-off command's own extraction.

The second run, at commit 74dde37, failed only levels (the lane still failing) and record. The third,
at commit b08db5d after the lane had passed, excerpted:

::

    PASS  slack        45 of 45 items passed, 97 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 149 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  lvs          10 of 10 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== ============ ===========
Figure                               First run    Passing run
==================================== ============ ===========
Mutants caught, all modules          25 of 30     27 of 30
Static IR drop (limit 1.2%)          1.39%        0.41%
Setup slack, func, slow (ns)         +1.125       +0.630
Hold slack (ns)                      +0.088       +0.065
Electrical faults                    5            0
Power at the workload (mW)           105.8        105.7
==================================== ============ ===========

The three survivors at this level change nothing at the ports: the merge's record data register is
loaded every cycle and read only behind its reset valid bit, the request synchronizer's second stage
is overwritten from its reset first stage within one cycle, and a lane's request write flag is
reloaded by every new access before it is used. The two survivors of the control draw only move a
lane's hold to another step boundary, which changes the cycle timing of the outputs but no record.

Not checked by this run: DRC density, and the insides of the lanes and SRAMs in DRC and LVS, which
the lane's own run covers and the kit's black boxes leave out. The project's own flat timing over both
levels gave setup +0.076 ns and hold +0.021 ns; its clock-path slew check fails on 80 clock-gate pins
inside the lanes (0.169 ns at slow against the top's 0.15 ns), the row that stands in
``signoff/pending``.

Later runs
----------

- Commit bb8325a set the top's clock-path slew limit to the lane's 0.25 ns, since in flat timing 80
  clock-gate pins inside the lanes reached 0.169 ns at the slow corner against the top's former
  0.15 ns, and the lane is signed off at 0.25 ns. Its trees were rebuilt.
- ``make signoff`` from a clean checkout at commit a3f3342 rebuilt both levels byte for byte equal
  to the working builds. The lane passed (29 checks). The top passed 30 checks and failed ``record``
  only: setup slack +1.614 ns against +0.630 ns recorded, hold +0.035 ns, and 5028 excepted endpoints
  against 5029. All 13 of the project's own checks passed, clock-path slew among them.
- Commit 438b326 repaired the routed top's hold again wherever flat timing read under 50 ps (10 ps at
  the capture bus inputs). Its whole run failed gate-level simulation on the final netlist in 9 of
  10 runs, with wrong records from lane 0's first record on::

      fail final/test=workload: fails from seed1: BENCH FAIL at 33406.839 ns: lane 0 record 0 is
      0048d000ff000000, expected 0048d00240000008

  The change was taken back (commit ada5474), which returns the flows to the content of a3f3342. The
  cause in the repair was not found; the flat hold margin of +0.010 ns at the capture bus inputs
  stays as it was.
- A whole ``--record`` run of the top on the clean-checkout layout of a3f3342 then gave
  ``SIGNOFF PASS dse_top: 30 passed``, with setup slack +1.614 ns, hold slack +0.035 ns and 105.4 mW;
  its figures replace the top's rows in ``runs/signoff.csv``.
- The cause of the gate-level failure after 438b326 was found later in the testbench's power-on reset
  under two-state simulation, not in the repair (routed top hold repair record), and the flows and bench
  were closed again for release 1.0 (sign-off and release record).

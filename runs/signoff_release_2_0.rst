=========================
Sign-off of release 2.0
=========================

Release 2.0 is a new base revision of the block: ECO 1 in the RTL, spare cells at both levels, the clock
trunks on a double-spacing rule and hold repaired in both modes, with release 1.1's function, pins, pin
order, outline and limits. ``make signoff`` ran once from a clean checkout of commit 145d959, beside the
locked limits, with an empty build folder. It rebuilt both levels from their committed sources, wrote
their hand-off views, ran ``signoff run --release`` whole on ``dse_lane`` and then on ``dse_top``, and
then the project's own checks and the clock report. The whole run took 31 min 20 s on this machine. The final DEFs of both levels were
byte for byte those of the two runs before it (``dse_top.def`` sha256 5a01e8078895...,
``dse_lane.def`` 791484f29ef0...), and the committed views of both levels equal the ones it built. Later
commits change only documents, pictures, run records and the tools' step table.

Verdicts::

    SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
    18 of 18 passed

The own checks, from the summary (ten more rows passed as well)::

    scan_shift/top               PASS  19 chains of 89 to 1318 flops shift a pattern through
    flat_timing                  PASS  flat over both levels in 4 mode and corner runs, worst setup +0.673 ns, worst hold +0.121 ns
    clock_slew                   PASS  every clock tree pin within its clock-path slew limit in 8 runs
    current_density/lane         PASS  worst Metal1 at 22% of 70% of the LEF limit after scaling by 1.25
    current_density/top          PASS  worst Metal1 at 77% of 70% of the LEF limit after scaling by 1.25
    floorplan                    PASS  dse_lane core 54.6% used from 52.0% at the floorplan, channels up to 39.8 um, outline 1.601:1
    pin_order                    PASS  7 committed pin tables equal those of the final layout
    handoff_models               PASS  219 figures within 20 ps (60 ps on dse_top pass in), 3 untimed in both sessions

Mutants at the release bars count the design's own bench lists: the lane caught 28 of 30 and 19 of 20
in control logic, the top 27 of 30 and 20 of 20. Coverage is 100% of lines at both levels (321 of 321 and
618 of 618). The draws with other seeds are in the mutant record.

Runs before the release run
---------------------------

The first release run, from a clean checkout of f080221, passed every check of the lane and every check of
the top but ``record``, and every own check but the model check::

    SIGNOFF FAIL dse_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults
            fail setup_slack_ns: 0.6759, recorded as 1.2495 (within 0.167)
            fail cell_area_um2: 3.0802e+05, recorded as 2.8789e+05 (within 5.76e+03)
            fail wire_length_um: 2.5185e+06, recorded as 2.285e+06 (within 4.57e+04)
    handoff_models FAIL 6 figures differ beyond their bound, first dse_top func slow pass in hold:
            model -1.4977 ns, flat -1.5286 ns, over 20 ps

- ``record`` compares the run's main figures with ``runs/signoff.csv``, which still held release 1.0's
  top. A whole ``make signoff SIGNOFF_FLAGS=--record`` at 94450b8 wrote release 2.0's figures (the
  sign-off command refuses ``--record`` together with ``--release``), and they were committed at
  145d959.
- The model check failed at ``pass_in`` hold. The model's own arc from the pin matched the flat path
  to 1.3 ps, but the model holds the input's 0.198 pF bus wire as one lumped load, so the driving cell's
  delay into it read 34 ps longer than into the resistive wire of 1.2 mm, which makes the data later and
  the model's hold slack better. Pin by pin the excess reached 48.8 ps at a channel bit (mean 20.2 ps,
  79 of 144 pins over 20 ps); release 1.0's and 1.1's checks had passed at 11.9 and 18.7 ps on the group's
  worst pin only. Hand-off now compares the unguarded model with flat timing pin by pin at every mode and
  corner and adds the largest excess to the hold arcs of every ``pass_in`` pin (commit 840462f)::

      hold guard: +0.049 ns on the hold arcs of 144 pass_in* pins of build/handoff/work/dse_top/guard/dse_top_slow.lib, from pass_in[89] (model -1.4623 ns, flat -1.5111 ns)
      hold guard: +0.041 ns on the hold arcs of 144 pass_in* pins of build/handoff/work/dse_top/guard/dse_top_typ.lib, from pass_in[109] (model -0.8428 ns, flat -0.8838 ns)
      hold guard: +0.031 ns on the hold arcs of 144 pass_in* pins of build/handoff/work/dse_top/guard/dse_top_fast.lib, from pass_in[97] (model -0.6246 ns, flat -0.6554 ns)

  The model check then passed with 219 figures in bound.

The layouts of both levels were the same in all three runs.

Releases 1.0, 1.1 and 2.0
-------------------------

Release 1.0 and 1.1 figures come from release 1.1's release run at 65265a6, which rebuilt release 1.0's
top beside the ECO, and from the power results and clock reports on its outputs. The lane of releases 1.0
and 1.1 is one layout. Slack is the sign-off command's, with 5% derates, at the corner named.

Table 1. Sign-off setup and hold slack of the top (ns).

====== ====== ================ ================ ================
Mode   Corner Release 1.0      Release 1.1      Release 2.0
              setup / hold     setup / hold     setup / hold
====== ====== ================ ================ ================
func   slow   +1.250 / +0.435  +0.127 / +0.421  +0.676 / +0.451
func   typ    +2.367 / +0.257  +2.060 / +0.250  +2.309 / +0.251
func   fast   +2.768 / +0.148  +2.773 / +0.144  +2.763 / +0.146
shift  slow   +4.373 / +0.435  +3.486 / +0.421  +3.670 / +0.451
shift  typ    +6.567 / +0.251  +6.010 / +0.250  +6.159 / +0.251
shift  fast   +7.790 / +0.134  +7.419 / +0.135  +7.520 / +0.146
====== ====== ================ ================ ================

Table 2. The lane's sign-off slack (ns); releases 1.0 and 1.1 share the lane.

====== ====== ================ ================
Mode   Corner Release 1.0, 1.1 Release 2.0
              setup / hold     setup / hold
====== ====== ================ ================
func   slow   +0.970 / +0.378  +0.940 / +0.382
func   typ    +2.319 / +0.220  +2.127 / +0.208
func   fast   +2.833 / +0.122  +2.704 / +0.118
shift  slow   +27.219 / +0.378 +26.896 / +0.382
shift  typ    +28.153 / +0.220 +27.961 / +0.208
shift  fast   +28.667 / +0.122 +28.538 / +0.118
====== ====== ================ ================

Table 3. The rest of the comparison.

=================================================== =============== =============== ===============
Figure                                              Release 1.0     Release 1.1     Release 2.0
=================================================== =============== =============== ===============
Flat timing over both levels, setup / hold (ns)     +0.970 / +0.121 +0.126 / +0.122 +0.673 / +0.121
clk at the top's flops, mean at slow (ns)           2.714           3.038           2.419
clk skew at the top's flops, slow / fast (ns)       0.185 / 0.077   0.392 / 0.141   0.130 / 0.049
clk over both levels, insertion at slow (ns)        2.287 to 2.831  2.456 to 3.234  2.167 to 2.543
Clock net capacitance, typ, top / lane (pF)         9.214 / 17.694  10.564 / 17.694 9.370 / 18.184
Top cells placed, with / without spares             14,281          14,922          15,441 / 14,881
Lane cells placed, with / without spares            23,273          23,273          24,058 / 23,610
Lane core utilization, final, with / without spares 54.2%           54.2%           54.6% / 54.3%
Top rows utilization, final, with / without spares  52.8%           54.1%           56.4% / 55.0%
Power at the peak workload (mW)                     160.8           161.3           162.7
Top IR drop at peak, VDD / VSS                      0.469% / 0.502% 0.471% / 0.504% 0.480% / 0.517%
Lane IR drop at peak, VDD / VSS                     0.076% / 0.083% 0.076% / 0.083% 0.080% / 0.075%
Both levels at 1.25 times peak, VDD / VSS           0.581% / 0.555% 0.582% / 0.557% 0.591% / 0.550%
Current density, worst Metal1, top / lane           75.3% / 27.3%   75.4% / 27.3%   76.6% / 21.8%
Largest tap current at 1.25 times peak (mA)         65.46           65.67           66.13
=================================================== =============== =============== ===============

Cells count every placed instance but fill, decap cells, lanes and SRAMs. Utilization and current
density are the project's own checks; current density is a share of the 70% bar at 1.25 times peak.

Setup and the record mask
-------------------------

The top's setup margin at slow rose from release 1.1's +0.127 ns to +0.676 ns, and no path of the record
mask is among the worst: the five worst paths of ``clk`` at slow all start at the memory stream's head
register. The worst::

    u_feed.head_valid_q$_DFF_PP0_/Q -> ... load_slew4124/X (sg13g2_buf_2, 351 fF, slew 1.091 ns)
        -> load_slew4125/X (sg13g2_buf_2, 295 fF, slew 0.934 ns) -> ... u_feed.cap_data_q[62]$_DFFE_PP0P_/D
    data arrival 9.564 ns, slack +0.676 ns

The select of the memory stream's skid buffer fans out to the 64 capture data registers along the spine
through buffers that the slew repair put in. The flow's own extraction put the top's worst path at
+0.855 ns (lane 0's record valid into its record buffer), so it reads this one at least 0.18 ns better
than sign-off does. A trial that raised the flow's setup margins from 0.05 to 0.5 ns gave the flow +0.885 ns with the
enable read across the spine as its worst path, and was dropped; it was not signed off.

Hand-off
--------

``make handoff`` built every view of both levels. The abstracts were compared with release 1.0's::

    lef compare: build/handoff/dse_lane/dse_lane.lef has the pins, outline and obstructions of views/release_1_0/dse_lane.lef; antenna figures differ at 83 pins
    lef compare: build/handoff/dse_top/dse_top.lef has the pins, outline and obstructions of views/release_1_0/dse_top.lef; antenna figures differ at 489 pins

Neither abstract equals release 1.0's byte for byte. Outline, pins, pin order and obstructions are the
same, and only the antenna figures of these pins differ (bits of each bus in brackets), because the wiring
behind the pins was laid anew:

- lane: ``cfg_ack``, ``cfg_addr`` (2), ``cfg_rdata`` (7), ``cfg_wdata`` (1), ``clk``, ``rec_data`` (61),
  ``rec_valid``, ``rst_n``, ``scan_en``, ``scan_in`` (3), ``scan_out`` (4)
- block: ``clk``, ``match_data`` (64), ``match_ready``, ``match_valid``, ``mem_data`` (52),
  ``mem_ready``, ``mem_valid``, ``pass_in`` (142), ``pass_out`` (137), ``reg_ack``, ``reg_addr`` (16),
  ``reg_clk``, ``reg_rdata`` (16), ``reg_req``, ``reg_rst_n``, ``reg_wdata`` (29), ``reg_write``,
  ``scan_en``, ``scan_in`` (11), ``scan_out`` (10), ``test_mode``

The hand-off log names each pin. The pin tables equal the final layouts (7 tables).

At ``pass_in`` the guarded models read less hold slack than flat timing, so the difference (model less
flat) is negative: -18.1 ps at slow, -11.6 ps at typical and -7.5 ps at fast, in both modes. Setup there
reads -46.3, -40.3 and -34.2 ps, pessimistic as before. Every other group agrees within 6.6 ps at the top
and 1.9 ps at the lane.

Not checked
-----------

- Fill and density were not run on either level, and the SRAMs stay the kit's black boxes in DRC and LVS.
- The rule runs count at the top in CI only, as an extra bench; the release run's bench at the top holds
  the twelve runs of its design description.
- No gate-level simulation of the two rule runs was made.

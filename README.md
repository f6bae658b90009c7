# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
120 MHz. The memory controller streams captured 16-bit protocol symbols in overlapping segments of
512; four lanes classify them with masked-compare rules and step four search expressions through
stride-2 transition tables, two symbols a step; match records leave on a 64-bit stream to the host
DMA, and the register EXPR_ENABLE can silence any of the four expressions in the middle of a stream.
A request/acknowledge register port on its own 40 MHz clock loads the rules and tables, and its STATUS
register tells software whether the host held back the match stream. The block also carries the
acquisition front end's 144-bit capture bus from its north edge to its south edge through exactly two
register stages. Both levels carry spare cells for metal-only changes, and release 2.1 is one: ECO 2,
made in metal alone on release 2.0's spare cells.

![Routed block](doc/images/dse_top_routed.png)

The routed block (`dse_top`, 4018.08 x 2509.92 um) of release 2.0, whose cells and their places release 2.1
keeps, drawn from its GDS on Metal2 to
Metal4 and TopMetal2: four placed copies of the hardened lane partition `dse_lane` (u_lane0 and u_lane1
north, u_lane2 and u_lane3 south, each with five SRAMs) around the spine that holds the top's own logic,
the capture bus in the central channel, and the TopMetal2 supply straps with five taps per rail on the
north and south edges.

## Status

Release 2.1 is commit b017cca, and the block to integrate is `dse_top_eco2`, ECO 2 on release 2.0's routed
`dse_top`. `make signoff` from a clean checkout of it rebuilt the lane, the released top and the ECO,
wrote their hand-off views, and gave SIGNOFF PASS with `signoff run --release` on `dse_lane` (30 checks),
`dse_top` (31 checks, release 2.0 unchanged) and `dse_top_eco2` (32 checks); all 29 rows of the summary
passed, in 40 min 42 s (`runs/signoff_release_2_1.rst`). Nothing stands in a pending list. The commits
after it up to 8de6150 change only documents, run records and one self-test of the timing model check, whose fault the hold guard
of release 2.0 had put within bounds (`make signoff-selftest` passes every case again). Releases 2.0 (145d959), 1.1 (65265a6) and 1.0 (d7c27bc) stay signed
off from their own commits (see Releases).

Since release 2.1 the testbench alone has changed, ahead of the 133 MHz speed grade, and the final DEFs
and views are release 2.1's (record `bench_periods`). Its windows follow both clock periods, so it runs at
any `clk` period from 7.5 to 10 ns with `reg_clk` at 25 ns, with the released values at 8.333 ns. One run
can carry several tests, so every test of the top-level testbench, `match_stall` among them, stands in
each level's twelve runs and counts at a release. The new test `heartbeat_bits` reaches every bit of a
lane's heartbeat compare. `make signoff` from a clean checkout of commit 8501ae3, repeated on 85de75a
(which adds the lane's new throughput figure to the sign-off record), gave SIGNOFF PASS with the release
bars on all three levels and 29 of 29 summary rows, with release 2.1's DEFs byte for byte and the figures
below unchanged (`runs/bench_periods.rst`).

What changed from release 2.0:

- STATUS bit 3, MATCH_STALL, is set by every `clk` cycle in which `match_valid` is 1 and `match_ready` is 0
  and cleared by an accepted START and by `rst_n`; ID reads 0x4453_4502. The interface description gives
  the window within which a STATUS read sees a stall. The RTL and testbench change is a patch in
  `eco/eco2`; `rtl/` and `tb/` stay release 2.0's and still build it byte for byte.
- The change is made in metal alone: 15 of the top's 560 spare cells (a spare flop at the west end, four
  `buf_4` repeaters along the spine, ten gates), no cell added, removed, moved or resized, 45 nets
  rerouted, Metal1 to Metal5 and Via1 to Via4 changed. The abstract is byte for byte release 2.0's; the
  hand-off adds the list of masks to remake and marks the used spares in the spare-cell table.
- The flow's ECO stages gain a metal-only path (`doc/eco.rst`): a solver-checked plan that mends each
  changed register at one net of its own cone, a map onto the spare masters, assignment to free spares by
  place with repeaters on long nets, the route of the changed nets alone, timing without repair, the proof
  with the spare flop paired to its register, and the final stage with the used spares checked as used.
  Rerun on release 1.0's top, the functional path still gives release 1.1's ECO 1 byte for byte.
- The testbench gains the run `match_stall`; the reference model knows both releases.

Targets of release 2.1, from its release run at b017cca (record `release_2_1`); the power results come from
`make power-results` on the first release run at bef08a7, whose layouts the release run rebuilt byte for
byte:

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with expression 0 disabled | sign-off bench |
| 120 MHz at the slow corner, routed, 5% OCV | lane | setup +0.940 ns, hold +0.118 ns (fast) | release_2_1 |
| 120 MHz at the slow corner, routed, 5% OCV | top | setup +0.673 ns, hold +0.141 ns (fast), in func and shift | release_2_1 |
| Flat timing across the levels, every mode and corner | both | setup +0.670 ns, hold +0.120 ns | own check |
| Top about 10,000 cells (corrected to 8,100) | top | 8,946 synthesized (patched copy); 15,445 placed with 560 spares, 15 of them used | release_2_1 |
| 52% starting utilization in the partitions | lane | 52.0% at the floorplan, 54.6% final (54.3% without spares) | own check |
| Channels between partitions at most 40 um | top | 39.84 um | own check |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | release_2_1 |
| Pass-through in exactly two register stages | top | all 144 bits | own check |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.473% at peak, 0.591% at 1.25 times; top worst cell 0.480% at peak | release_2_1, power results |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.440% at peak, 0.550% at 1.25 times; top worst cell 0.518% at peak | release_2_1, power results |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 21.8% of the bar (Metal1), top 76.6% (Metal1); straps and vias at most 38.4% (TopMetal1) | own check |
| Tap currents at 1.25 times peak | top | at most 58.1 mA (VDD, north) and 66.2 mA (VSS, south) | power results |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains of 1153 and 1154; top 19 chains of 89 to 1318 flops, the used spare flop in its chain | own check |
| No unknown control output after reset | both | none, on the patched RTL and the final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check |
| Power at peak load (workload throughput window) | top | 162.7 mW (each lane 34.3 mW) | release_2_1 |
| Mutants caught (all, control), default draw | both | lane 28/30, 19/20 (20/20 with its extra bench in CI); top (patched copy) 28/30, 20/20 | release_2_1 |
| ECO targets: cells added, removed, moved, resized; nets rerouted | top | 0, 0, 0, 0; 45 (at most 100) | release_2_1 |

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/` (`runs/runs.rst` lists them). Earlier releases' figures are in their release records; the release
2.1 record compares 2.1 with 2.0, and the release 2.0 record compares 2.0 with 1.0 and 1.1.

Closed:

- Specification, interface, design review (with R2-1 and R2-2), integration notes, ECO stages and release
  notes; reference model and generated cases; full RTL at size with EXPR_ENABLE; the self-checking
  testbench (fifteen tests in twelve runs at each level, sixteen with ECO 2's patch, all counted at a
  release, passing at `clk` periods of 7.5, 8.333 and 10 ns) and the lane testbench; coverage 100% of
  lines at both levels.
- Constraints by mode for both levels; synthesis, floorplan, power grid, scan, spare cells, placement,
  clock trees with the trunk rule, routing and the routed repair of both levels, with each repaired
  netlist proved equal to its routed netlist and the placed lane (spares in) proved equal to its RTL.
- Hand-off views of both levels (`make handoff`) with the spare-cell tables, the committed views held to a
  fresh build by sign-off, timing models in both modes checked against flat timing, and the bus pin order
  tables.
- Power integrity results per rail and level, tap currents and drop maps (`make power-results`).
- Clock insertion delay, skew and clock net capacitance of all three releases (clock tree record).
- ECO 2 in metal only as the sign-off level `dse_top_eco2`: its specification, interface and review rows
  (ECO2-1 to ECO2-3), the patched testbench and model, the metal-only ECO stages with their self-tests
  (proof on a spoiled used spare, spare check on a used spare left off the list, a patch that needs more
  spares than are within reach, a layout comparison on a fill cell taken out, the mask list on an added
  shape), the hand-off views with the mask list, and power results (records `top_eco2`, `release_2_1`).

Open and known weaknesses:

- ECO 2's flag runs along the spine beside clock trunk wires, and sign-off's extraction gives 75 clock nets
  161 fF more coupling. The `clk` arrival at the top's flops rises by 0.067 ns at slow and their skew from
  0.130 to 0.188 ns, though no clock wire changed; setup lost 3 ps and hold 5 ps, and every limit is met
  (release 2.1 record).
- No mutant of the default draw falls in ECO 2's logic. The seed 2 draw of the ECO level has one (the
  clear of the flag by an accepted START, inverted), which `match_stall` catches.
- The top's sign-off setup margin is +0.673 ns in release 2.1 (+0.676 ns in 2.0), against release 1.0's
  +1.250 ns and 1.1's +0.127 ns. The record mask no longer limits it: the five worst paths at slow run from the memory stream's head register
  (`u_feed.head_valid_q`) to the capture data registers through repair buffers that drive 0.3 pF with a
  1 ns slew. The flow's own extraction reads that path at least 0.18 ns better than sign-off does.
- Release 3.0's global route of the top closes with none over, so nothing is left to the detailed router.
- Mutant draws with seed 2 and 3 leave survivors that stand with their reasons in the mutant record; the
  seed-2 draws of the top and of the ECO level miss their bar (24 of 30). The lane testbench, a testbench
  of another top, stays the lane level's extra bench and does not count at a release, so the lane's
  default draw counts 19 of 20 in control logic there (20 of 20 in CI).
- The second STATUS read of `start`'s idle window samples a few `clk` cycles before the pair's last record
  leaves, so a lane that drops its record state from `cap_idle` shows at one or two of its eight offsets
  at each period tried, and could be missed at another period (record `bench_periods`).
- `heartbeat_bits` covers lane 0 only; lanes 1 to 3 pass the same streams with `+heartbeat_lane=N` but
  are not run in the lists. The merge's own heartbeat compare is not swept bit by bit.
- Fill and density are left to the chip. The block's GDS carries no fill, and the kit's density rules
  were not run on the block.
- The SRAMs are the kit's black boxes in DRC and LVS, and their own supply drop is not modelled.
- The top's timing models read up to 46 ps less setup slack than flat timing at the pass-through inputs,
  and with the guard up to 18 ps less hold slack there (hand-off in the release 2.0 record).
- Gate-level simulation needs the testbench's released start before its power-on reset: a two-state
  simulation sees an asynchronous clear only on its edge (routed top hold repair record).
- Each spare group's low tie drives 23 pins against the library's fanout limit of 8; the repair leaves
  them (RSZ-9918), and sign-off's electrical check passes.

## RTL freeze

The RTL was frozen at commit e20a4f5 (the record flags written at constant offsets). One change was made
since, for release 2.0: ECO 1's patch, which release 1.1 applied to a copy of the sources as a functional
ECO on the routed top (ECO 1 record), went into `rtl/` and `tb/` as ordinary source at commit 95c03f7, so
that synthesis and placement build the record mask beside the record select. The RTL is frozen again from
that commit, and later changes need a reason from a report, a review or a failing test. ECO 2 leaves
`rtl/` as it is: its change is a patch in `eco/eco2` that make applies to a copy. The outline is
unchanged:

| Item | Size |
|---|---|
| die | 4018.08 x 2509.92 um (1.601:1) |
| lane partition | 1985.28 x 1179.36 um, core 1977.60 x 1171.80 um |
| spine | 143.64 um |
| channels | 39.84 um |

## Releases

| Release | Commit | Block | Record |
|---|---|---|---|
| 2.1 | b017cca | `dse_top_eco2`, ECO 2 in metal only on release 2.0's routed top | `runs/signoff_release_2_1.rst` |
| 2.0 | 145d959 | `dse_top` with spare cells, ECO 1 in the RTL | `runs/signoff_release_2_0.rst` |
| 1.1 | 65265a6 | `dse_top_eco1`, ECO 1 on release 1.0's routed top | `runs/signoff_release_1_1.rst` |
| 1.0 | d7c27bc | `dse_top` | `runs/signoff_release.rst` |

`doc/release_notes.rst` says what changed in each. An earlier release is rebuilt and signed off from its
own commit, in a checkout of its own with `build/` linked to an empty folder outside it:

    git worktree add ../bentbill-1.1 65265a6 && cd ../bentbill-1.1
    mkdir -p /var/cache/bentbill-1.1 && ln -s /var/cache/bentbill-1.1 build && make signoff

and the same with 145d959 for release 2.0 and d7c27bc for release 1.0. Release 1.1's `make signoff` also
rebuilds release 1.0's top, which its ECO starts from, and release 2.1's rebuilds release 2.0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dse_lane.f` and `dse_top.f` list the files |
| `tb/` | the self-checking top-level testbench and the lane testbench |
| `designs/` | the design description of the lane (the top's is `design.json`) |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library, each level's scripts and make rules, the ECO stages, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of the lane and the top, and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO stages, release notes |
| `views/` | hand-off abstracts, timing models, SDC, spare-cell tables and pin order tables generated from the final layouts, and release 1.0's abstracts |
| `runs/` | the run table and run records |
| `scripts/` | the project's own checks and reports |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, reports and checks, Verilator, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME`, the Python package `z3-solver` for the
metal-only ECO plan (`python3 -m pip install -r requirements.txt`; CI installs it), and the `signoff`
command, which is the project's sign-off.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the lane and the top, the lane flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan check with its self-test, the equivalence proof of the placed lane netlist (spare cells
in) against the RTL, and `signoff run --early` on both levels. `build/` should be a link to a folder outside the checkout.

## Sign-off and hand-off

`make signoff` builds both levels to GDS with their hand-off views, runs `signoff run --release`
whole on `dse_lane` and `dse_top` in turn (`SIGNOFF_FLAGS=` gives a plain whole run, and `--record` renews
`runs/signoff.csv`), then the project's own checks (scan shift, unknown outputs, flat timing, clock-path
slew, current density, TopMetal2 wide spacing, pass-through stages, floorplan figures, pin order tables,
timing models against flat timing) and the clock report, and writes
`build/signoff/summary.txt`.
`make signoff-selftest` shows each own check failing on a spoiled input, the ECO stages' checks on the
small metal-only ECO in `tests/cases/eco_selftest`, which is a test input and no change to the block. `make bench-periods` runs the
design, bench and coverage checks of every level at `clk` periods of 7.5, 8.333 and 10 ns, from copies of
the design descriptions in `build/periods`.

`make handoff` writes GDS, LEF, Liberty at three corners (for the block one set a mode,
`dse_top_shift_CORNER.lib` in shift), netlists, SPEF at three corners, SDC for both modes, the spare-cell
table and a manifest for each level into `build/handoff/LEVEL`, and compares each abstract with release
1.0's. `make handoff-commit-views` and `make pin-order-views` renew the committed copies in `views/`.
`make power-results`, after the sign-off runs, writes the power integrity results into
`build/power/dse_top` and redraws the drop maps. `make clock-report` and `make clock-trunks` give the clock
figures, and `make pictures` draws the routed layouts.

The flow's ECO stages (`make eco ECO_NAME=...`, on release 3.0's routed top by default) take a later change to a
routed database, as a functional ECO or, after mask release, in metal only on the spare cells;
`doc/eco.rst` describes them.

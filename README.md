# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
120 MHz. The memory controller streams captured 16-bit protocol symbols in overlapping segments of
512; four lanes classify them with masked-compare rules and step four search expressions through
stride-2 transition tables, two symbols a step; match records leave on a 64-bit stream to the host
DMA, and the register EXPR_ENABLE can silence any of the four expressions in the middle of a stream.
A request/acknowledge register port on its own 40 MHz clock loads the rules and tables. The block
also carries the acquisition front end's 144-bit capture bus from its north edge to its south edge
through exactly two register stages. Both levels carry spare cells for metal-only changes.

![Routed block](doc/images/dse_top_routed.png)

The routed block (`dse_top`, 4018.08 x 2509.92 um) of release 2.0, drawn from its GDS on Metal2 to
Metal4 and TopMetal2: four placed copies of the hardened lane partition `dse_lane` (u_lane0 and u_lane1
north, u_lane2 and u_lane3 south, each with five SRAMs) around the spine that holds the top's own logic,
the capture bus in the central channel, and the TopMetal2 supply straps with five taps per rail on the
north and south edges.

## Status

Release 2.0 is commit 145d959, and the block to integrate is `dse_top`. `make signoff` from a clean
checkout of it rebuilt both levels, wrote their hand-off views, and gave SIGNOFF PASS with
`signoff run --release` on `dse_lane` (31 checks) and on `dse_top` (32 checks); all 18 rows of the
summary passed, in 31 min 20 s (`runs/signoff_release_2_0.rst`). Nothing stands in a pending list. Later
commits change only documents, pictures, run records and the tools' step table. Releases 1.1 (65265a6) and 1.0 (d7c27bc) stay signed off from their own commits
(see Releases).

What changed from release 1.1:

- ECO 1's RTL and testbench patches are ordinary source in `rtl/` and `tb/`, so synthesis and placement
  build the record mask beside the record select. The function is release 1.1's, and EXPR_ENABLE at 0xF
  still gives release 1.0's behaviour. The level `dse_top_eco1` and its patches left the tree; the ECO
  stages stay as the flow's general functional-ECO stages (`doc/eco.rst`).
- Spare cells: 32 groups in each lane and 40 in the top, each of 2 `inv_2`, 2 `nand2_1`, 2 `nor2_1`,
  `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1`, `buf_4` and a scan flop `sdfrbp_1`, with its own tie cells.
  Gates have their inputs tied low and are kept from repair; spare flops hang on a clock leaf, with D low
  and RESET_B high, in a chain of their clock (two on `reg_clk` beside `u_regs`). A table of each level's
  spares is a hand-off view, and the integration notes say how a metal-only change uses them.
- The clock trunks above the leaves route on a double-spacing rule at both levels, assigned after the
  clock stage's repair. Every hold repair times modes func and shift.
- New testbench runs check every rule register of every lane read back with distinct values, the
  rule-expression select and rule priority in every lane.
- The top's side pins are placed from the committed pin tables, so both abstracts keep release 1.0's pins,
  outline and obstructions; only antenna figures differ (489 pins of the block, 83 of the lane).
- The block's timing models carry a hold guard at `pass_in` (49, 41 and 31 ps at slow, typical and fast),
  so they never read more hold slack there than flat timing.
- The top's global route may leave up to 400 tracks of spine overflow to the detailed router, which
  routes the top clean (record of routing the top's spine in release 2.0).
- The top's setup margin at sign-off is +0.676 ns, against +0.127 ns in release 1.1 and +1.250 ns in
  release 1.0, and `clk` skew at the top's flops is 0.130 ns, against 0.392 and 0.185 ns.

Targets of release 2.0, from its release run at 145d959 (records `release_2_0_lane` and
`release_2_0_top`). The power results come from `make power-results` on the record run at 94450b8, whose
layouts the release run rebuilt byte for byte:

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with expression 0 disabled | sign-off bench |
| 120 MHz at the slow corner, routed, 5% OCV | lane | setup +0.940 ns, hold +0.118 ns (fast) | release_2_0_lane |
| 120 MHz at the slow corner, routed, 5% OCV | top | setup +0.676 ns, hold +0.146 ns (fast), in func and shift | release_2_0_top |
| Flat timing across the levels, every mode and corner | both | setup +0.673 ns, hold +0.121 ns | own check |
| Top about 10,000 cells (corrected to 8,100) | top | 8,927 synthesized; 15,441 placed with 560 spares | release_2_0_top |
| 52% starting utilization in the partitions | lane | 52.0% at the floorplan, 54.6% final (54.3% without spares) | own check |
| Channels between partitions at most 40 um | top | 39.84 um | own check |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | release_2_0_top |
| Pass-through in exactly two register stages | top | all 144 bits | own check |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.473% at peak, 0.591% at 1.25 times; top worst cell 0.480% at peak | release_2_0_top, power results |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.440% at peak, 0.550% at 1.25 times; top worst cell 0.517% at peak | release_2_0_top, power results |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 21.8% of the bar (Metal1), top 76.6% (Metal1); straps and vias at most 38.4% (TopMetal1) | own check |
| Tap currents at 1.25 times peak | top | at most 58.0 mA (VDD, north) and 66.1 mA (VSS, south) | power results |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains of 1153 and 1154; top 19 chains of 89 to 1318 flops | own check |
| No unknown control output after reset | both | none, on the RTL and the final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check |
| Power at peak load (workload throughput window) | top | 162.7 mW (each lane 34.3 mW) | release_2_0_top |
| Mutants caught (all, control), default draw | both | lane 28/30, 19/20 (20/20 with its extra bench in CI); top 27/30, 20/20 | release_2_0_lane, release_2_0_top |

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/` (`runs/runs.rst` lists them). Release 1.0's and 1.1's figures are in their release records, and
the release 2.0 record compares the three.

Closed:

- Specification, interface, design review (with R2-1 and R2-2), integration notes, ECO stages and release
  notes; reference model and generated cases; full RTL at size with EXPR_ENABLE; the self-checking
  testbench (fourteen runs, passing in Verilator and in the simulator) and the lane testbench; coverage
  100% of lines at both levels.
- Constraints by mode for both levels; synthesis, floorplan, power grid, scan, spare cells, placement,
  clock trees with the trunk rule, routing and the routed repair of both levels, with each repaired
  netlist proved equal to its routed netlist and the placed lane (spares in) proved equal to its RTL.
- Hand-off views of both levels (`make handoff`) with the spare-cell tables, the committed views held to a
  fresh build by sign-off, timing models in both modes checked against flat timing, and the bus pin order
  tables.
- Power integrity results per rail and level, tap currents and drop maps (`make power-results`).
- Clock insertion delay, skew and clock net capacitance of all three releases (clock tree record).

Open and known weaknesses:

- The top's sign-off setup margin is +0.676 ns, against release 1.0's +1.250 ns and 1.1's +0.127 ns. The
  record mask no longer limits it: the five worst paths at slow run from the memory stream's head register
  (`u_feed.head_valid_q`) to the capture data registers through repair buffers that drive 0.3 pF with a
  1 ns slew. The flow's own extraction reads that path at least 0.18 ns better than sign-off does.
- The top's global route ends up to about 200 tracks over in the spine at the channel's mouth, and the
  flow leaves that to the detailed router (up to 400 tracks); the spine has no horizontal tracks to spare.
- At the top the two rule runs stand as an extra bench, since the sign-off command accepts at most twelve
  runs in a design's bench list, so they count in CI and not at a release. Mutant draws with seed 2 and 3
  leave survivors that stand with their reasons in the mutant record; the top's seed-2 draw misses its bar
  (24 of 30).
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
that commit, and later changes need a reason from a report, a review or a failing test. The outline is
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
| 2.0 | 145d959 | `dse_top` with spare cells, ECO 1 in the RTL | `runs/signoff_release_2_0.rst` |
| 1.1 | 65265a6 | `dse_top_eco1`, ECO 1 on release 1.0's routed top | `runs/signoff_release_1_1.rst` |
| 1.0 | d7c27bc | `dse_top` | `runs/signoff_release.rst` |

`doc/release_notes.rst` says what changed in each. An earlier release is rebuilt and signed off from its
own commit, in a checkout of its own with `build/` linked to an empty folder outside it:

    git worktree add ../bentbill-1.1 65265a6 && cd ../bentbill-1.1
    mkdir -p /var/cache/bentbill-1.1 && ln -s /var/cache/bentbill-1.1 build && make signoff

and the same with d7c27bc for release 1.0. Release 1.1's `make signoff` also rebuilds release 1.0's top,
which its ECO starts from.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dse_lane.f` and `dse_top.f` list the files |
| `tb/` | the self-checking top-level testbench and the lane testbench |
| `designs/` | the lane's design description (the top's is `design.json`) |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library, each level's scripts and make rules, the functional-ECO stages, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of the lane and the top, and the locked limits |
| `doc/` | specification, interface, design review, integration notes, ECO stages, release notes |
| `views/` | hand-off abstracts, timing models, SDC, spare-cell tables and pin order tables generated from the final layouts, and release 1.0's abstracts |
| `runs/` | the run table and run records |
| `scripts/` | the project's own checks and reports |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, reports and checks, Verilator, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the lane and the top, the lane flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan and scan check with its self-test, the equivalence
proof of the placed lane netlist (spare cells in) against the RTL, and `signoff run --early` on both
levels. `build/` should be a link to a folder outside the checkout.

## Sign-off and hand-off

`make signoff` builds both levels to GDS with their hand-off views, runs `signoff run --release` whole on
`dse_lane` and then on `dse_top` (`SIGNOFF_FLAGS=` gives a plain whole run, and `--record` renews
`runs/signoff.csv`), then the project's own checks (scan shift, unknown outputs, flat timing, clock-path
slew, current density, TopMetal2 wide spacing, pass-through stages, floorplan figures, pin order tables,
timing models against flat timing) and the clock report, and writes `build/signoff/summary.txt`.
`make signoff-selftest` shows each own check failing on a spoiled input.

`make handoff` writes GDS, LEF, Liberty at three corners (for the block one set a mode,
`dse_top_shift_CORNER.lib` in shift), netlists, SPEF at three corners, SDC for both modes, the spare-cell
table and a manifest for each level into `build/handoff/LEVEL`, and compares each abstract with release
1.0's. `make handoff-commit-views` and `make pin-order-views` renew the committed copies in `views/`.
`make power-results`, after the sign-off runs, writes the power integrity results into
`build/power/dse_top` and redraws the drop maps. `make clock-report` and `make clock-trunks` give the clock
figures, and `make pictures` draws the routed layouts.

The flow's functional-ECO stages (`make eco ECO_NAME=...`) take a later change to a routed database;
`doc/eco.rst` describes them. No ECO is defined at release 2.0.

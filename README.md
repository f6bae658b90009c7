# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
133.33 MHz (release 3.0, the speed grade), which also serves the 120 MHz product. The memory controller
streams captured 16-bit protocol symbols in overlapping segments of 512; four lanes classify them with
masked-compare rules and step four search expressions through stride-2 transition tables, two symbols a
step; match records leave on a 64-bit stream to the host DMA, and the register EXPR_ENABLE can silence any
of the four expressions in the middle of a stream. A request/acknowledge register port on its own 40 MHz
clock loads the rules and tables, and its STATUS register tells software whether the host held back the
match stream. The block also carries the acquisition front end's 144-bit capture bus from its north edge to
its south edge through exactly two register stages. Both levels carry spare cells for metal-only changes.

![Routed block](doc/images/dse_top_routed.png)

The routed block (`dse_top`, 4018.08 x 2509.92 um) of release 3.0, drawn from its GDS on Metal2 to Metal4
and TopMetal2: four placed copies of the hardened lane partition `dse_lane` (u_lane0 and u_lane1 north,
u_lane2 and u_lane3 south, each with five SRAMs) around the spine that holds the top's own logic, the
capture bus in the central channel, and the TopMetal2 supply straps with five taps per rail on the north and
south edges.

## Status

Release 3.0 is commit a9f3f58, and the block to integrate is `dse_top`. It closes both levels with `clk` at
7.5 ns as a drop-in for release 2.1: the same function, register map and ID (0x4453_4502), ports, pins, pin
order, outlines, SRAMs and supply taps. `make signoff` from a clean checkout of it rebuilt both levels to
GDS with their hand-off views and gave SIGNOFF PASS with `signoff run --release` on `dse_lane` (31 checks)
and `dse_top` (32 checks); all 18 rows of the summary passed, in 32 min 7 s (record `signoff_release_3_0`). Nothing stands in a
pending list. The commits after it change only documents, run records and pictures. Releases 2.1 (b017cca, its
documents up to 32166ca), 2.0 (145d959), 1.1 (65265a6) and 1.0 (d7c27bc) stay signed off from their own
commits (see Releases).

What changed from release 2.1:

- The locked limits and the design descriptions put `clk` at 7.5 ns, so the bench runs, power, IR drop and
  current density are at 133.33 MHz. The testbench is release 2.1's with ECO 2's patch, and its clock-ratio
  windows follow both periods (record `bench_periods`).
- ECO 2's change (STATUS bit 3, MATCH_STALL, and the ID) is ordinary RTL, and `match_stall` runs with
  `table_access` in a counted run of the top. The ECO level `dse_top_eco2` left the tree.
- The top's capture-write enables come from 18 copies of the memory stream's head register, one beside each
  group of 8 to 16 capture registers, proved equal to release 2.1's RTL with each copy paired to the
  original (record `top_enable_copies`).
- Each SRAM's read registers are clocked after its clock pin: 0.40 ns in the transition banks and 0.45 ns in
  the capture bank, within sign-off's 0.5 ns of the mean for registers on port paths.
- The lane core is set to the released 1977.60 x 1171.80 um and the lane's pins come from the committed pin
  table, so that a new netlist cannot move the outline or the pins (review item R3-2).
- The flow extracts with the technology LEF's via resistances, as sign-off does, and now reads the 100
  worst paths of each level within 50 ps of sign-off or pessimistic (record `flow_extraction`).
- The lanes' record registers stay on their own side of the channel and the capture bus's input block is
  planned bit by bit, so the top's global route closes with none over, and the routed top is repaired
  wherever setup keeps less than 0.1 ns (record `speed_grade_closure`).
- Each spare group ties its low pins to three tielo cells (8, 8 and 7 pins) and the flop's reset to one
  tiehi (review item R3-4).

Targets of release 3.0, from its record run at 5d2488b, whose layouts the release run at a9f3f58 rebuilt
byte for byte, and from `make power-results` on it (record `signoff_release_3_0`). Every port budget is an
absolute delay, so the 120 MHz product has 0.833 ns more setup slack on every path:

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with expression 0 disabled | sign-off bench |
| 133.33 MHz (7.5 ns) at the slow corner, routed, 5% OCV | lane | setup +0.370 ns, hold +0.131 ns (fast) | release_3_0 |
| 133.33 MHz (7.5 ns) at the slow corner, routed, 5% OCV | top | setup +0.217 ns, hold +0.149 ns (fast), in func and shift | release_3_0 |
| Flat timing across the levels, every mode and corner | both | setup +0.216 ns, hold +0.116 ns | own check |
| Top about 10,000 cells (corrected to 8,100) | top | 8,931 synthesized; 16,132 placed with 640 spares | release_3_0 |
| 52% starting utilization in the partitions | lane | 51.9% at the floorplan, 55.0% final (54.7% without spares) | own check |
| Channels between partitions at most 40 um | top | 39.84 um | own check |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | release_3_0 |
| Pass-through in exactly two register stages | top | all 144 bits | own check |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.558% at peak, 0.698% at 1.25 times; top worst cell 0.525% at peak | power results |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.544% at peak, 0.679% at 1.25 times; top worst cell 0.579% at peak | power results |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 28.6% of the bar (Metal1), top 90.3% (Metal1); straps and vias at most 43.0% (TopMetal1) | own check |
| Tap currents at 1.25 times peak | top | at most 64.9 mA (VDD, north) and 74.0 mA (VSS, south) | power results |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains of 1153 and 1154; top 19 chains of 89 to 1327 flops | own check |
| No unknown control output after reset | both | none, on the RTL and the final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check |
| Power at peak load (workload throughput window) | top | 181.9 mW (each lane 38.6 mW) | release_3_0 |
| Mutants caught (all, control), default draw | both | lane 28/30, 19/20 (20/20 with its extra bench in the record run and CI); top 28/30, 20/20 | release_3_0 |

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/` (`runs/runs.rst` lists them). Earlier releases' figures are in their release records; the release
3.0 record compares 3.0 with 2.1. Release 2.1's block, the ECO level, had 15,441 placed cells as sign-off
counts them (an earlier README gave 15,445).

Closed:

- Specification, interface, design review (with R3-1 to R3-4), integration notes, ECO stages and release
  notes; reference model and generated cases; full RTL at size with EXPR_ENABLE and MATCH_STALL; the
  self-checking testbench (sixteen tests in twelve runs at each level, all counted at a release, passing at
  `clk` periods of 7.5, 8.333 and 10 ns) and the lane testbench; coverage 100% of lines at both levels.
- Constraints by mode for both levels at 7.5 ns; synthesis, floorplan, power grid, scan, spare cells,
  placement, clock trees with the trunk rule and the read-register leads, routing with no global-route
  overflow, and the routed repair of both levels, with each repaired netlist proved equal to its routed
  netlist, the placed lane (spares in) proved equal to its RTL, and the top's RTL proved equal to release
  2.1's with the register copies paired.
- The flow's extraction set against sign-off's, with the slack table of the worst paths of both levels.
- Hand-off views of both levels (`make handoff`) with the spare-cell tables, each abstract compared with
  release 2.1's, the committed views held to a fresh build by sign-off, timing models at 7.5 ns in both
  modes checked against flat timing, and the bus pin order tables, unchanged.
- Power integrity results per rail and level, tap currents and drop maps (`make power-results`).
- Clock insertion delay, skew and clock net capacitance (clock tree record and `make clock-report`).
- The ECO stages, functional and metal-only, with their self-tests on release 3.0's routed top.

Open and known weaknesses:

- The top's worst setup paths (+0.217 ns at sign-off) are the merge's record select paths, which cross the
  channel's mouth. The mouth keeps its global route within its tracks with little to spare (513 to 591
  tracks a column against about 600), and a later change that overflows stops the flow at global route.
- The lane's global route ends 29 tracks over the adjusted capacity on 17 gcell edges, all with free
  tracks, and the detailed router routes it clean.
- Mutant draws with seeds 2 and 3 were not run on release 3.0's RTL. On release 2.1's they left survivors
  that stand with their reasons in the mutant record, and the seed-2 draws of the top and of the ECO level
  missed their bar (24 of 30). The lane testbench, a testbench of another top, stays the lane level's
  extra bench and does not count at a release, so the lane's default draw counts 19 of 20 in control logic
  there (20 of 20 with it). The survivor is mutant 99, `count_q == 4'd0` stuck at 1 in the lane's
  `records_idle`, the case that the idle window below reaches at only a few offsets.
- The second STATUS read of `start`'s idle window samples a few `clk` cycles before the pair's last record
  leaves, so a lane that drops its record state from `cap_idle` shows at one or two of its eight offsets
  at each period tried, and could be missed at another period (record `bench_periods`).
- `heartbeat_bits` covers lane 0 only; lanes 1 to 3 pass the same streams with `+heartbeat_lane=N` but
  are not run in the lists. The merge's own heartbeat compare is not swept bit by bit.
- `signoff run --early` on the top's synthesized netlist finds no path for the `reg_clk` scan chain's
  exceptions once the lane's timing views exist, since that chain is stitched after placement. CI runs it
  before the lane has views, as the early run's own notes allow.
- Fill and density are left to the chip. The block's GDS carries no fill, and the kit's density rules
  were not run on the block.
- The SRAMs are the kit's black boxes in DRC and LVS, and their own supply drop is not modelled.
- Gate-level simulation needs the testbench's released start before its power-on reset: a two-state
  simulation sees an asynchronous clear only on its edge (routed top hold repair record).

## RTL freeze

The RTL was frozen at commit e20a4f5 (the record flags written at constant offsets). ECO 1's patch went
into `rtl/` and `tb/` at commit 95c03f7 for release 2.0, and ECO 2's at a2560c7 for release 3.0, each so
that synthesis and placement build its logic where it serves. Release 3.0 adds one change for timing, the
18 copies of `u_feed.head_valid_q` (841a9f8), proved equal to release 2.1's patched RTL by `make
rtl-equivalence`. The RTL is frozen again from that commit, and later changes need a reason from a report,
a review or a failing test. The outline is unchanged:

| Item | Size |
|---|---|
| die | 4018.08 x 2509.92 um (1.601:1) |
| lane partition | 1985.28 x 1179.36 um, core 1977.60 x 1171.80 um |
| spine | 143.64 um |
| channels | 39.84 um |

## Releases

| Release | Commit | Block | Record |
|---|---|---|---|
| 3.0 | a9f3f58 | `dse_top` at 133.33 MHz, a drop-in for release 2.1 | `runs/signoff_release_3_0.rst` |
| 2.1 | b017cca | `dse_top_eco2`, ECO 2 in metal only on release 2.0's routed top | `runs/signoff_release_2_1.rst` |
| 2.0 | 145d959 | `dse_top` with spare cells, ECO 1 in the RTL | `runs/signoff_release_2_0.rst` |
| 1.1 | 65265a6 | `dse_top_eco1`, ECO 1 on release 1.0's routed top | `runs/signoff_release_1_1.rst` |
| 1.0 | d7c27bc | `dse_top` | `runs/signoff_release.rst` |

`doc/release_notes.rst` says what changed in each. An earlier release is rebuilt and signed off from its
own commit, in a checkout of its own with `build/` linked to an empty folder outside it:

    git worktree add ../bentbill-2.1 b017cca && cd ../bentbill-2.1
    mkdir -p /var/cache/bentbill-2.1 && ln -s /var/cache/bentbill-2.1 build && make signoff

and the same with 145d959 for release 2.0, 65265a6 for release 1.1 and d7c27bc for release 1.0. Release
2.1's `make signoff` also rebuilds release 2.0's top, which its ECO starts from, and release 1.1's rebuilds
release 1.0's. Release 2.1's documents and testbench were brought up to 32166ca after it; that commit still
builds release 2.1's layouts byte for byte.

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
| `views/` | hand-off abstracts, timing models, SDC, spare-cell tables and pin order tables generated from the final layouts, and the abstracts of releases 1.0 and 2.1 |
| `runs/` | the run table and run records |
| `tests/` | the cases that the model generates for the testbench, and the ECO stages' self-test input |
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
in) against the RTL, `signoff run --early` on both levels, and the proof of each level's synthesized netlist
against its RTL and release 3.0's, every register paired and the clock gates read as enables (`make
rtl-equivalence`). `build/` should be a link to a folder outside the checkout.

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
2.1's (`views/release_2_1`). `make handoff-commit-views` and `make pin-order-views` renew the committed copies in `views/`.
`make power-results`, after the sign-off runs, writes the power integrity results into
`build/power/dse_top` and redraws the drop maps. `make clock-report` and `make clock-trunks` give the clock
figures, and `make pictures` draws the routed layouts. `make extraction-gap` sets the flow's slack on the
100 worst setup endpoints of each routed level against sign-off's (record `flow_extraction`), and
`make rtl-equivalence` proves both levels' release 3.1 RTL against release 3.0's with every register paired
(record `rtl_equivalence_gating`).

The flow's ECO stages (`make eco ECO_NAME=...`, on release 3.0's routed top by default) take a later change to a
routed database, as a functional ECO or, after mask release, in metal only on the spare cells;
`doc/eco.rst` describes them.

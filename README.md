# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
133.33 MHz (release 3.1, the speed grade with clock gating), which also serves the 120 MHz product. The memory controller
streams captured 16-bit protocol symbols in overlapping segments of 512; four lanes classify them with
masked-compare rules and step four search expressions through stride-2 transition tables, two symbols a
step; match records leave on a 64-bit stream to the host DMA, and the register EXPR_ENABLE can silence any
of the four expressions in the middle of a stream. A request/acknowledge register port on its own 40 MHz
clock loads the rules and tables, and its STATUS register tells software whether the host held back the
match stream. The block also carries the acquisition front end's 144-bit capture bus from its north edge to
its south edge through exactly two register stages. Both levels carry spare cells for metal-only changes.

![Routed block](doc/images/dse_top_routed.png)

The routed block (`dse_top`, 4018.08 x 2509.92 um) of release 3.1, drawn from its GDS on Metal2 to Metal4
and TopMetal2: four placed copies of the hardened lane partition `dse_lane` (u_lane0 and u_lane1 north,
u_lane2 and u_lane3 south, each with five SRAMs) around the spine that holds the top's own logic, the
capture bus in the central channel, and the TopMetal2 supply straps with five taps per rail on the north and
south edges.

## Status

Release 3.1 is commit 12f2add, and the block to integrate is `dse_top`. It recovers power by clock gating,
as a drop-in for release 3.0: the same function, register map and ID (0x4453_4502), ports, pins, pin
order, outlines, SRAMs, spare cells, supply taps and timing at 7.5 ns. `make signoff` from a clean checkout of it rebuilt both
levels to GDS with their hand-off views and gave SIGNOFF PASS with `signoff run --release` on `dse_lane` (31
checks) and `dse_top` (32 checks), with both power goals met; all 18 rows of the summary passed, in 31 min
13 s (record `signoff_release_3_1`). The commits after it up to 85b76cb change documents, run records, pictures, the
tools' notes and the metal-only ECO stages' plan and self-tests, which the release's layouts and sign-off
do not read. A second clean `make signoff` at e288b6c, with the commits up to it in, passed the same way with the
same layouts, and CI passed there in 15 min 52 s. The peak power is 153.27 mW for the block (goal 165 mW)
and 33.34 mW a lane (goal 35.5 mW), against 181.9 and 38.6 mW in release 3.0. Releases 3.0 (a9f3f58, its
documents up to 2d3a08b), 2.1 (b017cca, its documents up to 32166ca), 2.0 (145d959), 1.1 (65265a6) and 1.0
(d7c27bc) stay signed off from their own commits (see Releases).

Since e910708 the top's locked limits hold the block to the kit's density rules, which release 3.1's GDS
does not meet. The commits since then fill both levels, with the same RTL, function, ports, pins, pin
order, outlines, SRAMs, supply taps and timing at 7.5 ns, and the same spare cells, of which the top's
groups 25 to 31 and 33 to 39 now stand a few sites from release 3.1's places (see Fill and density below). A
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of ffc0b56 gave SIGNOFF PASS on `dse_lane` (30
checks) and `dse_top` (31 checks, the density rules among them), and all 18 rows of the summary passed, in
about 82 minutes (record `fill_density`). Its figures are in `runs/signoff.csv` from 5504f7f. A plain
`make signoff` from a clean checkout of 5504f7f then gave SIGNOFF PASS with `signoff run --release` on
`dse_lane` (31 checks) and `dse_top` (32 checks, the record among them), and all 18 rows of the summary
passed, in 85 min 38 s, with DEFs byte for byte those of the record run (lane sha256 ef1950813d0b, top
e463381883ca). a25b084 and 1929997 change the fill stage's workers and its density pass. A plain `make
signoff` from a clean checkout of 1929997, on 8 cores with 23.5 GiB of memory, gave SIGNOFF PASS in the
same way in 48 min 54 s, with the same DEFs and sign-off figures, GDS equal in content and the same density
reports (record `fill_workers`). The commits after 1929997 change documents, run records and a comment in
the sign-off make file only, and CI passed at c39b101 in 12 min 19 s. No numbered release has been made of these layouts, and nothing stands in a
pending list.

What changed from release 3.0:

- The locked limits gain the peak power goals. The testbench and its workload run are release 3.0's.
- Every register group with one load condition, at least eight bits and a minority of loads in the
  workload takes its clock through a gate of its own, with `scan_en` on the gate's test enable, and loses
  its hold path: 14 gates over 735 flops in a lane and 24 over 1,324 flops at the top, among them the
  merge's 16 record buffer entries. No register was added, removed or renamed.
- The lane's class queue and record queue entry 7 keep the free clock, because the lane's floorplan needs
  the netlist to start at 52% of the released core, and gating every candidate started it at 51.41%
  (review item P-1, record `clock_gating`). The lane starts at 51.53%.
- `make rtl-equivalence` proves both levels' RTL equal to release 3.0's, every register paired to itself
  and each gate read as its registers' enable (record `rtl_equivalence_gating`).
- The top's clock stage copies every gate over eight registers beside each cluster of eight, so that no
  gated branch runs deeper than a free one. With one gate an entry, the merge's gated trees had made the
  top's tree 0.9 ns deeper and failed setup (record `clock_gating`). Each level's clock stage reports the
  tree under every gate.
- The top's worst path of release 3.0, the merge's write enable through the fan-out to 64 selects an
  entry, is gone. Top setup rose from +0.217 to +0.294 ns at sign-off.
- New reports: the power breakdown by group with each gated group's load rate (`make power-groups`) and
  every gate's enable slack at slow and fast in both modes (`make gate-enables`). Abstracts are compared
  with release 3.0's (`views/release_3_0`).

Targets of release 3.1, from its record run at 327265e, whose layouts the release run at 12f2add rebuilt byte for byte, and from `make power-results`,
`make power-groups` and `make gate-enables` on it (record `signoff_release_3_1`). Every port budget is an
absolute delay, so the 120 MHz product has 0.833 ns more setup slack on every path:

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with expression 0 disabled | sign-off bench |
| 133.33 MHz (7.5 ns) at the slow corner, routed, 5% OCV | lane | setup +0.353 ns, hold +0.132 ns (fast) | release_3_1 |
| 133.33 MHz (7.5 ns) at the slow corner, routed, 5% OCV | top | setup +0.294 ns, hold +0.152 ns (fast), in func and shift | release_3_1 |
| Flat timing across the levels, every mode and corner | both | setup +0.294 ns, hold +0.070 ns | own check |
| Top about 10,000 cells (corrected to 8,100) | top | 5,980 synthesized; 14,300 placed with 640 spares | release_3_1 |
| 52% starting utilization in the partitions | lane | 51.5% at the floorplan (51.53%), 54.6% final (54.3% without spares) | own check |
| Channels between partitions at most 40 um | top | 39.84 um | own check |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | release_3_1 |
| Pass-through in exactly two register stages | top | all 144 bits | own check |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.448% at peak, 0.560% at 1.25 times; top worst cell 0.460% at peak | power results |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.407% at peak, 0.509% at 1.25 times; top worst cell 0.518% at peak | power results |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 18.0% of the bar (Metal1), top 89.7% (Metal1); straps and vias at most 36.2% (TopMetal1) | own check |
| Tap currents at 1.25 times peak | top | at most 54.7 mA (VDD, north) and 62.4 mA (VSS, south) | power results |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains of 1153 and 1154; top 19 chains of 89 to 1327 flops | own check |
| No unknown control output after reset | both | none, on the RTL and the final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check |
| Peak power at most 165 mW for the block (locked goal) | top | 153.27 mW at the workload's throughput window, 19.90 mW of it the top's own logic | release_3_1 |
| Peak power at most 35.5 mW a lane (locked goal) | lane | 33.34 mW | release_3_1 |
| Clock gate enables at slow and fast, func and shift | both | worst setup +1.51 ns (lane) and +0.891 ns (top), worst hold +0.342 and +0.262 ns (fast) | gate enables |
| Mutants caught (all, control), default draw | both | lane 28/30, 19/20 (20/20 with its extra bench in the record run and CI); top 29/30, 20/20 | release_3_1 |

### Fill and density

The rows hold decaps (`sg13g2_decap_8`, `sg13g2_decap_4`) and plain fillers, placed before every detailed
route, and a fill stage at each level adds metal fill to a copy of the final GDS: Metal1 to Metal5 inside
the lane's outline and outside the lanes at the top, and TopMetal1 over the whole die. The specification
gives the tiles and spacings. Densities of the block in percent, global with the lowest 800 um window in
parentheses, from the fill stage on the layouts of the record run at ffc0b56 (record `fill_density`):

| Layer | Release 3.1 | Filled | Rule (global; windows) |
|---|---|---|---|
| Activ | 32.12 (28.70) | 37.23 (34.16) | 35 to 55; 25 to 65 |
| GatPoly | 23.57 | 25.12 | at least 15 |
| Metal1 | 26.09 (17.40) | 42.22 (40.49) | 35 to 60; 25 to 75 |
| Metal2 | 15.57 (6.21) | 41.45 (31.62) | 35 to 60; 25 to 75 |
| Metal3 | 19.35 (7.17) | 41.97 (31.36) | 35 to 60; 25 to 75 |
| Metal4 | 19.19 (9.66) | 45.90 (36.06) | 35 to 60; 25 to 75 |
| Metal5 | 11.95 (3.70) | 49.56 (37.32) | 35 to 60; 25 to 75 |
| TopMetal1 | 19.76 | 33.71 | at least 25 |
| TopMetal2 | 33.49 | 33.49 | at least 25 |

The same run, against release 3.1's record run: top setup +0.419 ns (was +0.294), top hold +0.151 ns, lane
setup +0.353 ns and hold +0.132 ns (unchanged), flat timing +0.352 and +0.042 ns (was +0.294 and +0.070),
power 153.73 mW for the block and 33.40 mW a lane (was 153.27 and 33.34), and worst Metal1 current density
at 80% of the bar at the top and 23% in the lane (was 89.7% and 18.0%). The IR drop and tap currents of
the table above were not measured again (`make power-results` was not run on these layouts).

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/` (`runs/runs.rst` lists them). Earlier releases' figures are in their release records; the release
3.1 record compares 3.1 with 3.0, figure by figure. Release 2.1's block, the ECO level, had 15,441 placed cells as sign-off
counts them (an earlier README gave 15,445).

Closed:

- Specification, interface, design review (with R3-1 to R3-4 and P-1 to P-3), integration notes, ECO stages and release
  notes; reference model and generated cases; full RTL at size with EXPR_ENABLE and MATCH_STALL; the
  self-checking testbench (sixteen tests in twelve runs at each level, all counted at a release, passing at
  `clk` periods of 7.5, 8.333 and 10 ns) and the lane testbench; coverage 100% of lines at both levels.
- Constraints by mode for both levels at 7.5 ns; synthesis, floorplan, power grid, scan, spare cells,
  placement, clock gating of the rarely loaded register groups, clock trees with the trunk rule, the
  read-register leads and the top's gate copies, routing with no global-route overflow, and the routed
  repair of both levels, with each repaired netlist proved equal to its routed netlist, the placed lane
  (spares in) proved equal to its RTL, and both levels' RTL proved equal to release 3.0's with every
  register paired.
- The power breakdown by group (`make power-groups`) and the enable slack of every clock gate (`make
  gate-enables`), each with its self-test.
- The flow's extraction set against sign-off's, with the slack table of the worst paths of both levels.
- Hand-off views of both levels (`make handoff`) with the spare-cell tables, each abstract compared with
  release 3.0's, the committed views held to a fresh build by sign-off, timing models at 7.5 ns in both
  modes checked against flat timing, and the bus pin order tables, unchanged.
- Power integrity results per rail and level, tap currents and drop maps (`make power-results`).
- Clock insertion delay, skew and clock net capacitance (clock tree record and `make clock-report`).
- Decaps in the rows of both levels and a fill stage at each level, with the kit's density rules signed
  off on the block (record `fill_density`). The stage stops with an error that names the layer when one
  of its workers dies, and measures density a piece at a time (record `fill_workers`).
- The ECO stages, functional and metal-only, which put decaps back before each route, count them with the
  fillers and make the ECO's fill again, with their metal-only self-tests passing on the routed top with
  decaps.

Open and known weaknesses:

- The top's worst setup paths (+0.294 ns at sign-off) are the merge's record select paths, which cross the
  channel's mouth. The mouth carries 543 to 597 routed wires across each cut line between x = 1940 and
  2100 um, as in release 3.0 (551 to 603), against about 600 tracks, and a later change that overflows
  stops the flow at global route.
- The lane's class queue (104 flops) and record queue entry 7 (64 flops) keep the free clock, about 0.8 mW
  a lane, because the lane's floorplan bar leaves no room for their hold logic to go (review item P-1).
- The top's worst Metal1 current density stays at 89.7% of the bar, on the rail beside the pass-through
  block, which gating does not touch. It is the block's thinnest sign-off margin.
- The RTL proof against release 3.0 reads the synthesized netlists, so the top's gate copies are proved
  only by sign-off's equivalence check of the final netlist against the RTL. Neither proof covers shift
  mode, which the scan shift check covers.
- The lane's global route ends 64 tracks over the adjusted capacity on 49 gcell edges, none short of
  tracks (release 3.0: 35 on 26), and the detailed router routes it clean.
- Mutant draws with seeds 2 and 3, `make bench-periods` and gate-level simulation at other periods were not
  run on release 3.1's RTL. Mutant draws with seeds 2 and 3 were not run on release 3.0's RTL either. On release 2.1's they left survivors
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
- Fill lies in the GDS alone, and sign-off's extraction reads the database, so no timing figure here
  counts the capacitance that the fill adds beside the wires. No extraction with the fill in was run, so
  the fill's effect on slack, skew and the bus budgets is not known.
- Flat hold across the levels fell from +0.070 to +0.042 ns at the fast corner with the decaps' new
  routes. The path was not looked at.
- Activ, GatPoly and TopMetal2 carry no fill, since they meet the density rules without it. Activ stands
  2.2 points over its minimum, the thinnest of the density margins.
- The kit's extra deck on the filled top marked two Metal2 pads of 0.061 um2 (M2.d) inside `u_lane1`,
  which sign-off leaves to the lane's run, where they join the lane's wires (record `fill_density`).
- Release 3.1 is signed off against its own lock, without the density rules. The filled layouts are signed
  off against the current lock but are not a numbered release.
- The functional ECO stages were run on the filled top only with a scratch workaround for each of three
  faults that predate the decaps: timing-driven incremental placement of the new cells panics ("index out
  of bounds"), the held route finds no access point for one new buffer's pin (DRT-0073) until the pin reach
  is raised, and the ECO proof ends INCONCLUSIVE when no used-spare list is given. A functional edit whose
  new flop uses only its inverted output also stops at scan stitching (ODB-0440). No functional ECO is
  configured in the repository.
- The fill stage stops when one of its workers ends without a result, but it sets no time limit, so a
  worker that stalls without ending would still hold `make signoff`. Whole runs with the current stage
  were made on 8 cores with 23.5 GiB only, none on a smaller machine (record `fill_workers`).
- The SRAMs are the kit's black boxes in DRC and LVS, and their own supply drop is not modelled.
- Gate-level simulation needs the testbench's released start before its power-on reset: a two-state
  simulation sees an asynchronous clear only on its edge (routed top hold repair record).

## RTL freeze

The RTL was frozen at commit e20a4f5 (the record flags written at constant offsets). ECO 1's patch went
into `rtl/` and `tb/` at commit 95c03f7 for release 2.0, and ECO 2's at a2560c7 for release 3.0, each so
that synthesis and placement build its logic where it serves. Release 3.0 adds one change for timing, the
18 copies of `u_feed.head_valid_q` (841a9f8), proved equal to release 2.1's patched RTL at the time.
Release 3.1 gates the clocks of the rarely loaded register groups (cc659df), proved equal to release 3.0's
RTL by `make rtl-equivalence`. The RTL is frozen again from that commit, and later changes need a reason
from a report, a review or a failing test. The outline is unchanged:

| Item | Size |
|---|---|
| die | 4018.08 x 2509.92 um (1.601:1) |
| lane partition | 1985.28 x 1179.36 um, core 1977.60 x 1171.80 um |
| spine | 143.64 um |
| channels | 39.84 um |

## Releases

| Release | Commit | Block | Record |
|---|---|---|---|
| 3.1 | 12f2add | `dse_top` at 133.33 MHz with clock gating, a drop-in for release 3.0 | `runs/signoff_release_3_1.rst` |
| 3.0 | a9f3f58 | `dse_top` at 133.33 MHz, a drop-in for release 2.1 | `runs/signoff_release_3_0.rst` |
| 2.1 | b017cca | `dse_top_eco2`, ECO 2 in metal only on release 2.0's routed top | `runs/signoff_release_2_1.rst` |
| 2.0 | 145d959 | `dse_top` with spare cells, ECO 1 in the RTL | `runs/signoff_release_2_0.rst` |
| 1.1 | 65265a6 | `dse_top_eco1`, ECO 1 on release 1.0's routed top | `runs/signoff_release_1_1.rst` |
| 1.0 | d7c27bc | `dse_top` | `runs/signoff_release.rst` |

`doc/release_notes.rst` says what changed in each. An earlier release is rebuilt and signed off from its
own commit, in a checkout of its own with `build/` linked to an empty folder outside it:

    git worktree add ../bentbill-3.0 a9f3f58 && cd ../bentbill-3.0
    mkdir -p /var/cache/bentbill-3.0 && ln -s /var/cache/bentbill-3.0 build && make signoff

and the same with b017cca for release 2.1, 145d959 for release 2.0, 65265a6 for release 1.1 and d7c27bc for release 1.0. Release
2.1's `make signoff` also rebuilds release 2.0's top, which its ECO starts from, and release 1.1's rebuilds
release 1.0's. Release 2.1's documents and testbench were brought up to 32166ca after it; that commit still
builds release 2.1's layouts byte for byte. Release 3.0's documents were brought up to 2d3a08b. The
checkout must lie beside the locked limits that its release was signed off against, since `signoff run`
compares the lock (release 3.0's lock has no power goals, and releases up to 3.1 have no density rule).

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
| `views/` | hand-off abstracts, timing models, SDC, spare-cell tables and pin order tables generated from the final layouts, and the abstracts of releases 1.0, 2.1 and 3.0 |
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
in) against the RTL, `signoff run --early` on both levels, the proof of each level's synthesized netlist
against its RTL and release 3.0's, every register paired and the clock gates read as enables (`make
rtl-equivalence`), and the fill stage's self-test (`make fill-selftest`), in which the stage must stop with
an error that names the layer when one of its workers is killed. `build/` should be a link to a folder
outside the checkout.

## Sign-off and hand-off

`make signoff` builds both levels to GDS, fill included, with their hand-off views, runs `signoff run --release`
whole on `dse_lane` and `dse_top` in turn (`SIGNOFF_FLAGS=` gives a plain whole run, and `--record` renews
`runs/signoff.csv`), then the project's own checks (scan shift, unknown outputs, flat timing, clock-path
slew, current density, TopMetal2 wide spacing, pass-through stages, floorplan figures, pin order tables,
timing models against flat timing) and the clock report, and writes
`build/signoff/summary.txt`. A whole run needs 8 cores, since the flow and the sign-off command run 8
threads, and 23.5 GiB of memory is enough: a clean run of 1929997 on 8 cores under a 23.5 GiB memory limit
held at most 13.62 GB at once, during the top's sign-off, and took 48 min 54 s (record `fill_workers`).
`make signoff-selftest` shows each own check failing on a spoiled input, the fill stage stopping on a killed
worker, the ECO stages' checks on the
small metal-only ECO in `tests/cases/eco_selftest`, which is a test input and no change to the block. `make bench-periods` runs the
design, bench and coverage checks of every level at `clk` periods of 7.5, 8.333 and 10 ns, from copies of
the design descriptions in `build/periods`.

`make handoff` writes GDS, LEF, Liberty at three corners (for the block one set a mode,
`dse_top_shift_CORNER.lib` in shift), netlists, SPEF at three corners, SDC for both modes, the spare-cell
table and a manifest for each level into `build/handoff/LEVEL`, and compares each abstract with release
3.0's (`views/release_3_0`). `make handoff-commit-views` and `make pin-order-views` renew the committed copies in `views/`.
`make power-results`, after the sign-off runs, writes the power integrity results into
`build/power/dse_top` and redraws the drop maps. `make clock-report` and `make clock-trunks` give the clock
figures, and `make pictures` draws the routed layouts. `make extraction-gap` sets the flow's slack on the
100 worst setup endpoints of each routed level against sign-off's (record `flow_extraction`), and
`make rtl-equivalence` proves both levels' release 3.1 RTL against release 3.0's with every register paired
(record `rtl_equivalence_gating`). `make power-groups` splits each level's sign-off power by group, with the
gated groups' load rates in the workload, and `make gate-enables` reads setup and hold at every clock
gate's enable at slow and fast in both modes.

The flow's ECO stages (`make eco ECO_NAME=...`, on release 3.1's routed top by default) take a later change to a
routed database, as a functional ECO or, after mask release, in metal only on the spare cells;
`doc/eco.rst` describes them.

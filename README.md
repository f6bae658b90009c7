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

Release 1.1 is commit 65265a6, and the block to integrate is `dse_top_eco1`, release 1.0's block with
ECO 1. `make signoff` from a clean checkout of it rebuilt every level, wrote the hand-off views of all
three, and gave SIGNOFF PASS with `signoff run --release` on `dse_lane` (31 checks), on `dse_top`,
release 1.0 as still built (32 checks), and on `dse_top_eco1` (33 checks); all 29 rows of the summary
passed, every own check on the ECO'd block among them (`runs/signoff_release_1_1.rst`). Nothing stands in
a pending list. Later commits change only documents, pictures and run records. Release 1.0, commit
d7c27bc, stays signed off at both levels (`runs/signoff_release.rst`).

What changed from release 1.0:

- EXPR_ENABLE at word address 0x0008 (read/write, 0x0000_000F after `rst_n`, kept by `reg_rst_n` and
  START). The merge clears a disabled expression's flags in each record as it takes the record from its
  lane buffer, and drops a record left with no flag unless it is a heartbeat. The interface note gives
  the window in which a write applies and the cases where requests meet.
- The released RTL, testbench and flow stay as they are and still build release 1.0. The change is a
  patch to the RTL and one to the testbench in `eco/`, which make applies to a copy
  (`build/dse_top_eco1/src`). The patched testbench adds the run `expr_enable` (twelve runs in all).
- `make eco1` synthesizes the copy, copies the changed registers' cones into release 1.0's routed
  database, sweeps the dead gates, places, routes and repairs with every released cell locked and kept
  from resizing, routes the changed nets round the held wires of every other net, proves the result
  equal to the synthesized copy and writes the final layout: 775 cells added and 2195 nets rerouted as
  sign-off counts them, 136 cells removed, none of the released cells moved or resized. The four new
  flops join top chain 17, which grows from 1297 to 1301 flops. The ECO took 5 min 40 s against 51 s
  for a rebuild of the whole top (ECO 1 record).
- The ECO's abstract (LEF) is byte for byte release 1.0's.
- The sign-off level `dse_top_eco1` has its own configuration with the top's limits, a frozen table
  against release 1.0's routed top (pins, pin order, outline, placement and clock tree kept, with the
  removed cells and the new clock sinks listed) and the ECO's targets.
- The block's timing models now cover mode shift as well (`dse_top_shift_CORNER.lib`), for release 1.0
  and the ECO, and the model check compares both modes at three corners.

Targets of `dse_top_eco1`, the level handed off, from the release run at 65265a6 (record
`release_1_1_eco1`; the lane is the same as in release 1.0):

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with expression 0 disabled | sign-off bench |
| 120 MHz at the slow corner, routed, 5% OCV | lane | setup +0.970 ns, hold +0.122 ns (fast) | release_1_0_lane |
| 120 MHz at the slow corner, routed, 5% OCV | top | setup +0.127 ns, hold +0.135 ns (fast) | release_1_1_eco1 |
| Flat timing across the levels, every mode and corner | both | setup +0.126 ns, hold +0.122 ns | own check, release_1_1_eco1 |
| Top about 10,000 cells (corrected to 8,100) | top | 8,927 synthesized with the patch | release_1_1_eco1 |
| 52% starting utilization in the partitions | lane | 52.0% at the floorplan, 54.2% final | own check, release_1_1_eco1 |
| Channels between partitions at most 40 um | top | 39.84 um | own check, release_1_1_eco1 |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check, release_1_1_eco1 |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | release_1_1_eco1 |
| Pass-through in exactly two register stages | top | all 144 bits | own check, release_1_1_eco1 |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.466% at peak, 0.582% at 1.25 times; top worst cell 0.471% | release_1_1_eco1, power results |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | together 0.445% at peak, 0.557% at 1.25 times; top worst cell 0.503% | release_1_1_eco1, power results |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 27.3% of the bar (Metal1), top 75.4% (Metal1); straps and vias at most 38.2% (TopMetal1) | own check, power results |
| Tap currents at 1.25 times peak | top | at most 57.5 mA (VDD, north) and 65.7 mA (VSS, south) | power results |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check, release_1_1_eco1 |
| Scan shift through every chain | both | lane 4 chains; top 19 chains of 87 to 1301 flops | own check, release_1_1_eco1 |
| No unknown control output after reset | both | none, on the patched RTL and the final netlist | own check, release_1_1_eco1 |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check, release_1_1_eco1 |
| Power at peak load (workload throughput window) | top | 161.3 mW (each lane 34.1 mW) | release_1_1_eco1 |
| Mutants caught (all, control) | top | 27/30, 20/20 on the patched design | release_1_1_eco1 |
| ECO: cells added at most 1,250 | top | 775 | goals check |
| ECO: cells moved and resized 0 | top | 0 and 0 | goals and frozen checks |
| ECO: nets rerouted at most 2,500 | top | 2195 | goals check |

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/`. The lane's figures and release 1.0's are in `runs/signoff_release.rst`.

Closed:

- Specification, interface, design review and integration notes, with ECO 1 specified ahead of the
  change; reference model and generated cases; full RTL at size; the self-checking testbench (eleven
  runs, twelve with the patch, passing in Verilator and in the simulator) and the lane testbench;
  coverage 100% of lines at both levels.
- Constraints by mode for both levels; synthesis, floorplan, power grid, scan, placement, clock trees,
  routing and ECO of both levels, with each ECO netlist proved equal to its routed netlist.
- ECO 1 on release 1.0's routed top, proved equal to the synthesized patched copy, with no released cell
  moved or resized and its own targets met: 775 cells added and 2195 nets rerouted against 1,250 and 2,500
  (ECO 1 record). Its abstract is byte for byte release 1.0's.
- Hand-off views of the lane, release 1.0 and ECO 1 (`make handoff`), with the committed views held to a
  fresh build by sign-off, timing models in both modes checked against flat timing, and the bus pin
  order tables.
- Power integrity results per rail and level for both releases, tap currents and the drop maps.
- Clock insertion delay and skew of both clocks at every corner and mode (clock tree record).

Open and known weaknesses:

- The ECO's setup margin at sign-off is +0.127 ns against release 1.0's +1.250 ns. The new valid logic
  reads the released record select across the spine, and a released `nor2_1` that ECO1-1 keeps at its
  size drives a new load there in 1.18 ns. The changed nets are routed round the held wires of every
  other net, so some run longer, and they take free tracks beside held clock wires: the `clk` tree nets'
  capacitance rose from 8.09 to 9.27 pF at fast, the mean `clk` arrival at the top's registers from 2.714
  to 3.038 ns at slow and their skew from 0.185 to 0.392 ns. The port registers stand up to 0.197 ns from
  the mean (limit 0.5 ns). Obstructions beside the held clock wires did not bring it down (ECO 1 record).
- In the flow's own constraints, hold at `scan_out[17]` in mode shift is +0.101 ns at fast, under the
  flow's floor of 0.14 ns, since the ECO's repair times mode func only. Sign-off reads +0.135 ns of hold
  over all modes.
- The ECO's timing model reads 18.7 ps more hold slack than flat timing at `pass_in` at slow, inside the
  model check's 20 ps tolerance by 1.3 ps (hand-off of ECO 1 record).
- Release 1.0 has no spare cells, so after mask release no change can be made in metal alone. Adding
  spares is not part of release 1.1.
- Fill and density are left to the chip. The block's GDS carries no fill, and the kit's density rules
  were not run on the block.
- The SRAMs are the kit's black boxes in DRC and LVS, and their own supply drop is not modelled.
- Three mutant survivors at the top and two in the lane stand with their reasons in the mutant record.
  Other mutant draws (seed 2) find survivors in rule read-back and rule priority that the released bench
  misses. They were not closed, since that would change the released runs.
- The top's timing models read up to 54 ps less setup slack than flat timing at the pass-through inputs,
  in both releases; hold at `pass_in` should be taken from flat timing (hand-off records).
- Gate-level simulation needs the testbench's released start before its power-on reset: a two-state
  simulation sees an asynchronous clear only on its edge (routed top hold repair record).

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
| 2.0 | {{REL}} | `dse_top` with spare cells, ECO 1 in the RTL | `runs/signoff_release_2_0.rst` |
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

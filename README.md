# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
120 MHz. The memory controller streams captured 16-bit protocol symbols in overlapping segments of
512; four lanes classify them with masked-compare rules and step four search expressions through
stride-2 transition tables, two symbols a step; match records leave on a 64-bit stream to the host
DMA. A request/acknowledge register port on its own 40 MHz clock loads the rules and tables. The block
also carries the acquisition front end's 144-bit capture bus from its north edge to its south edge
through exactly two register stages.

![Routed block](doc/images/dse_top_routed.png)

The routed block `dse_top` (4018.08 x 2509.92 um), drawn from its GDS on Metal2 to Metal4 and
TopMetal2: four placed copies of the hardened lane partition `dse_lane` (u_lane0 and u_lane1 north,
u_lane2 and u_lane3 south, each with five SRAMs) around the spine that holds the top's own logic, the
capture bus in the central channel, and the TopMetal2 supply straps with five taps per rail on the north
and south edges.

## Status

Release 1.0 is commit d7c27bc. `make signoff` from a clean checkout of it gave SIGNOFF PASS on
`dse_lane` (31 checks) and on `dse_top` (32 checks), both with `signoff run --release`, and all 18 of
the project's own checks passed; `make handoff` then built every hand-off view from that checkout, equal
to the committed views. Nothing stands in `signoff/pending`. The figures below are those of the
recorded run on the same layouts (`runs/signoff.csv`, record `signoff_release`), which the release run
reproduced byte for byte; later commits change only documents and run records.

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with dense matches | sign-off bench |
| 120 MHz at the slow corner, routed, 5% OCV | lane | setup +0.970 ns, hold +0.122 ns (fast) | signoff_release |
| 120 MHz at the slow corner, routed, 5% OCV | top | setup +1.250 ns, hold +0.134 ns (fast) | signoff_release |
| Flat timing across the levels, every mode and corner | both | setup +0.970 ns, hold +0.121 ns | own check, signoff_release |
| Lane about 16,000 cells (RULES 8 to 24) | lane | 15,791 cells at RULES = 21 | lane_rules_sizing |
| Top about 10,000 cells (corrected to 8,100) | top | 8,130 cells; 71,294 at all levels | lane_rules_sizing |
| 52% starting utilization in the partitions | lane | 52.0% at the floorplan, 54.2% final | own check, signoff_release |
| Channels between partitions at most 40 um | top | 39.84 um | own check, signoff_release |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check, signoff_release |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met at every corner and mode | signoff_release |
| Pass-through in exactly two register stages | top | all 144 bits | own check, signoff_release |
| Static IR drop, VDD, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | lane 0.076%, top at the lane pins 0.389%, together 0.464% at peak, 0.581% at 1.25 times; top worst cell 0.469% | signoff_release, power_integrity |
| Static IR drop, VSS, within 2% at 1.25 times peak (lane 0.4%, top 1.2% at peak) | both | lane 0.083%, top at the lane pins 0.362%, together 0.444% at peak, 0.555% at 1.25 times; top worst cell 0.502% | signoff_release, power_integrity |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 27% of the bar (Metal1), top 75% of the bar (Metal1); straps and vias at most 38% (TopMetal1) | own check, power_integrity |
| Tap currents at 1.25 times peak | top | at most 57.3 mA (VDD, north) and 65.5 mA (VSS, south) | power_integrity |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains, top 19 chains | own check |
| No unknown control output after reset | both | none, on RTL and final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 runs | own check |
| Power at peak load (workload throughput window) | top | 160.8 mW (each lane 34.1 mW) | signoff_release |
| Mutants caught (all, control) | both | lane 28/30, 20/20; top 27/30, 20/20 | signoff_release, mutants |

Own checks are the project's scripts run by `make signoff` (see below). Run names refer to the records in
`runs/`.

Closed:

- Specification, interface, design review and integration notes; reference model and generated cases;
  full RTL at size; the self-checking testbench (eleven runs, passing in Verilator and in the
  simulator) and the lane testbench; coverage 100% of lines at both levels.
- Constraints by mode for both levels; synthesis, floorplan, power grid, scan, placement, clock trees,
  routing and ECO of both levels, with each ECO netlist proved equal to its routed netlist.
- Lane setup margin from +0.077 to +0.970 ns (wire estimates fitted to extraction, lane setup record).
- Flat hold over both levels from +0.010 ns (at the capture bus inputs) to +0.121 ns, with the routed
  top's hold repaired to 0.15 ns, and the cause of the earlier gate-level failure (routed top hold
  repair record).
- Hand-off views of both levels (`make handoff`), with the committed views held to a fresh build by
  sign-off, timing models checked against flat timing, and the bus pin order tables.
- Power integrity results per rail and level, tap currents and the drop maps
  (`doc/images/dse_top_ir_vdd.png`, `doc/images/dse_top_ir_vss.png`).
- Clock insertion delay and skew of both clocks at every corner and mode (clock tree record).

Open and known weaknesses:

- Fill and density are left to the chip. The block's GDS carries no fill, and the kit's density rules
  were not run on the block.
- The SRAMs are the kit's black boxes in DRC and LVS, and their own supply drop is not modelled.
- Five mutant survivors stand with their reasons in the mutant record: three lost resets at the top and
  two lane changes that never reach a port.
- The top's timing model reads up to 54 ps less setup slack than flat timing at the pass-through inputs,
  and covers mode func only (hand-off record).
- Gate-level simulation needs the testbench's released start before its power-on reset: a two-state
  simulation sees an asynchronous clear only on its edge (routed top hold repair record).

## RTL freeze

The RTL is frozen from commit e20a4f5 (the last RTL change: the record flags written at constant
offsets). Later RTL changes need a reason from a report, a review or a failing test. None was made. The
frozen outline:

| Item | Size |
|---|---|
| die | 4018.08 x 2509.92 um (1.601:1) |
| lane partition | 1985.28 x 1179.36 um, core 1977.60 x 1171.80 um |
| spine | 143.64 um |
| channels | 39.84 um |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dse_lane.f` and `dse_top.f` list the files |
| `tb/` | the self-checking top-level testbench and the lane testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library, each level's scripts and make rules, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations and locked limits (open items would stand in `signoff/pending`) |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off abstracts, timing models, SDC and pin order tables generated from the final layouts |
| `runs/` | the run table and run records |
| `scripts/` | the project's own checks and reports |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, reports and checks, Verilator, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane flow through
global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan and scan check with its self-test, the
equivalence proof of the placed lane netlist against the RTL, and `signoff run --early` on both levels.
`build/` should be a link to a folder outside the checkout.

## Sign-off and hand-off

`make signoff` builds both levels to GDS with their hand-off views, runs `signoff run --release` whole
on `dse_lane` and then `dse_top` (`SIGNOFF_FLAGS=` gives a plain whole run, and `--record` renews
`runs/signoff.csv`), then the project's own checks (scan shift, unknown outputs, flat timing, clock-path
slew, current density, TopMetal2 wide spacing, pass-through stages, floorplan figures, pin order tables,
timing models against flat timing) and the clock report, and writes `build/signoff/summary.txt`.
`make signoff-selftest` shows each own check failing on a spoiled input.

`make handoff` writes GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, SDC for both
modes and a manifest for each level into `build/handoff/`; `make handoff-commit-views` and
`make pin-order-views` renew the committed copies in `views/`. `make power-results`, after a sign-off
run, writes the power integrity results and redraws the drop maps. `make pictures` draws the routed
layouts.

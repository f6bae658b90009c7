# Bentbill-DSE

Bentbill-DSE is the stride-2 DFA search engine of a protocol-analyzer ASIC, built in IHP SG13G2 at
120 MHz. The memory controller streams captured 16-bit protocol symbols in overlapping segments of
512; four lanes classify them with masked-compare rules and step four search expressions through
stride-2 transition tables, two symbols a step; match records leave on a 64-bit stream to the host
DMA. A request/acknowledge register port on its own 40 MHz clock loads the rules and tables. The block
also carries the acquisition front end's 144-bit capture bus from its north edge to its south edge
through exactly two register stages.

The top level `dse_top` holds four placed copies of one hardened lane partition `dse_lane`
(u_lane0 to u_lane3 at R0, MY, MX and R180 around a central spine) and 20 SRAMs.

![Routed lane partition](doc/images/dse_lane_routed.png)

The routed lane partition: four transition banks in two rows facing their shared loop channel, the
capture bank in the south band, the classifiers between them, the bus corridor band free at the east
edge and every pin on the south edge. The top places four copies around the spine
(`doc/images/dse_top_placed.png`).

## Status

The design signs off at both levels. `make signoff`, run whole from a clean checkout of commit
a3f3342 (the content of the current main for RTL, constraints and flows), rebuilt both levels
byte for byte equal to the working builds and gave:

- `dse_lane`: SIGNOFF PASS, 29 checks;
- `dse_top`: 30 checks passed and `record` failed, because the top's figures had moved from those
  recorded at its first passing run (setup slack +1.614 ns against +0.630 ns recorded), after the
  top's clock-path slew limit was set to the lane's 0.25 ns and its trees were rebuilt. A whole
  `--record` run on that same clean-checkout layout then gave SIGNOFF PASS (30 checks), and
  `runs/signoff.csv` holds its figures;
- the project's own checks: all 13 pass (`build/signoff/summary.txt`).

Earlier whole runs gave SIGNOFF PASS on `dse_lane` at commit 23a5eb9 and on `dse_top` at commit
b08db5d (`runs/signoff_lane.rst`, `runs/signoff_top.rst`, `runs/signoff.csv`). The RTL is frozen
(see RTL freeze). Figures below are from the clean-checkout run at a3f3342 unless a run is named.

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with dense matches | sign-off bench |
| 120 MHz at the slow corner, routed, 5% OCV | lane | setup +0.077 ns, hold +0.104 ns (fast) | make signoff |
| 120 MHz at the slow corner, routed, 5% OCV | top | setup +1.614 ns, hold +0.035 ns | make signoff |
| Flat timing across the levels, every mode and corner | both | setup +0.076 ns, hold +0.010 ns | own check |
| Lane about 16,000 cells (RULES 8 to 24) | lane | 15,791 cells at RULES = 21 | lane_rules_sizing |
| Top about 10,000 cells (corrected to 8,100) | top | 8,130 cells; 71,294 at all levels | lane_rules_sizing |
| 52% starting utilization in the partitions | lane | 52.0% at the floorplan, 54.2% final | own check |
| Channels between partitions at most 40 um | top | 39.84 um | own check |
| 1.6:1 outline | top | 4018.08 x 2509.92 um, 1.601:1 | own check |
| Memory 3.7 ns, match 3.3 ns, pass-through 4.5 ns, register port 10 ns | top | met (sign-off sdc and slack) | make signoff |
| Pass-through in exactly two register stages | top | all 144 bits | own check |
| Static IR drop within 2% at 1.25 times peak (0.4% lane, 1.2% top at peak) | both | lane 0.104%, top 0.408% at peak (run at b08db5d) | signoff_lane, signoff_top |
| Current density under 70% of the LEF limit at 1.25 times peak | both | lane worst 21% of the bar, top 70% of the bar (Metal1) | own check |
| TopMetal2 wide-metal spacing (TM2.bR) | top | 87 wide shapes, no fault | own check |
| Scan shift through every chain | both | lane 4 chains, top 19 chains | own check |
| No unknown control output after reset | both | none, on RTL and final netlists | own check |
| Clock-path slew at every tree pin, every corner and mode (0.25 ns) | both | within the limit in all 8 mode and corner runs | own check |
| Power at the peak workload | top | 105.4 mW (each lane 20.8 mW) | make signoff |

Closed: specification, interface and review documents; reference model and generated cases; full RTL
at size; self-checking testbench (ten runs, passing in Verilator and in the simulator, coverage 100%
of lines and 99.6% of branches, mutants 28 of 30 in the lane and 27 of 30 at the top); constraints by
mode for both levels; synthesis, floorplan, power grid, scan, placement, clock trees, routing, ECO,
GDS and hand-off views of both levels; sign-off of both levels; the project's own checks.

Open:

- DRC density was not checked by the sign-off command, and the SRAMs are the kit's black boxes in
  DRC and LVS.
- Setup slack inside the lane is thin: +0.077 ns on the classifier path.

## RTL freeze

The RTL is frozen from commit e20a4f5 (the last RTL change: the record flags written at constant
offsets). Later RTL changes need a reason from a report, a review or a failing test. The frozen
outline:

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
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library and each level's scripts and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations and locked limits (open items would stand in `signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and run records |
| `scripts/` | the project's own checks |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and checks, Verilator, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check with its self-test, the equivalence proof of the
placed lane netlist against the RTL, and `signoff run --early` on both levels. `build/` should be a link
to a folder outside the checkout.

`make signoff` builds both levels to GDS, runs `signoff run` whole on `dse_lane` and then `dse_top`,
runs the project's own checks (scan shift, unknown outputs, flat timing, clock-path slew, current
density, TopMetal2 wide spacing, pass-through stages, floorplan figures) and writes
`build/signoff/summary.txt`. `make signoff-selftest` shows each own check failing on a spoiled input.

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

![Placed top level](doc/images/dse_top_placed.png)

## Status

The figures below come from commit d579d49 (runs listed in `runs/runs.rst`). The design is **not
signed off**: both levels are placed, neither is routed yet.

| Target (block specification) | Level | Measured | Run |
|---|---|---|---|
| 3.75 new symbols a cycle at full rate | top | 3.75 (workload run), 3.75 with dense matches | bench |
| 120 MHz at the slow corner, within 5% at placement | lane | WNS 0.000 ns, TNS 0.000 ns | lane_place_r21 |
| 120 MHz at the slow corner, within 5% at placement | top | WNS -0.093 ns (lane views from placement) | top_place_first |
| Lane about 16,000 cells (RULES 8 to 24) | lane | 15,791 cells at RULES = 21 | lane_rules_sizing |
| Top about 10,000 cells | top | 8,130 cells | lane_rules_sizing |
| 52% starting utilization in the partitions | lane | 52% at the floorplan, 53.1% placed | lane_place_r21 |
| Channels between partitions at most 40 um | top | 39.84 um | top_place_first |
| 1.6:1 outline | top | 1.599:1 | top_place_first |
| Static IR drop within 2% at 1.25 times peak power | both | not yet run | |
| Current density under 70% of the LEF limit | both | not yet run | |
| Sign-off (`signoff run`) | both | not yet run whole | |

Closed: specification, interface and review documents; reference model and generated cases; full RTL
at size; self-checking testbench (ten runs, passing in Verilator and in the simulator); constraints by
mode for both levels; synthesis; floorplan, power grid, scan and placement of both levels; CI.

Open: clock trees, routing, GDS, hand-off views and sign-off of both levels; coverage; mutant
survivors; the project's own sign-off scripts; RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dse_lane.f` and `dse_top.f` list the files |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library and each level's scripts and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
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

It runs `signoff run --only lock,design,bench` on both levels, the lane flow through global placement
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check with its self-test, the equivalence proof of the
placed lane netlist against the RTL, and `signoff run --early` on both levels. `build/` should be a link
to a folder outside the checkout.

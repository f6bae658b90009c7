include = "signoff/dse_top_eco2.limits.toml"
design = "designs/dse_top_eco2.json"
patience = 3

[files]
synth = "build/dse_top_eco2/synth/dse_top.v"
def = "build/dse_top_eco2/final/dse_top.def"
gds = "build/dse_top_eco2/final/dse_top.gds"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }   # transition banks inside each lane

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }   # capture bank inside each lane

[[macro]]
name = "dse_lane"                          # hardened lane partition, placed four times
lef = "build/dse_lane/views/dse_lane.lef"
gds = "build/dse_lane/final/dse_lane.gds"
lib = { slow = "build/dse_lane/views/dse_lane_slow.lib", typical = "build/dse_lane/views/dse_lane_typ.lib", fast = "build/dse_lane/views/dse_lane_fast.lib" }

# POWER
# Power and IR drop take the workload run's activity over its throughput window alone, where every lane searches
# at full rate, rather than over the whole run with its idle start and drain.

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_top.sdc"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and pass through reset synchronisers that align assertion and release to their clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level*"]
reason = "the register request level crosses from reg_clk to clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_level*"]
reason = "the acknowledge level returns from clk to reg_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "the request's fields are held by the reg_clk side while the request level is raised, and the clk side reads them only after its synchroniser shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata_hold*"]
reason = "the read data is loaded before the acknowledge level rises and stays while it is raised, and the reg_clk side loads reg_rdata only after its synchroniser shows the acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs are held still in functional mode, and each lane's scan flops take them only while scan_en is high; inside the lane the path ends at a scan mux that scan_en holds"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains stitched by the layout flow; each lane's chains pass to their own ports"

# ECO
# ECO 2 is made in metal alone on release 2.0's routed top: its spare cells take the new logic, and no cell is
# added, removed, moved or resized.

[frozen]
start = "build/dse_top/final/dse_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# Only Metal1 to TopMetal1 and their vias may change, so the layers above them stay as released: TopMetal2 with the
# supply straps and taps, and TopVia2 under it.
layers = ["TopVia2", "TopMetal2"]

# The ECO's own targets, set from its plan before it was run (the specification's ECO 2 targets).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# HAND-OFF VIEWS
# The committed abstract, timing models, constraints, spare-cell table and list of changed GDS layers must equal
# those that make handoff builds from the final layout.

[[rebuilt]]
committed = "views/dse_top_eco2/dse_top.lef"
built = "build/handoff/dse_top_eco2/dse_top.lef"

[[rebuilt]]
committed = "views/dse_top_eco2/dse_top_*.lib"
built = "build/handoff/dse_top_eco2/dse_top_*.lib"

[[rebuilt]]
committed = "views/dse_top_eco2/dse_top_*.sdc"
built = "build/handoff/dse_top_eco2/dse_top_*.sdc"

[[rebuilt]]
committed = "views/dse_top_eco2/dse_top_spares.tsv"
built = "build/handoff/dse_top_eco2/dse_top_spares.tsv"

[[rebuilt]]
committed = "views/dse_top_eco2/dse_top_masks.tsv"
built = "build/handoff/dse_top_eco2/dse_top_masks.tsv"

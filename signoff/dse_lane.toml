include = "signoff/dse_lane.limits.toml"
design = "designs/dse_lane.json"

[files]
synth = "build/dse_lane/synth/dse_lane.v"
def = "build/dse_lane/final/dse_lane.def"
gds = "build/dse_lane/final/dse_lane.gds"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }   # transition bank, one per lane_step

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }   # capture bank

# POWER
# Power and IR drop take the workload run's activity over its throughput window alone, where every lane searches
# at full rate, rather than over the whole run with its idle start and drain.

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dse_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dse_lane.sdc"]

# LANE PORT BUDGETS
# Every lane port but clock, reset and scan is registered on both sides of the
# boundary, so each side owns half of the 7.5 ns cycle.

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"                             # core reset, already aligned to clk by the top's synchroniser
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"                            # chains pass from one flop to the next across the boundary
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by the layout flow"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset bypass or test point of its own; test_mode is a port of the scan interface that every lane copy receives, read at the top's reset synchronizers"

# HAND-OFF VIEWS
# The committed abstract, timing models, constraints and spare-cell table must equal those that make handoff
# builds from the final layout.

[[rebuilt]]
committed = "views/dse_lane/dse_lane.lef"
built = "build/handoff/dse_lane/dse_lane.lef"

[[rebuilt]]
committed = "views/dse_lane/dse_lane_*.lib"
built = "build/handoff/dse_lane/dse_lane_*.lib"

[[rebuilt]]
committed = "views/dse_lane/dse_lane_*.sdc"
built = "build/handoff/dse_lane/dse_lane_*.sdc"

[[rebuilt]]
committed = "views/dse_lane/dse_lane_spares.tsv"
built = "build/handoff/dse_lane/dse_lane_spares.tsv"

# LANE BENCH
# The lane's own ports, with the top's record buffer modelled, so that cap_idle is seen while records wait.
# It stands here because it is a testbench of another top: the design's bench list runs the top-level
# testbench, in which the lane stands as u_lane0 behind the top's merge, and every test of that testbench is
# in the list.

[[extra_bench]]
top = "lane_tb"
files = ["tb/lane_tb.sv"]
plusargs = ["+test=credits"]

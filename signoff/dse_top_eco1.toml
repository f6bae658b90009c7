include = "signoff/dse_top_eco1.limits.toml"
design = "designs/dse_top_eco1.json"
patience = 3

[files]
synth = "build/dse_top_eco1/synth/dse_top.v"
def = "build/dse_top_eco1/final/dse_top.def"
gds = "build/dse_top_eco1/final/dse_top.gds"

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
# The final layout is compared with release 1.0's routed top. The ECO sweeps the gates that fed only the changed
# registers (the list that the ECO's layout comparison writes as removed.txt), and its four EXPR_ENABLE flops are
# new sinks of the clk tree.

[frozen]
start = "build/dse_top/final/dse_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_07179_", "_07180_", "_07215_", "_07216_", "_07239_", "_07240_", "_07246_", "_07247_",
    "_07248_", "_07250_", "_07266_", "_07271_", "_07272_", "_07273_", "_07274_", "_07284_",
    "_07285_", "_07286_", "_07287_", "_07288_", "_07289_", "_07291_", "_07293_", "_07310_",
    "_07311_", "_07312_", "_07346_", "_07348_", "_07352_", "_07354_", "_07355_", "_09710_",
    "_09726_", "_09758_", "_09763_", "_09779_", "_09781_", "_09806_", "_09811_", "_09840_",
    "_09843_", "_09865_", "_09872_", "_09886_", "_09891_", "_09904_", "_09906_", "_09920_",
    "_09924_", "_09937_", "_09940_", "_09953_", "_09955_", "_09973_", "_09976_", "_09988_",
    "_09990_", "_10001_", "_10003_", "_10014_", "_10016_", "_10027_", "_10029_", "_10041_",
    "_10043_", "_10054_", "_10056_", "_10067_", "_10069_", "_10080_", "_10082_", "_10093_",
    "_10095_", "_10106_", "_10108_", "_10121_", "_10123_", "_10134_", "_10136_", "_10147_",
    "_10149_", "_10160_", "_10162_", "_10173_", "_10175_", "_10186_", "_10188_", "_10199_",
    "_10201_", "_10212_", "_10214_", "_10225_", "_10227_", "_10238_", "_10240_", "_10652_",
    "_10656_", "_10659_", "_10663_", "_10669_", "_10672_", "_10675_", "_10677_", "_10679_",
    "_10682_", "_10684_", "_10686_", "_10688_", "_10690_", "_10692_", "_10694_", "_10696_",
    "_10698_", "_10700_", "_10702_", "_10704_", "_10707_", "_10710_", "_10714_", "_10717_",
    "_10719_", "_10721_", "_10723_", "_10725_", "_10727_", "_10729_", "_13294_", "_13295_",
    "hold6359", "rebuffer3745", "rebuffer4843", "rebuffer4988", "rebuffer5038", "rebuffer5079", "remap4626", "remap5049",
    "u_config.expr_disable_q*",
]
reason = "ECO 1 removes the 136 gates of the old record mask and read-data cones, 128 synthesized gates and 8 repair cells of release 1.0 that drove only them, since the copied cones replace them; its four new EXPR_ENABLE flops hang on existing leaves of the clk tree; no released cell is resized or moved"

# The ECO's own targets, set from its plan before it was run (the specification's ECO targets).

[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# HAND-OFF VIEWS
# The committed abstract, timing models and constraints must equal those that make handoff builds from the
# final layout.

[[rebuilt]]
committed = "views/dse_top_eco1/dse_top.lef"
built = "build/handoff/dse_top_eco1/dse_top.lef"

[[rebuilt]]
committed = "views/dse_top_eco1/dse_top_*.lib"
built = "build/handoff/dse_top_eco1/dse_top_*.lib"

[[rebuilt]]
committed = "views/dse_top_eco1/dse_top_*.sdc"
built = "build/handoff/dse_top_eco1/dse_top_*.sdc"

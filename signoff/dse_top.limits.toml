# Bentbill-DSE top level: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                      # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.2                  # top share of 1.6% at peak workload power (2% at 1.25 times peak)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5                    # 133.33 MHz core, the speed grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0                   # 40 MHz register port, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.25]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = "mem_*"                     # memory stream from the memory controller
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "match_*"                   # match stream to the host DMA
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pass_in*"                  # capture bus from the acquisition front end
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pass_out*"                 # capture bus to the memory controller, a distant neighbour
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 50

[[timing.port]]
name = "reg_*"                     # register port on reg_clk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # clocks, resets and test ports
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# PORTS IN SCAN SHIFT

[[timing.port]]
name = "pass_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_new_symbols_per_cycle"   # FIGURE new_symbols_per_cycle of the workload run
min = 3.75

# OUTLINE
# Frozen at RTL freeze: 4018.08 x 2509.92 um (1.6:1), four partitions at 52% starting utilization,
# a 143.64 um spine and 39.84 um channels.

[[goal]]
figure = "die_area_um2"
max = 10085100

# PEAK POWER
# At most 165 mW at the peak workload with clk at 7.5 ns, where release 3.0 drew 181.9 mW.

[[goal]]
figure = "power_mw"
max = 165.0

# DENSITY
# The kit's density rules hold on the block as delivered, lanes and fill included.

[decks]
density = true

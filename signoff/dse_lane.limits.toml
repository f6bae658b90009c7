# Bentbill-DSE lane partition: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells of one lane

[limits]
ir_drop_pct = 0.4                  # lane share of 1.6% at peak workload power (2% at 1.25 times peak)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5                    # 133.33 MHz speed grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# OUTLINE
# Frozen at RTL freeze: 1985.28 x 1179.36 um, the partition outline that 52% starting utilization gives.

[[goal]]
figure = "die_area_um2"
max = 2341400

# PEAK POWER
# At most 35.5 mW a lane at the peak workload with clk at 7.5 ns, where release 3.0 drew 38.6 mW.

[[goal]]
figure = "power_mw"
max = 35.5

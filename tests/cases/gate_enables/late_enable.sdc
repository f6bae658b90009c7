source constraints/dse_lane.sdc

# Two nanoseconds more setup uncertainty on clk, so that the rule gates' enables, the worst of which keeps about
# 1.5 ns in release 3.0, miss setup in mode func.
set_clock_uncertainty -setup 2.25 [get_clocks clk]

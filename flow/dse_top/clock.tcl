source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)

# GATE COPIES
# The merge's record buffers spread along the spine with their readers, up to 2 mm for one entry, and a gate that
# drives them through a tree of its own runs a second deep tree that the free branches must wait for. Each gate
# over a leaf's eight registers is copied beside every cluster of eight, so that each copy drives one leaf and its
# buffers stop with it.
split_clock_gates sg13g2_slgcp_* GCLK $clock_leaf_fanout
detailed_placement
check_placement -verbose

# CLOCK TREES
# Both clocks get a tree, with leaves of at most eight pins. The lanes' clock pins count with the latency that
# their timing view gives from the pin to the lane's registers, so the tree reaches them that much earlier.
estimate_parasitics -placement
build_top_clock_tree $clock_leaf_fanout $clock_max_skew $clock_sink_slew $clock_tree_slew $clock_wire_length
estimate_parasitics -placement

# Routed wires read slower than the estimates that the tree is built on, so the drivers of its slowest nets
# are sized up until every clock net keeps under the aim at the slow corner.
for {set round 1} {$round <= 3 && [size_up_clock_drivers $clock_ports slow $clock_slew_aim]} {incr round} {
    estimate_parasitics -placement
}

# CONSTRAINTS ON THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Every corner is loaded, so setup is repaired at the slow one and hold at the fast one together.
repair_design_margins $slew_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# HOLD IN SHIFT
# Scan shift holds scan enable at 1 and runs at 25 MHz, so its hold ends are repaired in that mode too. The
# session then goes back to mode func.
read_mode_constraints shift
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints func
detailed_placement
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_top_constrained 1
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_top_port_buffers {sg13g2_buf_*} $antenna_cell
check_enable_tree $scan_enable $scan_flop SCE $clock_leaf_fanout

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# REPORTS
report_top_clocks $::env(FLOW_REPORTS)/clock_tree.txt $lane_cell
report_gate_trees $::env(FLOW_REPORTS)/gate_trees.txt sg13g2_slgcp_*
report_top_stage $::env(FLOW_REPORTS) $lane_cell

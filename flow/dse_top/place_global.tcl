source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/scan.tcl
source $::env(LAYOUT_HOOKS)

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# The top's own chains are stitched by where the first placement put the flops, then the cells settle again.
top_scan_stitch $top_chains $scan_in_port $scan_out_port $scan_out_buffer $scan_band $first_stages
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# REPAIR
# Resets and scan enable reach every flop, the scan controls through the port buffers that this repair gives them.
estimate_parasitics -placement
repair_design_rules
repair_timing -setup -setup_margin $place_setup_margin
global_connect

# CHECKS
set lanes_timed [expr {[llength [get_lib_cells -quiet */$lane_cell]] > 0}]
check_top_constrained $lanes_timed
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

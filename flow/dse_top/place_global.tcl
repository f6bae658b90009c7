source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/scan.tcl

# BUS NETS
# The capture bus bits over the lanes' corridor bands run on TopMetal1 from their pins to the spine. Repair
# would put their buffers in the channel, the only rows near by, and send each bit across the lanes' edge to reach
# them, so these nets keep their drivers alone.
set band_nets [nets_with_pins_on $band_pin_layer]
set_dont_touch $band_nets

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# The top's own chains are stitched by where the first placement put the flops, then the cells settle again.
top_scan_stitch $top_chains $scan_in_port $scan_out_port $scan_out_buffer $scan_band $first_stages
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# DESIGN RULES
# Resets and scan enable reach every flop; the scan controls are held by case analysis, so their nets are named here.
estimate_parasitics -placement
repair_design -case_ports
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

source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/reports.tcl

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
check_constrained
check_macros $macro_orientations
check_spares $spare_groups $spare_group
check_spare_reach [dict get $spare_group reach]
check_supplies [list $power_net $ground_net] 1
check_port_buffers {sg13g2_buf_*} [list $output_buffer] $clock_ports

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# REPORTS
estimate_parasitics -placement
report_placement_timing $::env(FLOW_REPORTS) $transition_bank $capture_bank
report_placement_area $::env(FLOW_REPORTS) $utilization
report_congestion $::env(FLOW_REPORTS)

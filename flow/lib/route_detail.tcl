set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/reports.tcl
source $::env(LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)

# FILL
# Decaps and fillers go in before the wires, so that the router sees every cell that the rows will hold.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -verbose 1
set markers [router_violations $::env(FLOW_REPORTS)/route_drc_check.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/route_antennas.rpt]
set faults [wiring_faults]
puts "route: $markers router violations, $antennas antenna violations, $faults wiring faults"

# CHECKS
check_constrained
check_macros $macro_orientations
check_spares $spare_groups $spare_group
check_supplies [list $power_net $ground_net] 1
check_port_buffers {sg13g2_buf_*} [list $output_buffer] $clock_ports

# RESULTS
# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

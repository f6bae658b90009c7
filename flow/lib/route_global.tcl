set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl

# CLOCK RULE
# The trunks take the rule only now, after the clock stage's repair, since repair can stop on a rule that the
# tree builder sets.
assign_clock_rule $clock_rule $clock_rule_spacing $clock_rule_loads

# GLOBAL ROUTE
# The route must close without overflow, since detailed routing would only spend hours on it.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
report_stage_timing $::env(FLOW_REPORTS) groute_before_repair $transition_bank $capture_bank
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints shift
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints func
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/groute_antennas.rpt]
puts "antenna violations left after global route: $antennas"

# CHECKS
estimate_parasitics -global_routing
check_placement -verbose
check_constrained
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_port_buffers {sg13g2_buf_*} [list $output_buffer] $clock_ports

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# REPORTS
report_stage_timing $::env(FLOW_REPORTS) groute $transition_bank $capture_bank
puts [format "read register lead at global route: transition banks %.3f ns, capture bank %.3f ns" \
    [banks_advance [read_banks $transition_bank $transition_read_clock $transition_read_data] slow] \
    [banks_advance [read_banks $capture_bank $capture_read_clock $capture_read_data] slow]]

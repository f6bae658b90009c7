set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
file mkdir $::env(FLOW_REPORTS)

# DIODES AT THE LANES
# The lane's abstract states no antenna areas, so a net that crosses a lane's edge can break the antenna rule in
# the layout while the router's check passes. Each lane input gets a diode beside its pin, and each gate that a
# lane output drives gets one beside it.
place_diodes [lane_edge_pins $lane_cell] $antenna_cell lane_diode

# The capture bus inputs run over a row of lanes to their port buffers, on nets that repair may not change, so
# the diode at each of these buffers is placed here too.
place_diodes [port_load_pins {pass_in[*]}] $antenna_cell bus_diode
global_connect
detailed_placement
check_placement -verbose

# CLOCK RULE
# The trunks take the rule only now, after the clock stage's repair, since repair can stop on a rule that the
# tree builder sets.
assign_clock_rule $clock_rule $clock_rule_spacing $clock_rule_loads

# GLOBAL ROUTE
# The route must close without overflow before any detailed routing.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(FLOW_REPORTS)/congestion.rpt
clear_route_report $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
route_again_on_overflow $congestion
check_route_overflow $congestion $route_overflow_allowance

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
clear_route_report $congestion
global_route -start_incremental
repair_design_margins $slew_margin $cap_margin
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
route_again_on_overflow $congestion
check_route_overflow $congestion $route_overflow_allowance
global_connect
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
puts "global route: $antennas antenna violations left"

# CHECKS
estimate_parasitics -global_routing
check_placement -verbose
check_top_constrained 1
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_top_port_buffers {sg13g2_buf_*} $antenna_cell

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# REPORTS
report_top_stage $::env(FLOW_REPORTS) $lane_cell

set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/reports.tcl
source flow/dse_top/procs.tcl
source $::env(LAYOUT_HOOKS)
file mkdir $::env(FLOW_REPORTS)

# FILL
# Decaps and fillers go in before the wires, so that the router sees every cell that the rows will hold.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router keeps the wires of nets under dont_touch as they stand, faults and all, so the port nets, which
# only repair must leave alone, are routed as free nets.
set held [held_nets]
set_nets_touchable $held 1
detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1

# ANTENNAS
# Where the wires still break an antenna rule, a diode or a bridge goes in and the router mends its nets.
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
for {set round 1} {$antennas && $round <= $antenna_rounds} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
    puts "route: $antennas antenna violations after round $round of repair"
}

# A route that ends with markers goes on from its own wires.
set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
for {set round 1} {$markers && $round <= $route_rounds} {incr round} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1
    set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
    puts "route: $markers router violations after round $round of routing on"
}
set_nets_touchable $held 0
set faults [wiring_faults]
puts "route: $markers router violations, $antennas antenna violations, $faults wiring faults"

# CHECKS
check_placement -verbose
check_top_constrained 1
check_macros $macro_orientations
check_spares $spare_groups $spare_group
check_supplies [list $power_net $ground_net] 1
check_top_port_buffers {sg13g2_buf_*} $antenna_cell

# RESULTS
# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

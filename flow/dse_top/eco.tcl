set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)
file mkdir $::env(FLOW_REPORTS)

# ROUTED TIMING
# Each state of the wires is written before it is extracted, since extraction drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
report_top_stage $::env(FLOW_REPORTS)/route $lane_cell
report_mode_timing $::env(FLOW_REPORTS)/route/modes.txt {func shift}
set violations [expr {[timing_violations $eco_hold_floor $eco_setup_floor] + [mode_hold_violations shift $eco_hold_floor]}]
puts "eco: $violations violations on the routed top"

# REPAIR
# Cells change only where a corner fails, or where setup or hold in either mode keeps less than its floor. Unchanged
# cells are locked while the new ones find sites, their nets are routed again from the wires that remain, and
# the fillers and decaps make way first and come back before the route.
for {set round 1} {$violations && $round <= $eco_rounds} {incr round} {
    remove_fillers
    set before [placed_masters]
    global_route -start_incremental
    repair_design_margins $slew_margin $cap_margin
    size_up_clock_drivers $clock_ports slow $clock_slew_aim
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    read_mode_constraints shift
    repair_timing -hold -hold_margin $eco_hold_margin
    read_mode_constraints func
    set locked [lock_unchanged_cells $before]
    detailed_placement
    unlock_cells $locked
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    set held [held_nets]
    set_nets_touchable $held 1
    detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1
    set_nets_touchable $held 0
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
    report_top_stage $::env(FLOW_REPORTS)/round_$round $lane_cell
    report_mode_timing $::env(FLOW_REPORTS)/round_$round/modes.txt {func shift}
    set violations [expr {[timing_violations $eco_hold_floor $eco_setup_floor] + [mode_hold_violations shift $eco_hold_floor]}]
    puts "eco: $violations violations after round $round"
}
set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# CHECKS
check_placement -verbose
check_top_constrained 1
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_top_port_buffers {sg13g2_buf_*} $antenna_cell

# RESULTS
# The database and DEF stand as written before the last extraction.
write_verilog $::env(FLOW_OUTPUT).v

set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source $::env(LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)

# ROUTED TIMING
extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
report_stage_timing $::env(FLOW_REPORTS) route $transition_bank $capture_bank

# MARGINS
# Setup or hold at a corner under its margin in mode func, or a limit that fails. Hold in mode shift is counted
# apart.
proc repair_count {setup_margin hold_margin} {
    set count 0
    foreach scene [sta::scenes] {
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin} {
            incr count
        }
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
            incr count
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    expr {$count + [regexp -all -line {\(VIOLATED\)} $limits]}
}
report_mode_timing $::env(FLOW_REPORTS)/route_modes.txt {func shift}
set repairs [expr {[repair_count $routed_setup_margin $hold_margin] + [mode_hold_violations shift $hold_margin]}]
puts "eco: $repairs corners or limits to repair on the routed lane"

# REPAIR
# Cells change only where a corner is under a margin. Their nets are routed again from the wires
# that remain. The fillers and decaps make way for them first and come back before the route.
if {$repairs} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    read_mode_constraints shift
    repair_timing -hold -hold_margin $hold_margin
    read_mode_constraints func
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -verbose 1
}
set markers [router_violations $::env(FLOW_REPORTS)/eco_drc_check.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# CHECKS
check_placement -verbose
check_constrained
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_port_buffers {sg13g2_buf_*} [list $output_buffer] $clock_ports

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source flow/eco/procs.tcl
source flow/eco/setup.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)
file delete -force $::env(FLOW_REPORTS)
file mkdir $::env(FLOW_REPORTS)
fconfigure stdout -buffering line
set start [start_cells $::env(START_CELLS)]
set places [cell_places $start]

# ROUTED TIMING
# Each state of the wires is written before it is extracted, since extraction drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
report_top_stage $::env(FLOW_REPORTS)/route $lane_cell
set violations [timing_violations $eco_hold_floor]
puts "repair: $violations violations on the routed ECO"

# REPAIR
# As in the level's own routed ECO stage, with its margins, but every cell of the released layout is held by
# dont_touch while repair runs and every cell that the repair leaves alone is locked while the new cells find
# sites, so that only new cells are sized or placed. Hold is repaired where it lies under the floor. The fillers
# and decaps make way first and come back before the nets that the repair changed are routed, with all others
# held, as in the route stage.
for {set round 1} {$violations && $round <= $eco_rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    set masters [cell_masters]
    set locations [cell_locations]
    set placed [placed_masters]
    hold_cells $start
    repair_design_margins $slew_margin $cap_margin
    repair_timing -setup -setup_margin 0.0
    repair_hold_under_floor $eco_hold_floor $hold_delay_cell $round
    release_cells $start
    set locked [lock_unchanged_cells $placed]
    detailed_placement
    unlock_cells $locked
    set nets [repaired_nets $masters $locations]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    lassign [fill_counts] decaps fillers
    puts "repair: [llength $nets] nets routed again in round $round, $decaps decaps and $fillers fillers in the rows"
    file mkdir $::env(FLOW_REPORTS)/round_$round
    set held [held_nets]
    set_nets_touchable $held 1
    route_held $nets $::env(FLOW_REPORTS)/round_$round
    repair_routed_antennas $start $antenna_cell $antenna_margin $antenna_rounds $fill_cells \
        $::env(FLOW_REPORTS)/round_$round
    set_nets_touchable $held 0
    release_held $::env(FLOW_REPORTS)/round_$round
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
    report_top_stage $::env(FLOW_REPORTS)/round_$round $lane_cell
    set violations [timing_violations $eco_hold_floor]
    puts "repair: $violations violations after round $round"
}
set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
puts "repair: $markers router violations, $antennas antenna violations"

# CHECKS
check_placement -verbose
set moved [moved_cells $start $places]
set resized [resized_cells $start $places]
puts "repair: [llength $moved] cells of the released layout moved, [llength $resized] resized"
if {[llength $moved] || [llength $resized]} {
    error "repair: cells of the released layout changed: moved [lrange $moved 0 4], resized [lrange $resized 0 4]"
}
check_top_constrained 1
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_top_port_buffers {sg13g2_buf_*} $antenna_cell

# RESULTS
# The database and DEF stand as written before the last extraction.
write_verilog $::env(FLOW_OUTPUT).v

set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source flow/eco/procs.tcl
source flow/eco/setup.tcl
source $::env(TOP_LAYOUT_HOOKS)
set block [ord::get_db_block]
file mkdir $::env(FLOW_REPORTS)

# FILL
# Fillers and decaps take every free site of the rows, so they go before the new cells take their sites. The
# route stage puts them back before the changed nets are routed.
remove_fillers

# PLACEMENT
# Every cell of the released layout is locked, whatever its master, and held by dont_touch, so that only the new
# cells move or change. Timing-driven placement takes the new cells on from their first places, and buffers and
# sizes them where the copied cones cross the spine. A repair on the estimates follows, then legalisation under
# the same locks.
set start [start_cells $::env(START_CELLS)]
set places [cell_places $start]
lock_cells $start
hold_cells $start
estimate_parasitics -placement
report_top_stage $::env(FLOW_REPORTS)/edit $lane_cell
global_placement -incremental -timing_driven
estimate_parasitics -placement
repair_design_margins $slew_margin $cap_margin
repair_timing -setup -setup_margin $eco_place_setup_margin
detailed_placement
release_cells $start
restore_cells $start
check_placement -verbose
estimate_parasitics -placement
report_top_stage $::env(FLOW_REPORTS)/place $lane_cell

set moved [moved_cells $start $places]
set resized [resized_cells $start $places]
if {[llength $moved] || [llength $resized]} {
    error "place: cells of the released layout changed: moved [lrange $moved 0 4], resized [lrange $resized 0 4]"
}
puts "place: [llength [new_cells $start]] new cells placed, no cell of the released layout moved or resized"

write_db $::env(FLOW_OUTPUT).odb

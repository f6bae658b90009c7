source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/dse_top/procs.tcl
source flow/eco/procs.tcl
source flow/eco/setup.tcl
source $::env(LAYOUT_HOOKS)
file mkdir $::env(FLOW_REPORTS)
fconfigure stdout -buffering line
set block [ord::get_db_block]
set start [start_cells $::env(START_CELLS)]
set places [cell_places $start]

# GLOBAL ROUTE
# Only the nets whose pins the edit changed, and those of the new cells, are routed again, each from none of its
# old wires.
set nets [lsort -unique [concat [changed_nets $::env(CHANGED_NETS)] [cell_nets [new_cells $start]]]]
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set unrouted [unrouted_nets $nets]
if {[llength $unrouted]} {
    error "route: [llength $unrouted] changed nets have no global route, such as [lrange $unrouted 0 4]"
}
puts "route: [llength $nets] nets routed again"

# FILL
# Fillers and decaps take the free sites again before the wires, so that the router sees the decaps' Metal1.
filler_placement $fill_cells
global_connect
lassign [fill_counts] decaps fillers
puts "route: $decaps decaps and $fillers fillers in the rows"

# DETAILED ROUTE
# Every other routed signal net, clock nets among them, is held as it stands, so that the router routes the
# changed nets round the released wires instead of moving them. As in the release, nets under dont_touch are
# freed for the router so that it mends their wires too.
set dont_touch [held_nets]
set_nets_touchable $dont_touch 1
set markers [route_held $nets $::env(FLOW_REPORTS)]

# ANTENNAS
set antennas [repair_routed_antennas $start $antenna_cell $antenna_margin $antenna_rounds $fill_cells \
    $::env(FLOW_REPORTS)]

set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
for {set round 1} {$markers && $round <= $route_rounds} {incr round} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1
    set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
    puts "route: $markers router violations after round $round of routing on"
}
set_nets_touchable $dont_touch 0
set markers [release_held $::env(FLOW_REPORTS)]
set faults [wiring_faults]
puts "route: $markers router violations, $antennas antenna violations, $faults wiring faults"

# CHECKS
check_placement -verbose
set moved [moved_cells $start $places]
if {[llength $moved]} {
    error "route: [llength $moved] cells of the released layout moved, such as [lrange $moved 0 4]"
}
check_supplies [list $power_net $ground_net] 1

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

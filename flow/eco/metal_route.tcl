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
set fills [fill_insts]
set fill_places [cell_places $fills]

# GLOBAL ROUTE
# Only the nets whose pins the edit changed are routed again, each from none of its old wires.
set nets [changed_nets $::env(CHANGED_NETS)]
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

# DETAILED ROUTE
# Every other routed signal net, clock nets among them, is held as it stands. Held nets go back to the router
# only at a changed net's pins or round a violation, and the report names them.
set dont_touch [held_nets]
set_nets_touchable $dont_touch 1
set markers [route_held $nets $::env(FLOW_REPORTS)]
for {set round 1} {$markers && $round <= $route_rounds} {incr round} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/drc.rpt -verbose 1
    set markers [router_violations $::env(FLOW_REPORTS)/drc_check.rpt]
    puts "route: $markers router violations after round $round of routing on"
}
set_nets_touchable $dont_touch 0
set markers [release_held $::env(FLOW_REPORTS)]
global_connect

# ANTENNAS
# A metal-only change takes no diode, so an antenna fault stops the stage for a change of its route.
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
set faults [wiring_faults]
puts "route: $markers router violations, $antennas antenna violations, $faults wiring faults"

# CHANGED NETS
# Each changed net's wire length by layer, and the layers on which it crosses the middle of the spine.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $eco_spine_window window_low window_high
set stream [open $::env(FLOW_REPORTS)/changed_nets.txt w]
puts $stream [join {net pins layers_um crossing_layers} \t]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    set lengths {}
    set crossing {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            set layer [[$shape getTechLayer] getName]
            dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
            if {[$box xMin] < $window_high * $units && [$box xMax] > $window_low * $units} {
                dict set crossing $layer 1
            }
        }
    }
    set layers [join [lmap {layer length} $lengths { format "%s:%.1f" $layer [expr {$length / double($units)}] }] " "]
    puts $stream [join [list [$net getName] [llength [$net getITerms]] $layers [join [dict keys $crossing] " "]] \t]
}
close $stream

# CHECKS
# The change keeps every cell, decaps and fillers too, in its place with its master, and breaks no rule of the
# router or of antennas.
check_placement -verbose
set moved [concat [moved_cells $start $places] [resized_cells $start $places] [moved_cells $fills $fill_places] \
    [resized_cells $fills $fill_places]]
if {[llength $moved]} {
    error "route: [llength $moved] cells of the released layout moved or changed, such as [lrange $moved 0 4]"
}
lassign [fill_counts] decaps fillers
puts "route: $decaps decaps and $fillers fillers in the rows, as they stood"
if {$markers || $antennas || $faults} {
    error "route: $markers router violations, $antennas antenna violations and $faults wiring faults remain"
}
check_supplies [list $power_net $ground_net] 1

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

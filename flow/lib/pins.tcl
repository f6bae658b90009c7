# PINS
# Each group gets its own stretch of one edge, as fractions of the length from the start of the edge to the limit.
proc place_pin_groups {groups edge limit layers} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    if {$edge in {bottom top}} {
        set start [expr {[$die xMin] / double($dbu)}]
    } else {
        set start [expr {[$die yMin] / double($dbu)}]
    }
    foreach {name patterns from to} $groups {
        set ports {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend ports [get_name $port]
            }
        }
        set low [format %.2f [expr {$start + $from * ($limit - $start)}]]
        set high [format %.2f [expr {$start + $to * ($limit - $start)}]]
        set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
        puts "pins $name: [llength $ports] on $edge from $low to $high"
    }
    lassign $layers vertical horizontal
    place_pins -ver_layers $vertical -hor_layers $horizontal -min_distance 2 -min_distance_in_tracks
}

# NETS OF THE PLAN
# The database net that a leaf of the plan stands for: a net of the routed top by name, a pin of a register or
# lane, created where the pin is still open, or the net behind an input port's own buffer.
proc leaf_net {kind args} {
    set block [ord::get_db_block]
    if {$kind eq "net"} {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} {
            error "eco: no net [lindex $args 0] in the routed top"
        }
        return $net
    }
    if {$kind eq "port"} {
        set net [[$block findBTerm [lindex $args 0]] getNet]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
                return [[[$iterm getInst] findITerm X] getNet]
            }
        }
        return $net
    }
    lassign $args name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed top"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${::eco_prefix}_open_[$inst getId]_$pin"]
        $iterm connect $net
        note_net $net
    }
    $iterm getNet
}

# Nets whose pins the ECO changes, by name, for the router.
proc note_net {net} {
    dict set ::eco_touched [$net getName] 1
}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
}

# SWEEP
# A cell is dead when none of its outputs reaches a port or an input other than an antenna diode's. Registers
# and blocks stay, whatever they drive.
proc is_dead {inst diode} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $diode} {
                return 0
            }
        }
    }
    expr {$outputs > 0}
}

proc dead_cells {diode} {
    lmap inst [[ord::get_db_block] getInsts] { if {[is_dead $inst $diode]} { set inst } else continue }
}

# Dead cells go with their output nets and the diodes on them, round after round, until none is left but those
# that were dead before the ECO. Each round looks only at the drivers of the nets that the last one cut.
# Returns the count removed by master.
proc sweep_dead_cells {diode kept} {
    set removed {}
    set dead [lmap inst [dead_cells $diode] { if {[$inst getName] in $kept} continue else { set inst } }]
    while {[llength $dead]} {
        set cut {}
        foreach inst $dead {
            dict incr removed [[$inst getMaster] getName]
            lappend ::eco_swept [list [[$inst getMaster] getName] [inst_centre $inst] [register_inputs $inst]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {[$load getInst] ne $inst} {
                            dict incr removed $diode
                            odb::dbInst_destroy [$load getInst]
                        }
                    }
                    dict unset ::eco_touched [$net getName]
                    dict unset cut [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    note_net $net
                    dict set cut [$net getName] $net
                }
            }
            odb::dbInst_destroy $inst
        }
        set dead {}
        dict for {name net} $cut {
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && $driver ni $dead && [is_dead $driver $diode]} {
                    lappend dead $driver
                }
            }
        }
    }
    return $removed
}

# PLACES
# A new gate that reads exactly the same register outputs and ports as a swept gate takes that gate's place,
# the same master first. Returns the places by cell.
proc register_inputs {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend names [$net getName]
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] findMTerm CLK] ne "NULL"} {
                lappend names [$net getName]
            }
        }
    }
    lsort -unique $names
}

proc swept_places {cells} {
    set free {}
    foreach swept $::eco_swept {
        lassign $swept master place inputs
        if {[llength $inputs]} {
            dict lappend free $inputs [list $master $place]
        }
    }
    set places {}
    foreach inst $cells {
        set inputs [register_inputs $inst]
        if {![llength $inputs] || ![dict exists $free $inputs] || ![llength [dict get $free $inputs]]} {
            continue
        }
        set choices [dict get $free $inputs]
        set pick [lsearch -index 0 $choices [[$inst getMaster] getName]]
        if {$pick < 0} {
            set pick 0
        }
        dict set places $inst [lindex $choices $pick 1]
        dict set free $inputs [lreplace $choices $pick $pick]
    }
    return $places
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean of the middles of its signal nets, each net's middle taken over its other
# pins, with the new cells where the last round put them. Nets of more than wide_net pins pull only a cell that
# has no other net, since a wide control net would draw every cell on it to the middle of the spine. A new flop
# is pulled by its D pin alone, so that it stays with the logic that loads it. Cells with a place given keep
# it. The places are held within the given box.
proc place_at_centroids {cells flops given box rounds wide_net} {
    set known {}
    foreach inst $cells {
        dict set known $inst 1
    }
    set pulls {}
    foreach inst $cells {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[dict exists $flops $inst] && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            set movable {}
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $known $neighbour]} {
                    lappend movable $neighbour
                } else {
                    lassign [inst_centre $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                set pin_box [[lindex [$bterm getBPins] 0] getBBox]
                set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
                incr count
            }
            lappend nets [list $sum_x $sum_y $count $movable]
        }
        set narrow [lmap pull $nets { if {[lindex $pull 2] + [llength [lindex $pull 3]] > $wide_net} continue else { set pull } }]
        dict set pulls $inst [expr {[llength $narrow] ? $narrow : $nets}]
    }

    set places $given
    for {set round 0} {$round < $rounds} {incr round} {
        set next $given
        foreach inst $cells {
            if {[dict exists $given $inst]} {
                continue
            }
            set x 0.0
            set y 0.0
            set weight 0
            foreach pull [dict get $pulls $inst] {
                lassign $pull net_x net_y count movable
                foreach neighbour $movable {
                    if {[dict exists $places $neighbour]} {
                        lassign [dict get $places $neighbour] nx ny
                        set net_x [expr {$net_x + $nx}]
                        set net_y [expr {$net_y + $ny}]
                        incr count
                    }
                }
                if {$count} {
                    set x [expr {$x + double($net_x) / $count}]
                    set y [expr {$y + double($net_y) / $count}]
                    incr weight
                }
            }
            if {$weight} {
                dict set next $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
            }
        }
        set places $next
    }

    lassign $box x_low y_low x_high y_high
    foreach inst $cells {
        if {![dict exists $places $inst]} {
            error "eco: [$inst getName] has no placed cell on its nets"
        }
        lassign [dict get $places $inst] x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, $x_low), $x_high - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, $y_low), $y_high - [$master getHeight])}]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
}

# NEAREST NET
# Of the nets that feed the given pin of some cells and have fewer loads than the limit, the one whose loads
# stand nearest a place. Returns {net distance loads}.
proc nearest_net {candidates place limit} {
    lassign $place x y
    set best {}
    foreach net $candidates {
        set loads 0
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [inst_centre [$iterm getInst]] lx ly
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
                incr loads
            }
        }
        if {!$loads || $loads >= $limit} {
            continue
        }
        set distance [expr {abs($sx / $loads - $x) + abs($sy / $loads - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance $loads]
        }
    }
    if {![llength $best]} {
        error "eco: every candidate net has $limit loads or more"
    }
    return $best
}

# Nets on the given pin of the scan flops that one clock port reaches.
proc flop_pin_nets {master pin clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || [clock_port_of [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    dict values $nets
}

# SCAN CHAINS
# The scan inputs that a net reaches through buffers, inverters and delay cells, and the scan output buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The flops of a chain from its scan input port, in order.
proc chain_flops {port} {
    set block [ord::get_db_block]
    set net [[[$block findInst "scan_in_buffer_$port"] findITerm X] getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan: chain $port branches or ends open after [llength $flops] flops"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            return $flops
        }
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}

# FILL
# Decaps are spacer cells like the fillers, so remove_fillers takes them out and filler_placement puts them back
# wherever the rows are free. Neither kind is a start cell.
proc is_fill {inst} {
    regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]
}

proc fill_insts {} {
    lmap inst [[ord::get_db_block] getInsts] { if {[is_fill $inst]} { set inst } else continue }
}

# The decaps and fillers in the rows, as {decaps fillers}.
proc fill_counts {} {
    set decaps 0
    set fillers 0
    foreach inst [fill_insts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            incr decaps
        } else {
            incr fillers
        }
    }
    list $decaps $fillers
}

# START CELLS
# The cells of the released layout that the ECO keeps, by the list that the edit wrote.
proc start_cells {file} {
    set block [ord::get_db_block]
    set stream [open $file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    lmap name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: start cell $name is missing"
        }
        set inst
    }
}

proc new_cells {start} {
    set known {}
    foreach inst $start {
        dict set known $inst 1
    }
    lmap inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known $inst] || [is_fill $inst]} continue
        set inst
    }
}

proc cell_places {cells} {
    set places {}
    foreach inst $cells {
        dict set places $inst [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

proc moved_cells {cells places} {
    lmap inst $cells {
        if {[lrange [dict get $places $inst] 0 2] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        $inst getName
    }
}

proc resized_cells {cells places} {
    lmap inst $cells {
        if {[lindex [dict get $places $inst] 3] eq [[$inst getMaster] getName]} continue
        $inst getName
    }
}

# Cells are locked around a detailed placement and given back their own status after it.
proc lock_cells {cells} {
    set ::locked_status {}
    foreach inst $cells {
        dict set ::locked_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc restore_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus [dict get $::locked_status $inst]
    }
}

# CHANGED NETS
# The nets that the edit listed, without those that a later repair has taken out.
proc changed_nets {file} {
    set block [ord::get_db_block]
    set stream [open $file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    lmap name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set net
    }
}

# The signal nets on the given cells.
proc cell_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    dict keys $nets
}

# Nets of two pins or more that have no global route.
proc unrouted_nets {nets} {
    lmap net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} continue
        $net getName
    }
}

# Cells are held by dont_touch during a repair and given back their own flag after it.
proc hold_cells {cells} {
    set ::held_flag {}
    foreach inst $cells {
        dict set ::held_flag $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}

proc release_cells {cells} {
    foreach inst $cells {
        $inst setDoNotTouch [dict get $::held_flag $inst]
    }
}

# ANTENNAS
# Where the wires break an antenna rule, a diode or a bridge goes in with every start cell locked, and the router
# mends the nets. The fill makes way for the diodes and comes back before the route, so that the router sees the
# decaps' Metal1. Returns the violations left.
proc repair_routed_antennas {start diode margin rounds fill reports} {
    set antennas [check_antennas -report_file $reports/antennas.rpt]
    for {set round 1} {$antennas && $round <= $rounds} {incr round} {
        remove_fillers
        repair_antennas $diode -ratio_margin $margin
        lock_cells $start
        detailed_placement
        restore_cells $start
        filler_placement $fill
        global_connect
        detailed_route -output_drc $reports/drc.rpt -verbose 1
        set antennas [check_antennas -report_file $reports/antennas.rpt]
        puts "antennas: $antennas violations after round $round of repair"
    }
    return $antennas
}

# HELD WIRES
# The router moves the wires of nets that it was not given wherever it makes room for those it was. A held net
# gets special wiring with exactly the shapes of its own wires, which the router treats as fixed; its own wires
# are set aside, unchanged, and come back to it when the hold is lifted. Returns the nets held. Each held
# shape is also noted in buckets of held_bucket database units, for the search by place.
proc hold_wires {nets bucket pin_layers} {
    set ::held_bucket $bucket
    set ::held_shapes {}
    set ::held_wires {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            set pin_level [expr {$layer in $pin_layers}]
            note_held_shape $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_level
        }
        $wire detach
        dict set ::held_wires $net $wire
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc note_held_shape {net x1 y1 x2 y2 pin_level} {
    set size $::held_bucket
    for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
        for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
            dict lappend ::held_shapes "$bx,$by" [list $net $x1 $y1 $x2 $y2 $pin_level]
        }
    }
}

# The hold is lifted from the given nets: their special wiring goes and their own wires are theirs again.
proc release_wires {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        [dict get $::held_wires $net] attach $net
        dict unset ::held_wires $net
    }
}

# Held nets with a shape within reach (database units) of one of the boxes, each {x1 y1 x2 y2}, and with
# pin_level set, only shapes that can shut a pin in.
proc held_nets_in_boxes {boxes holding reach {pin_level 0}} {
    set found {}
    set size $::held_bucket
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $reach}]
        set y1 [expr {$y1 - $reach}]
        set x2 [expr {$x2 + $reach}]
        set y2 [expr {$y2 + $reach}]
        for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
            for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
                if {![dict exists $::held_shapes "$bx,$by"]} {
                    continue
                }
                foreach item [dict get $::held_shapes "$bx,$by"] {
                    lassign $item net sx1 sy1 sx2 sy2 low
                    if {$pin_level && !$low} {
                        continue
                    }
                    if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1 && [dict exists $holding $net]} {
                        dict set found $net 1
                    }
                }
            }
        }
    }
    dict keys $found
}

proc list_without {items removed} {
    set gone [holding_set $removed]
    lmap item $items { if {[dict exists $gone $item]} continue else { set item } }
}

proc holding_set {held} {
    set holding {}
    foreach net $held {
        dict set holding $net 1
    }
    return $holding
}

# Held nets whose shapes come within reach of a pin of the given nets, which the router must reach.
proc held_nets_at_pins {nets held reach} {
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    held_nets_in_boxes $boxes [holding_set $held] $reach 1
}

# Held nets that a router violation names, or whose shapes come within reach of its box.
proc held_nets_at_markers {file held reach} {
    set block [ord::get_db_block]
    set holding [holding_set $held]
    set found {}
    set boxes {}
    set units [[$block getTech] getDbUnitsPerMicron]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                regsub {^net:} $source {} name
                set net [$block findNet $name]
                if {$net ne "NULL" && [dict exists $holding $net]} {
                    dict set found $net 1
                }
            }
        } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
        }
    }
    close $stream
    if {![llength $boxes]} {
        error "route: no violation box read from $file"
    }
    lsort -unique [concat [dict keys $found] [held_nets_in_boxes $boxes $holding $reach]]
}

proc inner_nets {nets} {
    lmap net $nets { if {[llength [$net getBTerms]]} continue else { set net } }
}

proc write_net_names {nets file} {
    set stream [open $file w]
    foreach net $nets {
        puts $stream [$net getName]
    }
    close $stream
}

# HELD ROUTE
# The given nets are routed with every other routed signal net held, and held nets are given back to the router
# only at the given nets' pins and round its violations, as the settings under HELD WIRES say. The names of the
# nets given back go to the reports. Returns the router's violations left; the hold stays until release_held.
proc route_held {nets reports} {
    global held_bucket pin_layers pin_reach release_reach release_reach_most release_rounds
    set block [ord::get_db_block]
    set changed [holding_set $nets]
    set unchanged {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed $net]} {
            lappend unchanged $net
        }
    }
    set ::holding [hold_wires $unchanged $held_bucket $pin_layers]
    # The router must reach every pin of the given nets, so nets with wires over them are not held.
    set freed [held_nets_at_pins $nets $::holding $pin_reach]
    release_wires $freed
    write_net_names $freed $reports/given_at_pins.txt
    set ::holding [list_without $::holding $freed]
    set given [llength $freed]
    puts "route: [llength $::holding] unchanged nets held as they stand, $given at the changed nets' pins not held"

    detailed_route -output_drc $reports/drc.rpt -verbose 1
    set markers [router_violations $reports/drc_check.rpt]
    set reach $release_reach
    for {set round 1} {$markers && $round <= $release_rounds} {incr round} {
        # The reach doubles with each round, and again where it finds no held net.
        # Nets of the block's ports go back only where no other held net is in reach, since their wires make
        # the abstract's antenna figures.
        set found {}
        set freed {}
        while {![llength $freed] && $reach <= $release_reach_most} {
            set found [held_nets_at_markers $reports/drc_check.rpt $::holding $reach]
            set freed [inner_nets $found]
            set reach [expr {2 * $reach}]
        }
        if {![llength $freed]} {
            set freed $found
        }
        file copy -force $reports/drc_check.rpt $reports/drc_release_$round.rpt
        if {![llength $freed]} {
            break
        }
        release_wires $freed
        write_net_names $freed $reports/given_in_round_$round.txt
        set ::holding [list_without $::holding $freed]
        incr given [llength $freed]
        puts "route: $markers router violations, [llength $freed] held nets given to the router in round $round"
        detailed_route -output_drc $reports/drc.rpt -verbose 1
        set markers [router_violations $reports/drc_check.rpt]
    }
    puts "route: $markers router violations with [llength $::holding] nets held and $given given to the router"
    return $markers
}

# The held nets take back their own wires. Returns the router's violations, which now cover them too.
proc release_held {reports} {
    release_wires $::holding
    set ::holding {}
    router_violations $reports/drc_check.rpt
}

# Nets of the cells that a repair added, sized or moved since the given masters and places were taken.
proc repaired_nets {masters places} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    dict keys $nets
}

proc cell_locations {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# HOLD UNDER THE FLOOR
# Each end whose hold slack lies under the floor at some corner gets a delay cell ahead of it: at the pin itself,
# or for an output port at the input of its port buffer, so that the buffer still drives the port. Ends between
# the floor and the margin stay as the release left them, since a repair of all of them to the margin rebuffers
# hundreds of released scan paths that meet hold. Returns the cells added.
proc repair_hold_under_floor {floor cell round} {
    set added {}
    set count 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_full_name [$path_end pin]]
        set port [get_ports -quiet $end]
        if {[llength $port]} {
            set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
            set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        } else {
            set load [get_pins $end]
        }
        if {[llength $load] != 1} {
            error "repair: no single pin to delay ahead of $end"
        }
        incr count
        # A released port buffer is held from resizing by dont_touch, which also bars a new cell ahead of its
        # pin; the hold is lifted for the insertion alone, and the cell keeps its master and place.
        set block [ord::get_db_block]
        set owner [$block findInst [get_full_name [get_cells -of_objects $load]]]
        set net [$block findNet [get_full_name [get_nets -of_objects $load]]]
        set flags [list [$owner isDoNotTouch] [$net isDoNotTouch]]
        $owner setDoNotTouch 0
        $net setDoNotTouch 0
        set inst [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name ${::eco_prefix}_hold_${round}_$count \
            -net_name ${::eco_prefix}_hold_net_${round}_$count]
        $owner setDoNotTouch [lindex $flags 0]
        $net setDoNotTouch [lindex $flags 1]
        puts "repair: [get_full_name $load] delayed by $cell for hold at $end, [format %.3f [slack_ns [$path_end slack]]] ns"
        lappend added $inst
    }
    return $added
}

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
        set net [odb::dbNet_create $block "eco1_open_[$inst getId]_$pin"]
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
        if {[dict exists $known $inst] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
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
# mends the nets. Returns the violations left.
proc repair_routed_antennas {start diode margin rounds reports} {
    set antennas [check_antennas -report_file $reports/antennas.rpt]
    for {set round 1} {$antennas && $round <= $rounds} {incr round} {
        repair_antennas $diode -ratio_margin $margin
        lock_cells $start
        detailed_placement
        restore_cells $start
        detailed_route -output_drc $reports/drc.rpt -verbose 1
        set antennas [check_antennas -report_file $reports/antennas.rpt]
        puts "antennas: $antennas violations after round $round of repair"
    }
    return $antennas
}

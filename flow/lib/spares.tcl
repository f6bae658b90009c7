# TARGETS
# Lane groups: a grid of columns and rows over the box of the standard-cell rows, one point a tile.
proc spare_grid_targets {count columns} {
    lassign [row_box] x1 y1 x2 y2
    set rows [expr {$count / $columns}]
    if {$rows * $columns != $count} {
        error "spares: $count groups do not fill a grid of $columns columns"
    }
    set targets {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend targets [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]]
        }
    }
    return $targets
}

# Top groups: most are spread evenly along the spine, alternately at three and seven tenths of its height. Each
# module named in beside gets its own groups, at even steps through its cells from west to east and at their mean
# height.
proc spare_spine_targets {count beside} {
    lassign [row_box] x1 y1 x2 y2
    set targets {}
    set even $count
    foreach {module groups clock} $beside {
        set even [expr {$even - $groups}]
    }
    for {set index 0} {$index < $even} {incr index} {
        set height [expr {$index % 2 ? 0.7 : 0.3}]
        lappend targets [list [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / $even}] [expr {$y1 + $height * ($y2 - $y1)}]]
    }

    foreach {module groups clock} $beside {
        set points {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match "$module.*" [$inst getName]]} {
                lappend points [instance_centre $inst]
            }
        }
        if {![llength $points]} {
            error "spares: no cell of $module"
        }
        set points [lsort -real -index 0 $points]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        for {set index 0} {$index < $groups} {incr index} {
            set point [lindex $points [expr {int(($index + 0.5) * [llength $points] / $groups)}]]
            lappend targets [list [lindex $point 0] $mean_y]
        }
    }
    return $targets
}

# Each group's clock: the level's own clock, or that of the module that it was placed beside.
proc spare_clocks {count clock beside} {
    set even $count
    set special {}
    foreach {module groups module_clock} $beside {
        set even [expr {$even - $groups}]
        lappend special {*}[lrepeat $groups $module_clock]
    }
    concat [lrepeat $even $clock] $special
}

proc row_box {} {
    set rows [[ord::get_db_block] getRows]
    if {![llength $rows]} {
        error "spares: the block has no rows"
    }
    set boxes [lmap row $rows {$row getBBox}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
}

proc instance_centre {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# FREE PLACES
# What no group may cover: fixed cells, macros with their keep-out and placement blockages of any density. A module
# region may take a group, which is fixed and so joins no region.
proc spare_obstacles {keepout} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($keepout * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Row segments by height, each with its ends, site width and orientation.
proc row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $segments
}

proc segment_at {segments y x1 x2} {
    if {![dict exists $segments $y]} {
        return {}
    }
    foreach segment [dict get $segments $y] {
        lassign $segment low high
        if {$x1 >= $low && $x2 <= $high} {
            return $segment
        }
    }
    return {}
}

proc box_is_free {box obstacles} {
    lassign $box x1 y1 x2 y2
    foreach obstacle $obstacles {
        lassign $obstacle a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 0
        }
    }
    return 1
}

# The free place nearest the target for a block of the given width over the given number of rows: its lower
# left corner on a site of the lowest row.
proc nearest_free_place {target width rows segments obstacles reach step} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    lassign [lmap value $target {expr {round($value * $dbu)}}] tx ty
    set reach [expr {round($reach * $dbu)}]
    set near {}
    foreach obstacle $obstacles {
        lassign $obstacle a1 b1 a2 b2
        if {$a2 > $tx - 2 * $reach && $a1 < $tx + 2 * $reach && $b2 > $ty - 2 * $reach && $b1 < $ty + 2 * $reach} {
            lappend near $obstacle
        }
    }

    set places {}
    dict for {y row_list} $segments {
        set centre_y [expr {$y + $rows * $height / 2}]
        if {abs($centre_y - $ty) > $reach} {
            continue
        }
        foreach segment $row_list {
            lassign $segment low high site
            set pitch [expr {$site * $step}]
            set first [expr {max($low, $low + (($tx - $reach - $low) / $pitch) * $pitch)}]
            for {set x $first} {$x + $width <= $high && $x <= $tx + $reach} {incr x $pitch} {
                set distance [expr {hypot($x + $width / 2 - $tx, $centre_y - $ty)}]
                if {$distance <= $reach} {
                    lappend places [list $distance $x $y]
                }
            }
        }
    }

    foreach place [lsort -real -index 0 $places] {
        lassign $place distance x y
        set fits 1
        for {set row 0} {$row < $rows && $fits} {incr row} {
            if {![llength [segment_at $segments [expr {$y + $row * $height}] $x [expr {$x + $width}]]]} {
                set fits 0
            }
        }
        if {$fits && [box_is_free [list $x $y [expr {$x + $width}] [expr {$y + $rows * $height}]] $near]} {
            return [list $x $y]
        }
    }
    error "spares: no free place within [expr {$reach / $dbu}] um of ([join $target {, }])"
}

# GROUPS
# A cell's kind names it in its group (sg13g2_nand2_1 is a nand2), so that names do not depend on places.
proc spare_kind {master} {
    regsub {^sg13g2_} [regsub {_\d+$} $master {}] {}
}

# A group's gates and ties are kept by dont_touch, and so are the nets of its ties, which repair would otherwise
# buffer for their fanout. The flop stays free, since the tree builder must connect its clock pin to a leaf.
# The low pins are shared out over the group's tielo cells in the order in which the cells are made, each tie
# taking up to tie_fanout pins, so that no tie drives more than the library's fanout limit.
proc add_spare_groups {targets clocks settings} {
    dict with settings {}
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set enable_net [scan_enable_net]
    set segments [row_segments]
    set obstacles [spare_obstacles $keepout]

    # Cells of a group, the flop first, then shared over its rows so that the rows are of about equal width.
    set masters [list $flop {*}[lrepeat $tie_lows $tie_low] $tie_high]
    foreach {master count} $cells {
        lappend masters {*}[lrepeat $count $master]
    }
    set row_cells [lrepeat $rows {}]
    set row_widths [lrepeat $rows 0]
    foreach master $masters {
        set narrowest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
        lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $master]]
        lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [[$db findMaster $master] getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$row_widths]

    # Low pins
    set low_pins 0
    foreach master $masters {
        if {$master eq $flop} {
            incr low_pins
        } elseif {$master ni [list $tie_low $tie_high]} {
            incr low_pins [llength [lmap mterm [[$db findMaster $master] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { set mterm } else continue
            }]]
        }
    }
    if {$low_pins > $tie_lows * $tie_fanout || $low_pins <= ($tie_lows - 1) * $tie_fanout} {
        error "spares: $low_pins low pins do not need exactly $tie_lows tielo cells of fanout $tie_fanout"
    }

    set group 0
    foreach target $targets clock $clocks {
        set prefix [format "spare_%02d" $group]
        lassign [nearest_free_place $target $width $rows $segments $obstacles $reach 10] x y
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $rows * $height}]]

        set lows {}
        for {set tie 0} {$tie < $tie_lows} {incr tie} {
            lappend lows [odb::dbNet_create $block ${prefix}_low_$tie]
        }
        set high [odb::dbNet_create $block ${prefix}_high]
        set clock_net [[$block findBTerm $clock] getNet]
        set used {}
        set tied 0
        for {set row 0} {$row < $rows} {incr row} {
            set row_y [expr {$y + $row * $height}]
            set orient [lindex [segment_at $segments $row_y $x [expr {$x + $width}]] 3]
            set cell_x $x
            foreach master [lindex $row_cells $row] {
                set kind [spare_kind $master]
                set number [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
                dict incr used $kind
                set name [expr {$kind eq "tiehi" ? "${prefix}_$kind" : "${prefix}_${kind}_$number"}]
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]

                if {$master eq $tie_low} {
                    [$inst findITerm L_LO] connect [lindex $lows $number]
                } elseif {$master eq $tie_high} {
                    [$inst findITerm L_HI] connect $high
                } elseif {$master eq $flop} {
                    [$inst findITerm D] connect [lindex $lows [expr {$tied / $tie_fanout}]]
                    incr tied
                    [$inst findITerm RESET_B] connect $high
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $enable_net
                    continue
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [lindex $lows [expr {$tied / $tie_fanout}]]
                            incr tied
                        }
                    }
                }
                $inst setDoNotTouch 1
            }
        }
        foreach net [concat $lows $high] {
            $net setDoNotTouch 1
        }
        puts [format "spares: group %d at (%.2f, %.2f) um on %s" $group [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $clock]
        incr group
    }
}

# The net that drives the scan enable pins of most scan flops.
proc scan_enable_net {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SCE]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict incr nets [[$pin getNet] getName]
        }
    }
    if {![dict size $nets]} {
        error "spares: no scan flop has its enable connected"
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]
    [ord::get_db_block] findNet $name
}

# REACH
# The distance from each cell of the logic to the box of its nearest group, whose greatest value must stay within
# reach.
proc check_spare_reach {reach} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    set logic {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $boxes $group]} {
                lassign [dict get $boxes $group] x1 y1 x2 y2
                set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
            }
            dict set boxes $group $corners
        } else {
            lappend logic [list [$inst getName] {*}[instance_centre $inst]]
        }
    }
    set groups [lmap box [dict values $boxes] {lmap value $box {expr {$value / double($dbu)}}}]

    set worst 0.0
    set worst_cell ""
    foreach cell $logic {
        lassign $cell name x y
        set nearest Inf
        foreach group $groups {
            lassign $group x1 y1 x2 y2
            set dx [expr {max(0.0, $x1 - $x, $x - $x2)}]
            set dy [expr {max(0.0, $y1 - $y, $y - $y2)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [format "%s at (%.1f, %.1f)" $name $x $y]
        }
    }
    if {$worst > $reach} {
        error [format "spares: %s lies %.1f um from the nearest group, beyond %.0f um" $worst_cell $worst $reach]
    }
    puts [format "spares: every cell of the logic lies within %.1f um of a group (%s is farthest)" $worst $worst_cell]
}

# CHECKS
# An ECO's list of used spares: a tab-separated table with the header instance, master, group and use, where the
# use is "register NAME", "gate" or "repeater", and lines starting with # are comments.
proc read_spares_used {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set used {}
    set header 0
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {!$header} {
            if {$fields ne {instance master group use}} {
                error "spares: $path:$number: the header must be instance, master, group and use, tab-separated"
            }
            set header 1
            continue
        }
        lassign $fields instance master group use
        if {[llength $fields] != 4 || ![regexp {^\d+$} $group] || ![regexp {^(gate|repeater|register \S+)$} $use]} {
            error "spares: $path:$number: cannot read '$line'"
        }
        if {[dict exists $used $instance]} {
            error "spares: $path:$number: $instance is listed twice"
        }
        dict set used $instance [list $master [scan $group %d] $use]
    }
    if {!$header} {
        error "spares: $path has no header"
    }
    return $used
}

# A net that a tie cell drives, in a spare group or in the logic.
proc is_tie_net {net tie_masters} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
            return 1
        }
    }
    return 0
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# Every group is whole, each cell under the name that it was made with, and tied as it was made: gates and ties
# kept, each tie on its own net (tielo_N on low_N, tiehi on high), every gate input and the flop's data on one of
# the group's low ties, the flop's reset on the high tie and its clock, scan enable and scan data connected. No
# tie drives more than tie_fanout pins, and no spare cell may lie inside a macro's keep-out. The spares that an
# ECO uses (a dict from read_spares_used) are checked as used instead: a gate is still kept, with every input on a
# net that no tie cell drives and its output driving a load, and a flop has its data and reset off the ties.
proc check_spares {groups settings {used {}}} {
    dict with settings {}
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($keepout * $dbu)}]
    set ties [list $tie_low $tie_high]
    set expected [list $tie_low $tie_lows $tie_high 1]
    foreach {master count} $cells {
        dict incr expected $master $count
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }

    # Names
    set faults {}
    for {set group 0} {$group < $groups} {incr group} {
        set prefix [format "spare_%02d" $group]
        set names [list ${prefix}_[spare_kind $flop]_0 $flop]
        dict for {master count} $expected {
            if {$master eq $tie_high} {
                lappend names ${prefix}_[spare_kind $master] $master
                continue
            }
            for {set number 0} {$number < $count} {incr number} {
                lappend names ${prefix}_[spare_kind $master]_$number $master
            }
        }
        foreach {name master} $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
            } elseif {[[$inst getMaster] getName] ne $master} {
                lappend faults "$name is a [[$inst getMaster] getName], not a $master"
            }
        }
    }

    # Ties
    set busiest 0
    for {set group 0} {$group < $groups} {incr group} {
        set prefix [format "spare_%02d" $group]
        set tie_nets [list ${prefix}_tiehi L_HI ${prefix}_high]
        for {set tie 0} {$tie < $tie_lows} {incr tie} {
            lappend tie_nets ${prefix}_[spare_kind $tie_low]_$tie L_LO ${prefix}_low_$tie
        }
        foreach {name pin net_name} $tie_nets {
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                lappend faults "the tie net $net_name is missing"
                continue
            }
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne $net} {
                lappend faults "$name/$pin is off its net $net_name"
            }
            if {![$net isDoNotTouch]} {
                lappend faults "$net_name is not under dont_touch"
            }
            set loads [net_loads $net]
            set busiest [expr {max($busiest, $loads)}]
            if {$loads > $tie_fanout} {
                lappend faults "$net_name drives $loads pins, over the fanout limit of $tie_fanout"
            }
        }
    }

    # Used spares
    dict for {name entry} $used {
        lassign $entry master group use
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} $name -> number]} {
            lappend faults "the list of used spares names $name, which is no spare cell"
            continue
        }
        if {[[$inst getMaster] getName] ne $master || [scan $number %d] != $group} {
            lappend faults "$name is listed as a $master of group $group"
        }
        set is_flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
        if {[[$inst getMaster] getName] in $ties || $is_flop != [string match "register *" $use]} {
            lappend faults "$name cannot serve as a $use"
        }
    }

    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            continue
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set group [scan $group %d]
        set is_used [dict exists $used $name]
        set lows {}
        for {set tie 0} {$tie < $tie_lows} {incr tie} {
            lappend lows [$block findNet [format "spare_%02d_low_%d" $group $tie]]
        }
        set high [$block findNet [format "spare_%02d_high" $group]]
        set box [$inst getBBox]
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] + $margin && [$macro xMin] - $margin < [$box xMax] &&
                [$box yMin] < [$macro yMax] + $margin && [$macro yMin] - $margin < [$box yMax]} {
                lappend faults "$name lies inside a macro's keep-out"
            }
        }
        set before [llength $faults]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            dict incr found [list $group flop]
            foreach {pin nets} [list D $lows RESET_B [list $high]] {
                set connected [[$inst findITerm $pin] getNet]
                if {$is_used && $connected eq "NULL"} {
                    lappend faults "$name/$pin is open"
                } elseif {$is_used && [is_tie_net $connected $ties]} {
                    lappend faults "$name/$pin is still on a tie, though the flop is used"
                } elseif {!$is_used && $connected ni $nets} {
                    lappend faults "$name/$pin is off its tie"
                }
            }
            foreach pin {CLK SCE SCD Q} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                    lappend faults "$name/$pin is open"
                }
            }
            if {[$inst isDoNotTouch]} {
                lappend faults "$name is under dont_touch"
            }
        } else {
            dict incr found [list $group $master]
            if {![$inst isDoNotTouch]} {
                lappend faults "$name is not under dont_touch"
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$is_used && [$iterm isInputSignal] && $net eq "NULL"} {
                    lappend faults "$name/$pin is open"
                } elseif {$is_used && [$iterm isInputSignal] && [is_tie_net $net $ties]} {
                    lappend faults "$name/$pin is still on a tie, though the gate is used"
                } elseif {$is_used && [$iterm isOutputSignal] && ($net eq "NULL" || [net_loads $net] == 0)} {
                    lappend faults "$name/$pin drives no load, though the gate is used"
                } elseif {!$is_used && [$iterm isInputSignal] && $net ni $lows} {
                    lappend faults "$name/$pin is off the group's low ties"
                } elseif {!$is_used && [$iterm isOutputSignal] && $master ni $ties && $net ne "NULL"
                    && [llength [$net getITerms]] > 1} {
                    lappend faults "$name/$pin drives a load"
                }
            }
        }
        if {!$is_used && [dict size $used] && [llength $faults] > $before} {
            set faults [linsert $faults $before "$name is wired up but is not on the list of used spares"]
        }
    }

    for {set group 0} {$group < $groups} {incr group} {
        if {![dict exists $found [list $group flop]] || [dict get $found [list $group flop]] != 1} {
            lappend faults "group $group has no scan flop"
        }
        dict for {master count} $expected {
            set have [expr {[dict exists $found [list $group $master]] ? [dict get $found [list $group $master]] : 0}]
            if {$have != $count} {
                lappend faults "group $group holds $have $master, not $count"
            }
        }
    }
    foreach key [dict keys $found] {
        if {[lindex $key 0] >= $groups} {
            lappend faults "group [lindex $key 0] is beyond the $groups groups"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "spares: $fault"
        }
        error "spares: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    }
    set total [expr {$groups * ([tcl::mathop::+ {*}[dict values $expected]] + 1)}]
    if {[dict size $used]} {
        puts "check: $groups spare groups of $total cells are whole, [dict size $used] used spares are connected\
            and kept, and the others tied and kept, with no tie driving more than $busiest pins"
    } else {
        puts "check: $groups spare groups of $total cells are whole, tied and kept, with no tie driving more than\
            $busiest pins"
    }
}

# FREE SPARES
# A spare gate is free while every input sits on one of its group's low ties and its output drives nothing. A
# spare flop is free while its data pin sits on a low tie. Groups, masters and the flop's clock come from the
# level's spare-cell table, and each spare named there must stand in the database with that master.
proc free_spares {table} {
    set block [ord::get_db_block]
    set stream [open $table]
    set header [split [gets $stream] \t]
    if {[lrange $header 0 3] ne {instance master group clock}} {
        error "spares: $table does not start with the columns instance, master, group and clock"
    }
    set free {}
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name master group clock
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "spares: $name of the table is not a $master in the database"
        }
        if {[string match *tie* $master]} {
            continue
        }
        set lows {}
        for {set tie 0} {$tie < [dict get $::spare_group tie_lows]} {incr tie} {
            lappend lows [$block findNet [format "spare_%02d_low_%d" $group $tie]]
        }
        if {[spare_is_free $inst $lows]} {
            dict lappend free $master [list $inst $group $clock]
        }
    }
    close $stream
    return $free
}

proc spare_is_free {inst lows} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SCE SCD Q Q_N RESET_B}} {
            continue
        }
        if {[$iterm isInputSignal] && $net ni $lows} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# The free spare of a master nearest a place, in reach, taken from the free list. Returns {inst group clock}.
proc take_spare {master place reach {clock ""}} {
    lassign $place x y
    set best {}
    set best_distance {}
    set index 0
    foreach spare [expr {[dict exists $::free_spares $master] ? [dict get $::free_spares $master] : {}}] {
        lassign $spare inst group spare_clock
        if {$clock ne "" && $spare_clock ne $clock} {
            incr index
            continue
        }
        lassign [inst_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![llength $best] || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {![llength $best] || $best_distance > $reach} {
        error [format "spares: the change needs another %s%s within %.0f um of (%.1f, %.1f) um, and none is free" \
            $master [expr {$clock ne "" ? " on $clock" : ""}] [microns $reach] [microns $x] [microns $y]]
    }
    set spares [dict get $::free_spares $master]
    set spare [lindex $spares $best]
    dict set ::free_spares $master [lreplace $spares $best $best]
    return $spare
}

# The mean place of the pins of a net, other than those of the given instance.
proc net_middle {net skip} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# USED SPARES
# Each used spare is written to the ECO's list with its group and its use.
proc note_used {inst group use} {
    lappend ::spares_used [list [$inst getName] [[$inst getMaster] getName] $group $use]
}

proc write_used_spares {file} {
    set stream [open $file w]
    puts $stream "# generated-by: flow/eco/metal_edit.tcl"
    puts $stream [join {instance master group use} \t]
    foreach row $::spares_used {
        puts $stream [join $row \t]
    }
    close $stream
}

# REPEATERS
# Where some of the given new loads of a net lie beyond the span from its driver, spare repeaters go on the way:
# those loads move to the last one, and each repeater takes the free spare nearest its even step along the line
# from the driver to the middle of those loads. The net's other loads stay as they are.
proc repeat_long_net {net master span reach new_pins} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $new_pins {
        lassign [inst_centre [$iterm getInst]] x y
        if {abs($x - $dx) + abs($y - $dy) > $span} {
            lappend far $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {![llength $far]} {
        return {}
    }
    set fx [expr {$sum_x / [llength $far]}]
    set fy [expr {$sum_y / [llength $far]}]
    set length [expr {abs($fx - $dx) + abs($fy - $dy)}]
    set count [expr {int(ceil(double($length) / $span)) - 1}]
    set count [expr {max($count, 1)}]

    set block [ord::get_db_block]
    set added {}
    set source $net
    for {set step 1} {$step <= $count} {incr step} {
        set place [list [expr {$dx + ($fx - $dx) * $step / ($count + 1)}] [expr {$dy + ($fy - $dy) * $step / ($count + 1)}]]
        lassign [take_spare $master $place $reach] inst group
        set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        rewire_pin $input $source
        set source [odb::dbNet_create $block "${::eco_prefix}_repeat_[$net getName]_$step"]
        rewire_pin $output $source
        note_used $inst $group repeater
        lappend added $inst
    }
    foreach iterm $far {
        rewire_pin $iterm $source
    }
    return $added
}

# FANOUT
# Where the patch's new loads take a net over the fanout limit, they move behind one spare repeater, which takes
# the free spare nearest their middle. Returns the repeater, or nothing where the net keeps the limit.
proc split_full_net {net master reach limit new_pins} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= $limit} {
        return {}
    }
    set moved [lmap iterm $new_pins { if {[$iterm getNet] eq $net} { set iterm } else continue }]
    if {[llength $moved] > $limit || [llength $loads] - [llength $moved] + 1 > $limit} {
        error "eco: [$net getName] drives [llength $loads] loads, [llength $moved] of them the patch's, and one\
 repeater cannot keep it within the fanout limit of $limit"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set place [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
    lassign [take_spare $master $place $reach] inst group
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    rewire_pin $input $net
    set source [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}_fanout_[$net getId]"]
    rewire_pin $output $source
    note_used $inst $group repeater
    foreach iterm $moved {
        rewire_pin $iterm $source
    }
    return $inst
}

# REWIRING
# Spare gates and their tie nets are held by dont_touch, which also bars the database from moving their pins. The
# hold is lifted for the move alone, and the cell and both nets keep their flags.
proc rewire_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    connect_pin $iterm $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/scan.tcl
source flow/eco/procs.tcl
source flow/eco/metal_procs.tcl
source flow/eco/setup.tcl
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set ::eco_touched {}
set ::spares_used {}
set ::free_spares [free_spares $::env(SPARE_TABLE)]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($eco_spare_reach * $units)}]
set span [expr {round($eco_repeater_span * $units)}]
set start_masters [cell_masters]
set start_places [cell_locations]
puts "eco: [tcl::mathop::+ {*}[lmap {master spares} $::free_spares { llength $spares }]] free spares in\
 [dict size $::free_spares] masters"

# PLAN NETS
# A leaf stands for a routed net, a register or block pin, or a port after its buffers. Other plan nets are
# created when first used.
set nets {}
set choices {}
foreach leaf $eco_leaves {
    if {[lindex $leaf 1] eq "net" && [llength $leaf] > 3} {
        dict set choices [lindex $leaf 0] [lrange $leaf 2 end]
    } else {
        dict set nets [lindex $leaf 0] [leaf_net {*}[lrange $leaf 1 end]]
    }
}

# A leaf that several routed nets compute takes the one whose pins stand nearest the leaves that its gates reach
# through up to three gates of the patch, among those that keep the fanout limit with the patch's pins on them.
# A repair buffer with eight loads already stands beside others that the same net feeds.
proc plan_neighbours {name} {
    set found {}
    set frontier [list $name]
    for {set step 0} {$step < 3} {incr step} {
        set next {}
        foreach gate [concat $::eco_gates $::eco_flops] {
            set pins [lindex $gate 2]
            if {![llength [lmap net $frontier { if {$net in $pins} { set net } else continue }]]} {
                continue
            }
            foreach {pin other} $pins {
                if {$other ne $name && ![dict exists $found $other]} {
                    dict set found $other 1
                    lappend next $other
                }
            }
        }
        set frontier $next
    }
    dict keys $found
}

dict for {name alternatives} $choices {
    set points {}
    foreach other [plan_neighbours $name] {
        if {[dict exists $nets $other]} {
            set middle [net_middle [dict get $nets $other] {}]
            if {[llength $middle]} {
                lappend points $middle
            }
        }
    }
    set taps 0
    foreach gate [concat $::eco_gates $::eco_flops] {
        foreach {pin other} [lindex $gate 2] {
            if {$other eq $name && $pin ni {X Y Q Q_N}} {
                incr taps
            }
        }
    }
    set best {}
    foreach alternative $alternatives {
        set net [leaf_net net $alternative]
        set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
        if {$loads + $taps > $eco_leaf_fanout} {
            continue
        }
        set middle [net_middle $net {}]
        if {![llength $points] || ![llength $middle]} {
            set distance 0
        } else {
            set distance 0
            foreach point $points {
                set distance [expr {$distance + abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1])}]
            }
        }
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {![llength $best]} {
        error "eco: every net that $name stands for has $eco_leaf_fanout loads or more with the patch's $taps"
    }
    dict set nets $name [lindex $best 0]
    puts "eco: $name stands for [[lindex $best 0] getName], the nearest of [llength $alternatives] equal nets"
}

proc plan_net {name} {
    upvar #0 nets nets
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    dict get $nets $name
}

# ROOTS
# The loads of each mended routed net move to the plan net that stands for its new value, before the patch reads
# the routed net itself.
set new_pins {}
foreach root $eco_roots {
    lassign $root kind name plan
    set target [plan_net $plan]
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the routed top"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                connect_pin $iterm $target
            }
        }
    } else {
        lassign $name inst_name pin
        connect_pin [[$block findInst $inst_name] findITerm $pin] $target
    }
}

# PLACES
# Each patch gate and new register aims at the mean place of what it connects to, as the functional ECO's cells
# do, and then takes the nearest free spare of its master.
proc anchor_points {net movable} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![dict exists $movable [$iterm getInst]]} {
            lappend points [inst_centre [$iterm getInst]]
        }
    }
    return $points
}

set gate_pins {}
foreach gate $eco_gates {
    lassign $gate name master pins
    dict set gate_pins $name [list $master $pins]
}
foreach flop $eco_flops {
    lassign $flop name master pins
    dict set gate_pins $name [list $::scan_flop [list D [dict get $pins D]]]
}
# The anchors of each plan net: the pins of routed nets, and the loads that roots moved onto it.
set anchors {}
dict for {name net} $nets {
    dict set anchors $name [anchor_points $net {}]
}
set places {}
for {set round 0} {$round < $eco_centroid_rounds} {incr round} {
    set next {}
    dict for {name entry} $gate_pins {
        lassign $entry master pins
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach {pin plan} $pins {
            set points [expr {[dict exists $anchors $plan] ? [dict get $anchors $plan] : {}}]
            if {[llength $points] > $eco_wide_net} {
                continue
            }
            dict for {other other_entry} $gate_pins {
                if {$other ne $name && [dict exists $places $other] && $plan in [lindex $other_entry 1]} {
                    lappend points [dict get $places $other]
                }
            }
            if {[llength $points]} {
                set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                incr weight
            }
        }
        if {$weight} {
            dict set next $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
    set places $next
}

# SPARE FLOPS
# A new register takes a spare flop of the clock that its reset peers share, and the reset net of those peers
# nearest it. The spare keeps its clock, scan enable and scan data, so every chain keeps its order and length.
set flops_used {}
foreach flop $eco_flops {
    lassign $flop name master pins peer_names
    set peers [lmap peer $peer_names { $block findInst $peer }]
    set clocks [lsort -unique [lmap peer $peers { clock_port_of [$peer findITerm CLK] }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        error "clock: the registers that share the reset of $name reach clock ports {$clocks}"
    }
    if {![dict exists $places $name]} {
        error "eco: $name has no placed pin on its data cone"
    }
    lassign [take_spare $::scan_flop [dict get $places $name] $reach [lindex $clocks 0]] inst group
    foreach {pin plan} $pins {
        set iterm [$inst findITerm $pin]
        if {$pin in {Q Q_N} && [$iterm getNet] ne "NULL"} {
            dict set nets $plan [$iterm getNet]
            note_net [$iterm getNet]
        } else {
            rewire_pin $iterm [plan_net $plan]
        }
    }
    set resets [lsort -unique [lmap peer $peers { [$peer findITerm RESET_B] getNet }]]
    lassign [nearest_net $resets [inst_centre $inst] $eco_reset_fanout] net distance loads
    rewire_pin [$inst findITerm RESET_B] $net
    note_used $inst $group "register $name"
    dict set flops_used $name $inst
    lassign [inst_centre $inst] x y
    puts [format "eco: %s stands on %s at (%.1f, %.1f) um, reset from %s with %d loads" $name [$inst getName] \
        [microns $x] [microns $y] [$net getName] $loads]
}

# SPARE GATES
# Gates of the scarcest master go first, each to the free spare nearest its aim.
set order [lsort -command {apply {{a b} {
    set count_a [llength [dict get $::free_spares [lindex $a 1]]]
    set count_b [llength [dict get $::free_spares [lindex $b 1]]]
    expr {$count_a == $count_b ? [string compare [lindex $a 0] [lindex $b 0]] : $count_a - $count_b}
}}} [lmap gate $eco_gates {
    if {![dict exists $::free_spares [lindex $gate 1]]} {
        error "spares: no free [lindex $gate 1] in the level"
    }
    set gate
}]]
foreach gate $order {
    lassign $gate name master pins
    if {![dict exists $places $name]} {
        error "eco: $name has no placed pin on its nets"
    }
    lassign [take_spare $master [dict get $places $name] $reach] inst group
    foreach {pin plan} $pins {
        set iterm [$inst findITerm $pin]
        rewire_pin $iterm [plan_net $plan]
        if {[$iterm isInputSignal]} {
            lappend new_pins $iterm
        }
    }
    note_used $inst $group gate
    lassign [inst_centre $inst] x y
    puts [format "eco: %s is %s %s at (%.1f, %.1f) um" $name $master [$inst getName] [microns $x] [microns $y]]
}

# REPEATERS
# New loads far from their driver are reached through spare repeaters, and so are new loads that would take a
# net over the fanout limit.
set repeaters 0
dict for {name net} $nets {
    set added [repeat_long_net $net $eco_repeater $span $reach \
        [lmap iterm $new_pins { if {[$iterm getNet] eq $net} { set iterm } else continue }]]
    lappend added {*}[split_full_net $net $eco_repeater $reach $eco_leaf_fanout $new_pins]
    foreach inst $added {
        lassign [inst_centre $inst] x y
        puts [format "eco: repeater %s on %s at (%.1f, %.1f) um" [$inst getName] [$net getName] [microns $x] [microns $y]]
    }
    incr repeaters [llength $added]
}

# CHECKS
# No cell may have come, gone, moved or changed its master.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]
            || [dict get $start_places $name] ne [$inst getLocation]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_masters]} {
    error "eco: the edit changed cells, such as [lrange $changed 0 4]"
}
set touched [lmap name [dict keys $::eco_touched] { if {[$block findNet $name] ne "NULL"} { set name } else continue }]
puts "eco plan: [llength $::spares_used] spares used ([llength $eco_flops] registers, [llength $eco_gates] gates,\
 $repeaters repeaters), no cell added, [llength $touched] nets to reroute"

# RESULTS
write_used_spares $::env(SPARES_USED)
set stream [open $::env(FLOW_OUTPUT).nets w]
puts $stream [join [lsort $touched] \n]
close $stream
set stream [open $::env(FLOW_OUTPUT).start w]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        puts $stream [$inst getName]
    }
}
close $stream
write_db $::env(FLOW_OUTPUT).odb

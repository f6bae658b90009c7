# CLOCK OF A FLOP
# The clock port that reaches a pin, through clock gates and buffers.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

# A net or a flop that repair must leave alone still takes its part of the chain.
proc scan_connect {iterm net} {
    set inst [$iterm getInst]
    set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
}

# STITCH
# Every flop with a scan input counts, whatever size the first placement gave it. The top's own scan flops go
# into chains of one clock each. Flops of a clock that has several chains are split
# west to east by count, each chain is ordered by the library's bands, and a synchroniser's first stage never
# ends a chain. The lanes' chains already run from their ports through the lanes.
proc top_scan_stitch {chains in_port out_port buffer band first_stages} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            set clock [clock_port_of [$inst findITerm CLK]]
            set box [$inst getBBox]
            dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set stages {}
    foreach pattern $first_stages {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend stages [$inst getName]
                incr found
            }
        }
        if {!$found} {
            error "scan: no synchroniser stage matches $pattern"
        }
    }
    set buffer_master [[ord::get_db] findMaster $buffer]

    set counts {}
    foreach {port clock} $chains {
        dict incr counts $clock
    }
    dict for {clock flops} $domains {
        if {![dict exists $counts $clock]} {
            error "scan: [llength $flops] scan flops on $clock, which has no chain"
        }
    }

    set taken {}
    foreach {port clock} $chains {
        set flops [lmap entry [lsort -integer -index 1 [dict get $domains $clock]] {lindex $entry 0}]
        set share [dict get $counts $clock]
        set part [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
        dict set taken $clock [expr {$part + 1}]
        set first [expr {$part * [llength $flops] / $share}]
        set last [expr {($part + 1) * [llength $flops] / $share - 1}]
        set order [scan_order [lrange $flops $first $last] $band]
        if {[[lindex $order end] getName] in $stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # Head: the scan input's own buffer drives the first flop. Repair would take out a buffer put in by hand.
        set head [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
        [$head findITerm A] connect [[$block findBTerm "$in_port\[$port\]"] getNet]
        set net [odb::dbNet_create $block "scan_in_buffered_$port"]
        [$head findITerm X] connect $net
        lassign [[lindex $order 0] getLocation] x y
        $head setLocation $x $y
        $head setPlacementStatus PLACED
        $head setDoNotTouch 1
        foreach inst $order {
            scan_connect [$inst findITerm SCD] $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                scan_connect $q $net
            }
        }

        # Tail: the tie that held the scan output low gives way to a buffer from the last flop.
        set out_net [[$block findBTerm "$out_port\[$port\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set tail [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
        scan_connect [$tail findITerm A] $net
        [$tail findITerm X] connect $out_net
        lassign [[lindex $order end] getLocation] x y
        $tail setLocation $x $y
        $tail setPlacementStatus PLACED
        $tail setDoNotTouch 1
        puts "scan: chain $port on $clock holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

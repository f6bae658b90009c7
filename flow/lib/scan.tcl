# SWAP
# Each plain flop is replaced by the scan flop of the same function under the same name, so equivalence still pairs them.
proc scan_swap {plain scan enable_port} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $scan]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
    }
    puts "scan: [llength $flops] flops swapped for $scan"
    return [llength $flops]
}

# STITCH
# The flops are cut into vertical strips of equal count, one chain each. A chain climbs the west half of its strip
# in bands and comes down the east half, so both of its ends lie near the south edge, where the scan pins are.
proc scan_order {flops band} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set points [lsort -real -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set climb {}
    foreach point [lrange $points 0 [expr {$half - 1}]] {
        lassign $point inst x y
        set row [expr {int(floor($y / $band))}]
        lappend climb [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set descend {}
    foreach point [lrange $points $half end] {
        lassign $point inst x y
        set row [expr {int(floor($y / $band))}]
        lappend descend [list $inst $row [expr {$row % 2 ? $x : -$x}]]
    }
    set climb [lsort -integer -increasing -index 1 [lsort -real -index 2 $climb]]
    set descend [lsort -integer -decreasing -index 1 [lsort -real -index 2 $descend]]
    lmap point [concat $climb $descend] {lindex $point 0}
}

# Every flop with a scan data pin joins a chain, whatever size placement has given it.
proc scan_stitch {chains in_port out_port buffer band} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
    set total [llength $flops]
    set buffer_master [[ord::get_db] findMaster $buffer]
    set port_buffers {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [scan_order [lrange $flops $first $last] $band]

        # Head: a buffer at the scan input drives the first flop.
        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set head [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$head findITerm A] connect [$in_term getNet]
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$head findITerm X] connect $net
        place_at_pin $head $in_term
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $net
            }
        }

        # Tail: the tie that held the scan output low gives way to a buffer from the last flop.
        set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set tail [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$tail findITerm A] connect $net
        [$tail findITerm X] connect $out_net
        place_at_pin $tail [$block findBTerm "$out_port\[$chain\]"]
        lappend port_buffers $head $tail
        puts "scan: chain $chain holds [llength $order] flops"
    }

    # The buffers at the scan ports are port buffers, which later repairs must neither size nor remove.
    set_dont_touch [lmap inst $port_buffers {get_cells [$inst getName]}]
}

# A new cell starts at its port's pin, on the core's edge, and placement then moves it in.
proc place_at_pin {inst term} {
    set box [$term getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

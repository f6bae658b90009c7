source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/scan.tcl
source flow/eco/procs.tcl
source flow/eco/setup.tcl
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set ::eco_touched {}
set ::eco_swept {}
set dead_before [lmap inst [dead_cells $antenna_cell] { $inst getName }]

# NEW REGISTERS AND GATES
# Plan nets are created unless a leaf names the routed net that they stand for.
set nets {}
foreach leaf $eco_leaves {
    set net [leaf_net {*}[lrange $leaf 1 end]]
    dict set nets [lindex $leaf 0] $net
    note_net $net
}

proc plan_net {name} {
    upvar nets nets
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    dict get $nets $name
}

set new_cells {}
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_flop] $name]
    foreach {pin net} $pins {
        connect_pin [$inst findITerm $pin] [plan_net $net]
    }
    lappend new_flops $inst
}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        connect_pin [$inst findITerm $pin] [plan_net $net]
    }
    lappend new_cells $inst
}

# CHANGED REGISTERS
foreach root $eco_roots {
    lassign $root name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the routed top"
    }
    connect_pin [$inst findITerm $pin] [plan_net $net]
}

# SWEEP
set removed [sweep_dead_cells $antenna_cell $dead_before]
set swept [tcl::mathop::+ {*}[dict values $removed]]
puts "eco: swept $swept dead cells: [lsort -stride 2 -integer -index 1 -decreasing $removed]"

# PLACES
# New gates take the places of swept gates with the same inputs, and the others start at the mean place of
# what they connect to, held within the spine's rows.
set rows [$block getRows]
set core [$block getCoreArea]
set y_low [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set y_high [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set given [swept_places $new_cells]
puts "eco: [dict size $given] new gates take the places of swept gates"
set is_flop {}
foreach inst $new_flops {
    dict set is_flop $inst 1
}
place_at_centroids [concat $new_flops $new_cells] $is_flop $given [list [$core xMin] $y_low [$core xMax] $y_high] \
    $eco_centroid_rounds $eco_wide_net
global_connect

# CLOCK AND RESET
# Each new flop takes the clock of the released registers that share its reset in the patched netlist. It joins
# the nearest leaf of that clock's tree that has room under the fanout limit, and the nearest of their reset
# nets.
set leaves {}
set flop_clocks {}
foreach flop $eco_flops inst $new_flops {
    set peers [lmap peer [lindex $flop 3] { $block findInst $peer }]
    set clocks [lsort -unique [lmap peer $peers { clock_port_of [$peer findITerm CLK] }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        error "clock: the registers that share the reset of [$inst getName] reach clock ports {$clocks}"
    }
    set clock [lindex $clocks 0]
    dict set flop_clocks $inst $clock
    if {![dict exists $leaves $clock]} {
        dict set leaves $clock [flop_pin_nets $scan_flop CLK $clock]
    }
    set place [inst_centre $inst]
    lassign [nearest_net [dict get $leaves $clock] $place $clock_leaf_fanout] net distance loads
    connect_pin [$inst findITerm CLK] $net
    puts [format "clock: %s on %s, %d loads before, %.1f um from its sinks" [$inst getName] [$net getName] $loads \
        [microns $distance]]

    set resets [lsort -unique [lmap peer $peers { [$peer findITerm RESET_B] getNet }]]
    lassign [nearest_net $resets $place $clock_leaf_fanout] net distance loads
    connect_pin [$inst findITerm RESET_B] $net
    puts [format "reset: %s on %s, %d loads before" [$inst getName] [$net getName] $loads]
}

# SCAN
# The new flops of each clock go into the level's chain on that clock that passes nearest them, after the chain
# flop nearest their middle, in order of distance from it. Each takes the nearest scan enable net with room.
foreach clock [lsort -unique [dict values $flop_clocks]] {
    set flops [dict keys [dict filter $flop_clocks value $clock]]
    set chains {}
    foreach {port chain_clock} $top_chains {
        if {$chain_clock eq $clock} {
            dict set chains $port [chain_flops $port]
        }
    }
    if {![dict size $chains]} {
        error "scan: no chain of the level runs on $clock"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set best {}
    dict for {port chain} $chains {
        foreach inst $chain {
            lassign [inst_centre $inst] x y
            set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $port $inst $distance]
            }
        }
    }
    lassign $best chain after
    set before_count [llength [dict get $chains $chain]]

    set order {}
    set last $after
    set left $flops
    while {[llength $left]} {
        lassign [inst_centre $last] lx ly
        set next [lindex [lsort -real -index 1 [lmap inst $left {
            lassign [inst_centre $inst] x y
            list $inst [expr {abs($x - $lx) + abs($y - $ly)}]
        }]] 0 0]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set last $next
    }

    set successor [scan_loads [[$after findITerm Q] getNet]]
    if {[llength $successor] != 1} {
        error "scan: [$after getName] feeds [llength $successor] scan inputs"
    }
    set successor [lindex $successor 0]
    set link [$successor getNet]
    foreach inst $order {
        connect_pin [$inst findITerm SCD] $link
        set link [[$inst findITerm Q] getNet]
    }
    connect_pin $successor $link

    set enables [flop_pin_nets $scan_flop SCE $clock]
    foreach inst $flops {
        lassign [nearest_net $enables [inst_centre $inst] $clock_leaf_fanout] net distance loads
        connect_pin [$inst findITerm SCE] $net
    }
    set after_count [llength [chain_flops $chain]]
    puts "scan: chain $chain on $clock holds $after_count flops, $before_count before, with [join [lmap inst $order { $inst getName }] {, }] after [$after getName]"
    if {$after_count != $before_count + [llength $flops]} {
        error "scan: chain $chain holds $after_count flops, not [expr {$before_count + [llength $flops]}]"
    }
}

# PLAN COUNTS
set touched [lmap name [dict keys $::eco_touched] { if {[$block findNet $name] ne "NULL"} { set name } else continue }]
puts "eco plan: [expr {[llength $new_flops] + [llength $new_cells]}] cells to add ([llength $new_flops] registers,\
 [llength $new_cells] cone cells), $swept cells to sweep, [llength $touched] nets to reroute"

# RESULTS
set stream [open $::env(FLOW_OUTPUT).nets w]
puts $stream [join [lsort $touched] \n]
close $stream
set new {}
foreach inst [concat $new_flops $new_cells] {
    dict set new $inst 1
}
set stream [open $::env(FLOW_OUTPUT).start w]
foreach inst [$block getInsts] {
    if {![dict exists $new $inst] && ![is_fill $inst]} {
        puts $stream [$inst getName]
    }
}
close $stream
write_db $::env(FLOW_OUTPUT).odb

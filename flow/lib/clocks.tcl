# ARRIVALS
# The rising clock edge at a pin in one corner, midway between its early and late arrival.
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# The larger of the late rise and fall slews at a pin in one corner.
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scene $corner $pin}
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] at $corner"
    }
    expr {max($rise, $fall)}
}

# SINKS
# Clock pins of the flops, without macros and clock gates, which are no sinks of the tree.
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![string match *gcp* [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the flops that a macro's outputs of the given pattern drive directly.
proc read_register_clock_pins {macro pattern} {
    set pins {}
    foreach out [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        if {![string match $pattern [get_property $out name]]} {
            continue
        }
        foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                lappend pins $clock_pin
            }
        }
    }
    lsort -unique $pins
}

# Clock pins of the flops that a port's buffer feeds or that feed a port's buffer.
proc port_register_clock_pins {} {
    set pins {}
    foreach port [get_ports -quiet *] {
        if {[get_property $port is_clock] || [get_name $port] in {VDD VSS}} {
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        foreach buffer_pin [get_pins -quiet -of_objects $net] {
            set buffer [get_cells -of_objects $buffer_pin]
            if {[get_property $port direction] eq "input"} {
                set inner [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
                set ends [get_pins -of_objects $inner -filter "direction == input"]
            } else {
                set inner [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
                set ends [get_pins -of_objects $inner -filter "direction == output"]
            }
            foreach end $ends {
                foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
                    lappend pins $clock_pin
                }
            }
        }
    }
    lsort -unique $pins
}

# READ BANKS
# Each SRAM of a master with its read clock pin and the clock pins of the flops at its read data, as
# {macro clock_pin registers} lists.
proc read_banks {master clock_pin_name data_pattern} {
    set banks {}
    foreach macro [lsort [lmap cell [get_cells -filter "ref_name == $master"] {get_full_name $cell}]] {
        lappend banks [list $macro [get_pins $macro/$clock_pin_name] [read_register_clock_pins $macro $data_pattern]]
    }
    return $banks
}

# READ REGISTER LEAD
# A macro whose read path is short of time is clocked ahead of its read registers: each register still short of
# the lead gets a delay buffer in front of its clock pin, one leaf net at a time, until all have it. The prefix
# keeps each macro's buffer names apart.
proc advance_macro_clock {macro_pin registers corner target buffer prefix} {
    set macro_arrival [rise_arrival $macro_pin $corner]
    for {set round 1} {$round <= 6} {incr round} {
        set short [dict create]
        foreach pin $registers {
            if {[rise_arrival $pin $corner] - $macro_arrival < $target} {
                dict lappend short [get_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $short]} {
            return
        }
        set count 0
        dict for {net pins} $short {
            set name ${prefix}_${round}_[incr count]
            set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name]
            set_dont_touch $cell
        }
        puts "advance: [get_full_name $macro_pin] round $round delayed [dict size $short] leaf nets"
        estimate_parasitics -placement
        set macro_arrival [rise_arrival $macro_pin $corner]
    }
    error "advance: [get_full_name $macro_pin] is still short of $target ns on its read registers"
}

# The least time by which the read registers' clock follows the macro's.
proc macro_advance {macro_pin registers corner} {
    set macro_arrival [rise_arrival $macro_pin $corner]
    tcl::mathfunc::min {*}[lmap pin $registers {expr {[rise_arrival $pin $corner] - $macro_arrival}}]
}

# The least lead over a list of banks.
proc banks_advance {banks corner} {
    tcl::mathfunc::min {*}[lmap bank $banks {macro_advance [lindex $bank 1] [lindex $bank 2] $corner}]
}

# Every pin of the clock network: buffers, gates and register clock pins.
proc clock_network_pins {} {
    get_pins -hierarchical -filter "is_clock == 1" *
}

# FIGURES
proc report_clock_tree {file corners transition_banks capture_banks} {
    set flops [flop_clock_pins]
    set ports [port_register_clock_pins]
    set report [open $file w]
    puts $report [format "%-6s %9s %9s %9s %9s %11s %12s %15s %12s" corner latency_min latency_max mean skew \
        port_spread max_slew_ps transition_lead capture_lead]
    foreach corner $corners {
        set arrivals [dict create]
        foreach pin $flops {
            dict set arrivals [get_full_name $pin] [rise_arrival $pin $corner]
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread 0.0
        foreach pin $ports {
            set spread [expr {max($spread, abs([dict get $arrivals [get_full_name $pin]] - $mean))}]
        }
        set slew 0.0
        foreach pin [clock_network_pins] {
            set slew [expr {max($slew, [pin_slew $pin $corner])}]
        }
        puts $report [format "%-6s %9.3f %9.3f %9.3f %9.3f %11.3f %12.1f %15.3f %12.3f" $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $spread \
            [expr {$slew * 1000.0}] [banks_advance $transition_banks $corner] [banks_advance $capture_banks $corner]]
    }
    set read_registers [concat {*}[lmap bank [concat $transition_banks $capture_banks] {lindex $bank 2}]]
    puts $report ""
    puts $report "flops [llength $flops], port registers [llength $ports], read registers [llength $read_registers]"
    close $report
    puts [read [open $file]]
}

# MODES
# The constraints of one mode take the place of the other's. Port delays and path exceptions are taken back
# first, because the modes set them on different ports and a second reading only adds to the first.
proc read_mode_constraints {mode} {
    set ports [concat [all_inputs] [all_outputs]]
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
        unset_path_exceptions -from $clock
        unset_path_exceptions -to $clock
    }
    unset_path_exceptions -from $ports
    unset_path_exceptions -to $ports
    set ::env(SIGNOFF_MODE) $mode
    read_constraints $::env(SDC_FILE)
    puts "constraints: mode $mode"
}

# Corners whose hold slack in a mode is under the floor. The session returns to mode func.
proc mode_hold_violations {mode floor} {
    read_mode_constraints $mode
    set count 0
    foreach scene [sta::scenes] {
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $floor} {
            incr count
        }
    }
    read_mode_constraints func
    return $count
}

# CLOCK TRUNKS
# Clock nets above the leaves: every pin that such a net drives belongs to a cell matching one of the patterns,
# which name the tree's buffers and inverters, the clock gates and any block with a tree of its own. A net that
# reaches a flop or an SRAM clock pin is a leaf.
proc clock_trunk_nets {load_patterns} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set above 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            set known 0
            foreach pattern $load_patterns {
                if {[string match $pattern $master]} {
                    set known 1
                }
            }
            if {!$known} {
                set above 0
            }
        }
        if {$loads && $above} {
            lappend trunks $net
        }
    }
    return $trunks
}

# A rule of the layers' own widths and the spacing multiplied, given to the clock trunks. Returns the nets.
proc assign_clock_rule {name spacing load_patterns} {
    create_ndr -name $name -spacing *$spacing
    set rule [[ord::get_db_block] findNonDefaultRule $name]
    set trunks [clock_trunk_nets $load_patterns]
    foreach net $trunks {
        $net setNonDefaultRule $rule
    }
    puts "clock rule: $name with ${spacing}x spacing on [llength $trunks] clock trunk nets"
    return $trunks
}

# GATED TREES
# Buffers and register clock pins below a net of the clock tree, as {buffers registers others}.
proc clock_subtree {net} {
    set buffers 0
    set registers 0
    set others {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lassign [clock_subtree [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] \
                below_buffers below_registers below_others
            incr buffers [expr {1 + $below_buffers}]
            incr registers $below_registers
            lappend others {*}$below_others
        } elseif {[get_property $load is_register_clock]} {
            incr registers
        } else {
            lappend others [get_full_name $load]
        }
    }
    list $buffers $registers $others
}

# Each clock gate with the buffers and registers below it. A gated clock that reaches anything but buffers and
# register clock pins is an error.
proc report_gate_trees {file pattern} {
    set report [open $file w]
    puts $report [format "%-56s %8s %10s" gate buffers registers]
    set gates 0
    foreach cell [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {get_full_name $cell}]] {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        lassign [clock_subtree [get_nets -of_objects $output]] buffers registers others
        if {[llength $others]} {
            close $report
            error "gate $cell drives [llength $others] pins that are neither buffers nor register clocks: [lindex $others 0]"
        }
        puts $report [format "%-56s %8d %10d" $cell $buffers $registers]
        incr gates
    }
    close $report
    if {!$gates} {
        error "no clock gate matches $pattern"
    }
    puts "gate trees: $gates gates, see $file"
}

# GATE COPIES
# Items {iterm x y} cut in two across the wider side of their box, again and again, into clusters of at most
# size items, as even as the count allows.
proc place_clusters {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set clusters [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($clusters / 2) / $clusters)}]
    concat [place_clusters [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [place_clusters [lrange $sorted $first end] $size]
}

# A clock gate whose registers lie far apart gets a copy beside each cluster of at most size of them, on the same
# clock and enables, so that every copy drives its own leaf and no gated branch runs deeper than a free one. The
# gate itself keeps the first cluster. Returns the number of copies.
proc split_clock_gates {pattern output_pin size} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm $output_pin]
        set net [$output getNet]
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list $iterm $x $y]
        }
        if {[llength $items] <= $size} {
            continue
        }
        set number 0
        foreach cluster [place_clusters $items $size] {
            set xs [lmap item $cluster {lindex $item 1}]
            set ys [lmap item $cluster {lindex $item 2}]
            set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
            set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
            if {!$number} {
                $inst setLocation $x $y
                incr number
                continue
            }
            set name "[$inst getName]_copy$number"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin ne $output_pin && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_copy$number"]
            [$copy findITerm $output_pin] connect $copy_net
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr number
            incr copies
        }
    }
    puts "gate copies: $copies copies of gates over $size registers"
    return $copies
}

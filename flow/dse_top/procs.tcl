# QUERIES
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Routing tracks of a vertical layer between two x values, every so many tracks to come near the pitch asked for.
proc track_positions {layer low high pitch} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [lsort -integer [$grid getGridX]]
    set step [expr {max(1, round($pitch * $dbu / ([lindex $xs 1] - [lindex $xs 0])))}]
    set found {}
    foreach x $xs {
        set x [expr {$x / double($dbu)}]
        if {$x >= $low && $x <= $high} {
            lappend found $x
        }
    }
    set kept {}
    for {set index 0} {$index < [llength $found]} {incr index $step} {
        lappend kept [lindex $found $index]
    }
    return $kept
}

# The x extents, in the block's own frame, of everything the block holds on a layer: its supply straps, which are
# its supply pins, other pins and obstructions, merged where they touch.
proc occupied_columns {master layer} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    lappend boxes {*}[$master getObstructions]
    set columns {}
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set merged {}
    foreach column [lsort -real -index 0 $columns] {
        lassign $column low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $column
        }
    }
    return $merged
}

# SUPPLY SHAPES
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Boxes {x1 y1 x2 y2 box} of a supply net's wires on one layer, in microns.
proc supply_boxes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $box]
            }
        }
    }
    return $found
}

proc add_supply_box {net layer box} {
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [lmap value $box { database_units $value }] x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
}

proc add_supply_pin {net layer box} {
    set bterm [[ord::get_db_block] findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [lmap value $box { database_units $value }] x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    add_supply_box $net $layer $box
}

# Straps at a period with the rails taking turns, the first at the offset; an odd count ends on a supply strap.
proc add_column_stripes {grid layer width period count power_net offset} {
    set sets [expr {$count / 2}]
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch [expr {2 * $period}] \
        -spacing [expr {$period - $width}] -offset $offset -number_of_straps $sets -extend_to_boundary
    if {$count % 2} {
        add_pdn_stripe -grid $grid -layer $layer -width $width -pitch [expr {2 * $period}] \
            -offset [expr {$offset + 2 * $sets * $period}] -number_of_straps 1 -nets $power_net -extend_to_boundary
    }
}

# The middle of every step-th gap between the bus pins on a layer, on each side of the centre line, as pairs of
# the first middle and the count of middles.
proc band_strap_places {layer centre step} {
    set sides {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {pass_in*} [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    dict lappend sides [expr {$x < $centre ? "west" : "east"}] $x
                }
            }
        }
    }
    set places {}
    foreach side {west east} {
        set xs [lsort -real [dict get $sides $side]]
        set middles {}
        for {set index [expr {$step / 2}]} {$index + 1 < [llength $xs]} {incr index $step} {
            lappend middles [expr {([lindex $xs $index] + [lindex $xs $index+1]) / 2.0}]
        }
        lappend places [lindex $middles 0] [llength $middles]
    }
    return $places
}

# The straps of a given width on a layer, joined where two of one net stand in one column with a gap between them.
proc join_columns {nets layer width} {
    set joints 0
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        set pieces {}
        foreach box [supply_boxes $net $layer] {
            lassign $box x1 y1 x2 y2
            if {abs($x2 - $x1 - $width) < 0.01} {
                dict lappend pieces [format %.3f $x1] [list $y1 $y2]
            }
        }
        dict for {x spans} $pieces {
            set spans [lsort -real -index 0 $spans]
            foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
                if {[lindex $upper 0] > [lindex $lower 1]} {
                    add_supply_box $net $layer [list $x [lindex $lower 1] [expr {$x + $width}] [lindex $upper 0]]
                    incr joints
                }
            }
        }
    }
    return $joints
}

# An array of cuts between two layers of one net over a box where both lie, from the technology's generate rule for
# that cut layer; returns the cut count.
proc add_via_array {net cut_layer box} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set rule ""
    foreach candidate [$tech getViaGenerateRules] {
        set layers {}
        for {set index 0} {$index < [$candidate getViaLayerRuleCount]} {incr index} {
            lappend layers [$candidate getViaLayerRule $index]
        }
        if {$cut_layer in [lmap layer_rule $layers { [$layer_rule getLayer] getName }]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        error "no via rule generates cuts on $cut_layer"
    }
    set params [odb::dbViaParams]
    set enclosures {}
    foreach layer_rule $layers {
        set layer [$layer_rule getLayer]
        if {[$layer getType] eq "CUT"} {
            set size [[$layer_rule getRect] dx]
            set pitch [lindex [$layer_rule getSpacing] 0]
            $params setCutLayer $layer
        } else {
            lappend enclosures [lindex [$layer_rule getEnclosure] 0]
            if {[$layer getNumber] < [[$tech findLayer $cut_layer] getNumber]} {
                $params setBottomLayer $layer
                set bottom [lindex [$layer_rule getEnclosure] 0]
            } else {
                $params setTopLayer $layer
                set top [lindex [$layer_rule getEnclosure] 0]
            }
        }
    }
    set margin [tcl::mathfunc::max {*}$enclosures]
    lassign [lmap value $box { database_units $value }] x1 y1 x2 y2
    set columns [expr {($x2 - $x1 - 2 * $margin - $size) / $pitch + 1}]
    set rows [expr {($y2 - $y1 - 2 * $margin - $size) / $pitch + 1}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing [expr {$pitch - $size}]
    $params setYCutSpacing [expr {$pitch - $size}]
    $params setXBottomEnclosure $bottom
    $params setYBottomEnclosure $bottom
    $params setXTopEnclosure $top
    $params setYTopEnclosure $top
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set name [format "%s_array_%d_%d" $cut_layer $columns $rows]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $rule
        $via setViaParams $params
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    expr {$columns * $rows}
}

# TIMING SETUP
# As the library's check, but an endpoint that a set_max_delay bounds, such as a reset synchroniser's first stage
# behind an asynchronous port, counts as constrained. Without the lane's timing view the lanes' pins have no
# arcs, so the endpoints behind them are left to the run that has one.
proc check_top_constrained {lanes_timed} {
    if {!$lanes_timed} {
        if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
            error "timing setup is not clean: see the warnings above"
        }
        puts "check: the lane has no timing view, so paths through the lanes are not timed and endpoints are not checked"
        return
    }
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    set loose {}
    set listing 0
    foreach line [split $text \n] {
        if {[string match "*unconstrained endpoints*" $line]} {
            set listing 1
        } elseif {$listing && [string match "  *" $line]} {
            lappend loose [string trim $line]
        } elseif {[string trim $line] ne ""} {
            set listing 0
            if {[string match "Warning:*" $line]} {
                error "timing setup is not clean: $line"
            }
        }
    }
    set faults {}
    foreach name $loose {
        set ends [get_pins -quiet $name]
        if {![llength $ends]} {
            set ends [get_ports -quiet $name]
        }
        set path ""
        if {[llength $ends]} {
            with_output_to_variable path { report_checks -to $ends -format full }
        }
        if {![regexp -line {^\s+[-0-9.]+\s+[-0-9.]+\s+max_delay$} $path]} {
            lappend faults $name
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] endpoints are unconstrained, such as [lrange $faults 0 4]"
    }
    puts "check: every endpoint is constrained, [llength $loose] of them by set_max_delay alone"
}

# TIMING REPORT
# Slack at the slow corner, the worst paths by endpoint, and whether the lanes' own paths were timed.
proc report_top_timing {dir lanes_timed} {
    file mkdir $dir
    set summary [open $dir/timing.txt w]
    set worst [sta::worst_slack -max]
    puts $summary [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
    puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $summary [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
    puts $summary "lane_paths [expr {$lanes_timed ? {timed by the lane's view} : {not timed, since the lane has no timing view}}]"
    puts $summary ""
    puts $summary "   slack  depth  path"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
        puts $summary [path_line $path_end]
    }
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
    puts [read [open $dir/timing.txt]]
}

# REGIONS
# Registers whose names match, as a dict of instances, leaving out those that an earlier region holds.
proc named_registers {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    return $members
}

# The registers on the nets of the block pins that match (instance/pin), through buffers and inverters: those that
# an output pin drives and those that drive an input pin. Returns the registers as a dict and the pins' mean x.
proc pin_registers {patterns} {
    set members {}
    set xs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                    break
                }
            }
            if {!$matched || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs [microns $x]
            # Away from the lane: to the loads of an output, to the driver of an input.
            set onward [expr {[$iterm isOutputSignal] ? "isOutputSignal" : "isInputSignal"}]
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || [$other $onward]} {
                        continue
                    }
                    if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                        foreach next [$cell getITerms] {
                            if {[$next $onward] && [$next getNet] ne "NULL"} {
                                lappend nets [$next getNet]
                            }
                        }
                    } elseif {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
                        dict set members $cell 1
                    }
                }
            }
        }
    }
    if {![llength $xs]} {
        error "floorplan: no block pin matches $patterns"
    }
    list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# The registers go into a box with the logic that feeds only them: a gate joins when every load it drives is
# already in. The box spans the rows between low and high and is as wide as the cells need at the density, from
# the west edge, about the centre line, to the east edge, or about the x given as the anchor. The placer keeps
# other cells out of it, so boxes must not overlap.
proc add_module_region {name members anchor density bounds} {
    set block [ord::get_db_block]
    if {![dict size $members]} {
        error "floorplan: region $name has no registers"
    }
    set registers [dict size $members]
    set waiting [dict keys $members]
    while {[llength $waiting]} {
        set waiting [lassign $waiting inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $members $driver] || ![gate_only $driver]
                        || [$driver getGroup] ne "NULL"} {
                    continue
                }
                set inside 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set members $driver 1
                    lappend waiting $driver
                }
            }
        }
    }

    # Port buffers that the registers drive join as well.
    foreach inst [dict keys $members] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set buffer [$load getInst]
                if {[$load isInputSignal] && ![dict exists $members $buffer] && [gate_only $buffer] && [drives_ports_only $buffer]} {
                    dict set members $buffer 1
                }
            }
        }
    }

    set area 0.0
    foreach inst [dict keys $members] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign $bounds west south east north centre
    set width [expr {$area / $density / ($north - $south)}]
    switch -- $anchor {
        west { set box [list $west $south [expr {$west + $width}] $north] }
        east { set box [list [expr {$east - $width}] $south $east $north] }
        centre { set box [list [expr {$centre - $width / 2}] $south [expr {$centre + $width / 2}] $north] }
        default {
            if {![string is double -strict $anchor]} {
                error "floorplan: region $name has no anchor $anchor"
            }
            set low [expr {min(max($anchor - $width / 2, $west), $east - $width)}]
            set box [list $low $south [expr {$low + $width}] $north]
        }
    }

    lassign $box x1 y1 x2 y2
    foreach other [$block getRegions] {
        foreach other_box [$other getBoundaries] {
            if {[microns [$other_box xMin]] < $x2 && [microns [$other_box xMax]] > $x1} {
                error [format "floorplan: region %s (%.1f to %.1f um) overlaps region %s" $name $x1 $x2 \
                    [$other getName]]
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { database_units $value }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts [format "region %s: %d registers and %d gates, %.0f um2, in %.1f %.1f %.1f %.1f" $name $registers \
        [expr {[dict size $members] - $registers}] $area {*}$box]
}

# A cell with no state and no block behind it.
proc gate_only {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE] eq "NULL"}
}

# A cell whose outputs reach ports and nothing else.
proc drives_ports_only {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        if {![llength [[$output getNet] getBTerms]]} {
            return 0
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# CAPTURE BUS
# The cell that a net drives alone, or that drives it, each of one kind.
proc only_load {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $loads] != 1} {
        error "capture bus: [$net getName] drives [llength $loads] cells"
    }
    lindex $loads 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "capture bus: [$net getName] has no driver"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "capture bus: [$inst getName] drives nothing"
}

# Rows of the spine from north to south, as {row y} pairs.
proc spine_rows {south north} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set y [microns [[$row getBBox] yMin]]
        if {$y >= $south && $y < $north} {
            lappend found [list $row $y]
        }
    }
    lsort -real -decreasing -index 1 $found
}

proc cell_width {inst} {
    microns [[$inst getMaster] getWidth]
}

# The x of a pin's middle within its cell.
proc pin_offset {inst pin} {
    set box [[[$inst getMaster] findMTerm $pin] getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc fix_cell {inst row x} {
    $inst setOrient [$row getOrient]
    $inst setLocation [database_units [expr {round($x / 0.48) * 0.48}]] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}

# The cells of capture bus bit b: its input buffer and first stage from pass_in[b], its second stage and output
# buffer from pass_out[b]. The two stages must meet.
proc capture_bit_cells {bit} {
    set block [ord::get_db_block]
    set input_buffer [only_load [[$block findBTerm "pass_in\[$bit\]"] getNet]]
    set first_stage [only_load [output_net $input_buffer]]
    set output_buffer [driver_of [[$block findBTerm "pass_out\[$bit\]"] getNet]]
    set second_stage [driver_of [[$output_buffer findITerm A] getNet]]
    if {[driver_of [[$second_stage findITerm D] getNet]] ne $first_stage} {
        error "capture bus: bit $bit has no path from [$first_stage getName] to [$second_stage getName]"
    }
    list $input_buffer $first_stage $second_stage $output_buffer
}

# Bits over the corridor bands run straight down from their pins: each bit's four cells stand at its pin's x,
# the buffers in the outer rows and the stages next to them, a row for every third bit. The channel's bits
# leave the channel into a block of input buffers under it and return through a block of output buffers. Their
# stages stand in slots across the centre, below and above the bands' cells, a row for every fifth bit, so that
# each bit turns once on each side. The blocks fill column by column in bit order, west to east, so that each
# buffer stands on the same side of the centre line as its pin and its slot, and no bit crosses that line, where
# the channel's supply straps take tracks from the rows. Each input buffer of the channel's block keeps a
# blockage of the diode's width beside it, tied to the buffer, which the diode takes at global routing. Without
# it the diodes end up at the block's sides, and their wires cross the channel's mouth along the rows it fills.
proc place_capture_bus {band_layer channel_west centre pitch flop_rows south north diode_width} {
    set block [ord::get_db_block]
    set rows [spine_rows $south $north]
    set channel_bits {}
    set band_count 0
    for {set bit 0} {$bit < 144} {incr bit} {
        set pin [lindex [[$block findBTerm "pass_in\[$bit\]"] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        lassign [capture_bit_cells $bit] input_buffer first_stage second_stage output_buffer
        if {[[$box getTechLayer] getName] eq $band_layer} {
            # Each buffer's own pin on the bus lies under the bus pin, so that the wire runs straight.
            set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set shift [expr {$band_count % 3}]
            fix_cell $input_buffer [lindex $rows 0 0] [expr {$pin_x - [pin_offset $input_buffer A]}]
            fix_cell $output_buffer [lindex $rows end 0] [expr {$pin_x - [pin_offset $output_buffer X]}]
            # The stages of the west band end at their buffers' east edge, clear of the channel's block.
            set x [expr {$pin_x - [pin_offset $input_buffer A]}]
            if {$x < $channel_west} {
                set x [expr {$x + [cell_width $input_buffer] - [cell_width $first_stage]}]
            }
            fix_cell $first_stage [lindex $rows [expr {1 + $shift}] 0] $x
            fix_cell $second_stage [lindex $rows end-[expr {1 + $shift}] 0] $x
            incr band_count
        } else {
            lappend channel_bits $bit
        }
    }

    set count [llength $channel_bits]
    set channel_width [expr {2 * ($centre - $channel_west)}]
    set buffer_width [cell_width [lindex [capture_bit_cells [lindex $channel_bits 0]] 0]]
    set input_pitch [expr {$buffer_width + $diode_width}]
    set input_row [expr {int(($channel_width - $input_pitch) / $input_pitch) + 1}]
    set output_row [expr {int(($channel_width - $buffer_width) / $pitch) + 1}]
    set input_rows [expr {($count + $input_row - 1) / $input_row}]
    set output_rows [expr {($count + $output_row - 1) / $output_row}]
    set first [expr {$centre - $count / 2.0 * $pitch}]
    set index 0
    foreach bit $channel_bits {
        lassign [capture_bit_cells $bit] input_buffer first_stage second_stage output_buffer
        set input_spot [lindex $rows [expr {$index % $input_rows}]]
        fix_cell $input_buffer [lindex $input_spot 0] [expr {$channel_west + ($index / $input_rows) * $input_pitch}]
        lassign [$input_buffer getLocation] x1 y1
        set x1 [expr {$x1 + [[$input_buffer getMaster] getWidth]}]
        odb::dbBlockage_create $block $x1 $y1 [expr {$x1 + [database_units $diode_width]}] \
            [expr {$y1 + [[$input_buffer getMaster] getHeight]}] $input_buffer
        fix_cell $output_buffer [lindex $rows end-[expr {$index % $output_rows}] 0] \
            [expr {$channel_west + ($index / $output_rows) * $pitch}]
        set x [expr {$first + $index * $pitch}]
        fix_cell $first_stage [lindex $rows [expr {$input_rows + $index % $flop_rows}] 0] $x
        fix_cell $second_stage [lindex $rows end-[expr {$output_rows + $index % $flop_rows}] 0] $x
        incr index
    }
    puts [format "capture bus: %d bits in columns under their pins, %d from the channel in slots %.2f um apart from x = %.2f um" \
        $band_count $count $pitch $first]
    puts "capture bus: $input_row input buffers to a row with their diodes' sites, $output_row output buffers"
}

# AREA REPORT
# The lanes fill most of the core, so the top's utilization counts its own cells over its own rows.
proc report_top_area {dir} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr cells
        }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set report [open $dir/area.txt w]
    puts $report [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
    puts $report [format "core_um %.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]
    puts $report [format "row_area_um2 %.0f" $row_area]
    puts $report [format "cell_area_um2 %.0f" $cell_area]
    puts $report "cells $cells"
    puts $report [format "row_utilization %.3f" [expr {$cell_area / $row_area}]]
    close $report
}

# WIDE METAL SPACING
# Supply shapes on a layer that are wider than the limit keep the wide spacing to any neighbour beside them over
# the run length (TM2.bR on TopMetal2); shapes of two nets never overlap.
proc check_wide_spacing {layer width spacing run} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach box [supply_boxes $net $layer] {
                lappend boxes [concat [lrange $box 0 3] [$net getName]]
            }
        }
    }
    set faults {}
    set count [llength $boxes]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $boxes $first] ax1 ay1 ax2 ay2 anet
        set awide [expr {min($ax2 - $ax1, $ay2 - $ay1) > $width}]
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $boxes $second] bx1 by1 bx2 by2 bnet
            set xgap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set ygap [expr {max($by1 - $ay2, $ay1 - $by2)}]
            if {$xgap < 0 && $ygap < 0} {
                if {$anet ne $bnet} {
                    lappend faults "$anet and $bnet overlap at [format {%.2f %.2f} $ax1 $ay1]"
                }
                continue
            }
            set wide [expr {$awide || min($bx2 - $bx1, $by2 - $by1) > $width}]
            set gap [expr {max($xgap, $ygap)}]
            set beside [expr {$xgap >= 0 ? -$ygap : -$xgap}]
            if {$wide && $gap > 0 && $gap < $spacing - 1e-6 && $beside > $run} {
                lappend faults [format "%s and %s %.2f um apart over %.1f um at %.2f %.2f" $anet $bnet $gap $beside $ax1 $ay1]
            }
        }
    }
    if {[llength $faults]} {
        error "$layer wide spacing: [llength $faults] faults, such as [lrange $faults 0 2]"
    }
    puts "check: $count supply shapes on $layer keep $spacing um beside those over $width um wide"
}

# ENABLE TREE
# The tree of buffers and inverters behind a port: every flop of the given master is reached on the given pin,
# and no net of the tree drives more than the fanout limit.
proc check_enable_tree {port flop_master pin fanout} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set reached {}
    set buffers 0
    set levels 0
    set widest 0
    while {[llength $nets]} {
        incr levels
        set next {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            set widest [expr {max($widest, [llength $loads])}]
            foreach load $loads {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    incr buffers
                    lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                } else {
                    dict set reached [$inst getName] [[$load getMTerm] getName]
                }
            }
        }
        set nets $next
    }
    set missed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $flop_master && !([dict exists $reached [$inst getName]] && [dict get $reached [$inst getName]] eq $pin)} {
            incr missed
        }
    }
    if {$missed || $widest > $fanout} {
        error "$port tree: $missed flops not reached on $pin, widest net drives $widest pins"
    }
    puts "check: $port reaches [dict size $reached] pins through $buffers buffers and inverters in [expr {$levels - 1}] levels, at most $widest loads a net"
}

# DIODES
# The input pins on the nets that cross the lanes' edges: each lane input, and each gate that a lane output drives.
proc lane_edge_pins {lane_cell} {
    set pins {}
    foreach lane [[ord::get_db_block] getInsts] {
        if {[[$lane getMaster] getName] ne $lane_cell} {
            continue
        }
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

# The gates that the given input ports drive.
proc port_load_pins {ports} {
    set pins {}
    foreach port [get_ports $ports] {
        set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend pins $load
            }
        }
    }
    return $pins
}

# A diode beside each pin, on the pin's net; detailed placement then gives each a site. Where a blockage is tied
# to the pin's cell, the diode takes the blockage's place instead. A diode joins the region of its pin's cell, or
# legalization would move it out of the region, away from the gate that it protects.
proc place_diodes {pins diode prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set spots {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} {
            dict set spots [$blockage getInstance] $blockage
        }
    }
    set count 0
    foreach pin $pins {
        set net [$pin getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        lassign [$pin getAvgXY] found x y
        if {[dict exists $spots [$pin getInst]]} {
            set blockage [dict get $spots [$pin getInst]]
            set x [[$blockage getBBox] xMin]
            set y [[$blockage getBBox] yMin]
            odb::dbBlockage_destroy $blockage
        }
        set cell [odb::dbInst_create $block $master "${prefix}_[incr count]"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {[[$pin getInst] getGroup] ne "NULL"} {
            [[$pin getInst] getGroup] addInst $cell
        }
        $net setDoNotTouch $kept
    }
    puts "diodes: $count named ${prefix}_N"
}

# ROUTE OVERFLOW
# The router writes its congestion report only where gcells overflow, so the report is removed before each
# route, and any entry that it holds afterwards fails the stage.
proc clear_route_report {file} {
    file delete -force $file
}

# A route of the spine can end a few tracks over, most often where incremental routing keeps the routes around a
# repair. The whole route is then taken again, with every net free to detour: the top's paths have over a
# nanosecond in hand, which a detour of a few hundred microns does not use up. The router keeps its overflow
# markers in the database and writes them into the next route's report even when that route has none, so they
# are removed first.
proc route_again_on_overflow {file} {
    if {![file exists $file]} {
        return
    }
    file delete -force $file
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route -congestion_report_file $file -critical_nets_percentage 0 -allow_congestion -verbose
}

# Overflow up to the allowance is left to the detailed router, whose own violations then judge the route.
proc check_route_overflow {file {allowance 0}} {
    if {![file exists $file]} {
        puts "check: the global route has no overflow"
        return
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set edges [regexp -all -line {^violation type} $text]
    set tracks 0
    foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr tracks $count
    }
    if {$tracks > $allowance} {
        error "global route: $tracks tracks of overflow on $edges gcell edges, see $file"
    }
    puts "check: the global route leaves $tracks tracks of overflow on $edges gcell edges to the detailed router\
        (allowance $allowance), see $file"
}

# PORT BUFFERS
# Every port that switches has a buffer of its own, and nothing else on its net but antenna diodes.
proc check_top_port_buffers {pattern diode} {
    set faults {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set masters {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ne $diode} {
                lappend masters $master
            }
        }
        if {[llength $masters] != 1 || ![string match $pattern [lindex $masters 0]]} {
            lappend faults "[$term getName] ([lrange $masters 0 2])"
        }
    }
    if {[llength $faults]} {
        error "ports without their own buffer: [llength $faults], such as [lrange $faults 0 4]"
    }
    puts "check: every switching port has its own buffer"
}

# ECO
# Corners that miss setup or keep less than the floor of hold slack, and cells over their slew, load or fanout
# limits.
proc timing_violations {hold_floor {setup_floor 0.0}} {
    set count 0
    foreach scene [sta::scenes] {
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_floor} {
            incr count
        }
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_floor} {
            incr count
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    expr {$count + [regexp -all -line {\(VIOLATED\)} $limits]}
}

# The master of every placed standard cell, to tell afterwards which cells a repair has left alone.
proc placed_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# Cells that kept their master are locked, so that detailed placement moves only those that repair has added or
# sized.
proc lock_unchanged_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# HELD NETS
proc held_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets under dont_touch are freed for the router, or held again, by the given flag.
proc set_nets_touchable {nets free} {
    foreach net $nets {
        $net setDoNotTouch [expr {!$free}]
    }
}

# CLOCK SLEW
# Every pin on the nets of the clock trees, from the clock ports through their buffers and inverters.
proc clock_tree_pins {ports} {
    set block [ord::get_db_block]
    set nets [lmap port $ports { [$block findBTerm $port] getNet }]
    set seen {}
    set names {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    get_pins $names
}

# The cell that drives each clock net whose slew at the corner is over the aim takes the next larger size of
# its kind. Returns the count of cells sized.
proc size_up_clock_drivers {ports corner aim} {
    set drivers {}
    foreach pin [clock_tree_pins $ports] {
        if {[pin_slew $pin $corner] <= $aim} {
            continue
        }
        foreach source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $source]] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [get_property $cell ref_name] -> kind size]} {
            continue
        }
        foreach larger {2 4 8 16} {
            if {$larger > $size} {
                replace_cell $cell ${kind}_$larger
                incr count
                break
            }
        }
    }
    puts "clock slew: $count drivers of clock nets over [format %.3f $aim] ns at $corner sized up"
    return $count
}

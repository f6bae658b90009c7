# TARGETS
# Figures from the block specification (Targets, Clocks and floorplan) and the floorplan of the plan.
set target_utilization 0.52
set utilization_tolerance 0.03
set least_corridor 295.0            ;# about 300 um, less the snap of macros to the site grid
set bank_channel_range {140.0 160.0}
set target_chains 4
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set synchroniser_first_stages {*stage1_q*}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "ok: $text"
}

# DESIGN AND SETTINGS
source $::env(BLOCK_SETUP)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]
set corridor_start [expr {$core_east - $least_corridor}]

proc microns {box} {
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

proc layer_level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# FLOW SETTINGS
set mark [llength $faults]
if {abs($utilization - $target_utilization) > 1e-6} {
    fault "the flow starts at utilization $utilization, not $target_utilization"
}
if {$corridor_width < $least_corridor} {
    fault "the flow keeps a corridor of $corridor_width um"
}
lassign [split $signal_layers -] low_layer high_layer
if {[layer_level $high_layer] != [layer_level $top_signal_layer] || [layer_level $low_layer] < 1} {
    fault "the flow routes signals on $signal_layers, not up to $top_signal_layer"
}
if {$scan_chains != $target_chains} {
    fault "the flow stitches $scan_chains chains, not $target_chains"
}
if {[llength $faults] == $mark} {
    pass "flow settings: utilization $utilization, corridor $corridor_width um, signals on $signal_layers, $scan_chains chains"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($placed_utilization - $target_utilization) > $utilization_tolerance} {
    fault [format "utilization is %.3f, against %.2f" $placed_utilization $target_utilization]
} else {
    pass [format "utilization %.3f of a %.0f um2 core" $placed_utilization $core_area]
}

# MACROS
set banks {}
set captures {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $transition_bank} {
        lappend banks $inst
    } elseif {$name eq $capture_bank} {
        lappend captures $inst
    } else {
        fault "unexpected macro [$inst getName] ($name)"
    }
}
if {[llength $banks] != 4 || [llength $captures] != 1} {
    fault "found [llength $banks] transition banks and [llength $captures] capture banks"
} else {
    set row_one {}
    set row_two {}
    foreach inst $banks {
        lassign [microns [$inst getBBox]] x1 y1 x2 y2
        if {[$inst getOrient] eq "R0" && abs($y2 - $core_north) < 1.0} {
            lappend row_one $y1
        } elseif {[$inst getOrient] eq "MX"} {
            lappend row_two $y2
        } else {
            fault "transition bank [$inst getName] is [$inst getOrient] at $y1..$y2, in neither row"
        }
    }
    if {[llength $row_one] == 2 && [llength $row_two] == 2} {
        set channel [expr {[tcl::mathfunc::min {*}$row_one] - [tcl::mathfunc::max {*}$row_two]}]
        lassign $bank_channel_range low high
        if {$channel < $low || $channel > $high} {
            fault [format "the channel between the bank rows is %.1f um" $channel]
        } else {
            pass [format "bank rows: north R0 pins south, then MX pins north, %.1f um apart" $channel]
        }
        set capture [lindex $captures 0]
        lassign [microns [$capture getBBox]] x1 y1 x2 y2
        if {[$capture getOrient] ne "MX" || $y2 > [tcl::mathfunc::min {*}$row_two] - $bank_channel} {
            fault "capture bank is [$capture getOrient] with its top at $y2"
        } else {
            pass "capture bank MX, pins north, in the south band"
        }
    } else {
        fault "bank rows hold [llength $row_one] and [llength $row_two] banks"
    }
}

# KEEP-OUTS
set mark [llength $faults]
foreach inst $macros {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    if {$x2 > $corridor_start} {
        fault [format "[$inst getName] reaches %.1f um into the corridor" [expr {$x2 - $corridor_start}]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} {
                continue
            }
            if {[$wire xMax] / $dbu > $corridor_start} {
                fault "a $supply_pin_layer strap of [$net getName] stands in the corridor"
                break
            }
        }
    }
}
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] rx1 ry1 rx2 ry2
    foreach inst $macros {
        lassign [microns [$inst getBBox]] x1 y1 x2 y2
        if {$rx1 < $x2 + $macro_halo - 0.01 && $rx2 > $x1 - $macro_halo + 0.01 && $ry1 < $y2 + $macro_halo - 0.01 && $ry2 > $y1 - $macro_halo + 0.01} {
            fault "row [$row getName] lies inside the halo of [$inst getName]"
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 || [$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            fault "[$inst getName] stands in a placement blockage"
        }
    }
}
if {[llength $faults] == $mark} {
    pass "keep-outs: no macro or $supply_pin_layer strap in the corridor, halos and blockages clear"
}

# PINS
set mark [llength $faults]
set low_edge [expr {[$die yMin] / $dbu}]
set spans {}
foreach {name patterns from to} $pin_groups {
    dict set spans $name [list 1e9 -1e9]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fault "pin $name is not placed"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set box [[lindex $pins 0] getBBox]
    lassign [microns $box] x1 y1 x2 y2
    if {abs($y1 - $low_edge) > 0.01} {
        fault "pin $name is not on the south edge"
    }
    if {$x2 > $corridor_start} {
        fault "pin $name stands in the corridor"
    }
    foreach layer_box [[lindex $pins 0] getBoxes] {
        if {[layer_level [[$layer_box getTechLayer] getName]] > [layer_level $top_signal_layer]} {
            fault "pin $name is above $top_signal_layer"
        }
    }
    set group ""
    foreach {group_name patterns from to} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $group_name
            }
        }
        if {$group ne ""} {
            break
        }
    }
    if {$group eq ""} {
        fault "pin $name belongs to no group"
        continue
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x1)}] [expr {max($high, $x2)}]]
}
set ordered [lsort -real -index 1 [lmap {name span} $spans {list $name {*}$span}]]
foreach first [lrange $ordered 0 end-1] second [lrange $ordered 1 end] {
    if {[lindex $first 2] > [lindex $second 1]} {
        fault "pin groups [lindex $first 0] and [lindex $second 0] overlap"
    }
}
if {[llength $faults] == $mark} {
    pass "pins: every signal pin on the south edge in [llength $ordered] groups apart, supplies on $supply_pin_layer"
}

# SCAN CHAINS
set mark [llength $faults]
proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# Scan data pins and scan outputs that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater [$inst getMaster]]} {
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

# The port that drives a net through buffers, if any.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        fault "flop [$inst getName] ([$master getName]) has no scan"
    }
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_name "$scan_out_port\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fault "scan input $chain is missing or drives nothing"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain forks or stops after [llength $loads] loads at [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            if {$what ne $out_name} {
                fault "chain $chain ends at $what"
            }
            break
        }
        if {[dict exists $on_chain [$what getName]]} {
            fault "chain $chain meets [$what getName] a second time"
            break
        }
        dict set on_chain [$what getName] $chain
        incr length
        set last $what
        set net [[$what findITerm Q] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain stops at [$what getName], whose Q drives nothing"
            break
        }
    }
    lappend lengths $length
    if {$last ne ""} {
        foreach pattern $synchroniser_first_stages {
            if {[string match $pattern [$last getName]]} {
                fault "chain $chain ends on the synchroniser stage [$last getName]"
            }
        }
    }
}
foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne $scan_enable} {
        fault "scan flop [$inst getName] does not take its enable from $scan_enable"
    }
}
if {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chains are not balanced: $lengths"
}
if {[llength $faults] == $mark} {
    pass "scan: [llength $scan_flops] flops on $target_chains chains of $lengths, enable from $scan_enable"
}

# VERDICT
if {[llength $faults]} {
    puts "floorplan check: FAILED with [llength $faults] faults"
    exit 1
}
puts "floorplan check: passed"

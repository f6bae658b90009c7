# TIMING SETUP
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
        error "timing setup is not clean: see the warnings above"
    }
    puts "check: every endpoint is constrained"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, in an allowed orientation and clear of every other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is in orientation [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros are legal"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid holds together.
proc check_supplies {nets placed} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supply pins: [llength $faults], such as [lrange $faults 0 4]"
    }
    foreach net $nets {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "check: every supply pin is connected and the grids of $nets hold together"
}

# PORT BUFFERS
# The cells that stand alone on a port's net, of the given masters.
proc port_buffers {masters} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[[$inst getMaster] getName] in $masters} {
            lappend found [get_cells [$inst getName]]
        }
    }
    return $found
}

# Every port that switches stands alone on its net with a buffer: an input with one that matches a pattern of
# the first list, an output with one of the second.
proc check_port_buffers {input_patterns output_patterns exempt} {
    set faults {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        set name [$term getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $exempt || [llength [$net getITerms]] == 0} {
            continue
        }
        set patterns [expr {[$term getIoType] eq "OUTPUT" ? $output_patterns : $input_patterns}]
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [lindex $masters 0]]} {
                set matched 1
            }
        }
        if {[llength $masters] != 1 || !$matched} {
            lappend faults "$name ([lrange $masters 0 2])"
        }
    }
    if {[llength $faults]} {
        error "ports without their own buffer: [llength $faults], such as [lrange $faults 0 4]"
    }
    puts "check: every switching port has its own buffer"
}


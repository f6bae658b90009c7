foreach lef $::env(GEOMETRY_LEFS) {
    read_lef $lef
}
read_def $::env(GEOMETRY_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GEOMETRY_OUT) w]

proc microns {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

proc box_text {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] \t
}

# SUPPLY WIRES AND VIAS
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] [box_text $box]] \t]
                continue
            }
            set via [$box getBlockVia]
            set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
            set cuts {}
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                }
            }
            dict for {layer count} $cuts {
                puts $out [join [list via $name $layer [box_text $box] $count] \t]
            }
        }
    }
}

# INSTANCES
# Current inside a standard cell runs on its own pins, which are the kit's. A macro's supply pins are straps like
# any other, and are placed here as the instance stands.
proc placed_box {inst box} {
    set bounds [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch -- [$inst getOrient] {
        R0 { set placed [list [expr {[$bounds xMin] + $x0}] [expr {[$bounds yMin] + $y0}] [expr {[$bounds xMin] + $x1}] [expr {[$bounds yMin] + $y1}]] }
        MY { set placed [list [expr {[$bounds xMax] - $x1}] [expr {[$bounds yMin] + $y0}] [expr {[$bounds xMax] - $x0}] [expr {[$bounds yMin] + $y1}]] }
        MX { set placed [list [expr {[$bounds xMin] + $x0}] [expr {[$bounds yMax] - $y1}] [expr {[$bounds xMin] + $x1}] [expr {[$bounds yMax] - $y0}]] }
        R180 { set placed [list [expr {[$bounds xMax] - $x1}] [expr {[$bounds yMax] - $y1}] [expr {[$bounds xMax] - $x0}] [expr {[$bounds yMax] - $y0}]] }
        default { error "[$inst getName] stands in [$inst getOrient], which this script does not turn" }
    }
    join [lmap value $placed {microns $value}] \t
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        puts $out [join [list cell [$inst getName] [box_text [$inst getBBox]]] \t]
        continue
    }
    puts $out [join [list macro [$inst getName] [box_text [$inst getBBox]]] \t]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    puts $out [join [list wire [[$iterm getNet] getName] [$layer getName] [placed_box $inst $box]] \t]
                }
            }
        }
    }
}
close $out

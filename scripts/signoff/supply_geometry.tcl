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
# Supply current inside a cell or macro runs on its own pins, which its maker rates.
foreach inst [$block getInsts] {
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out [join [list $kind [$inst getName] [box_text [$inst getBBox]]] \t]
}
close $out

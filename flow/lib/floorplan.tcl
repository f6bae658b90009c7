# AREAS
# Standard cell area counts every plain flop at the size of its scan twin, since the swap follows the floorplan.
proc design_areas {plain_flop scan_flop} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set scan_gain [expr {[area_of_master $scan_flop] - [area_of_master $plain_flop]}]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            if {[$master getName] eq $plain_flop} {
                set cells [expr {$cells + $scan_gain}]
            }
        }
    }
    list $cells $macros
}

proc area_of_master {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# OUTLINE AND ROWS
proc make_outline {core_width core_height margin site} {
    lassign $margin margin_x margin_y
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# TRACKS
# Metal1 to Metal5 take the cell grid (0.48 across, 0.42 along the rows); the platform's own pitches miss it.
proc make_block_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command compare_names $found
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

# The lower left corner of the turned macro goes to (x, y), snapped down to the site grid, and the macro is fixed there.
proc place_bank {inst x y orientation} {
    set x [snap_down $x 0.48]
    set y [snap_down $y 0.42]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at $x $y $orientation"
}

proc macro_box {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# BLOCKAGES
# A density under 1 gives a partial blockage, which still lets the placer use part of the area.
proc add_placement_blockage {box density} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    if {$density < 1.0} {
        $blockage setMaxDensity [expr {$density * 100.0}]
    }
    puts "placement blockage [format {%.1f %.1f %.1f %.1f} {*}$box] at density $density"
}

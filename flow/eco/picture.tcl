# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NEW CELLS
# The cells that the ECO added, as the comparison with the start layout lists them: the copied cones, the new
# flops and the hold cells in one colour, the buffers of placement and repair in another. A metal-only ECO adds
# none, and its used spares take the colours instead, the repeaters in the second.
source $::env(ECO_PLAN)
set prefix $::env(ECO_NAME)
set flops [lmap flop $eco_flops { lindex $flop 0 }]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set stream [open $::env(SPARES_USED)]
    set flops {}
    set used {}
    foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] name master group use
        if {[string match #* $line] || $name eq "instance"} {
            continue
        }
        select -type Inst -name $name -highlight [expr {$use eq "repeater" ? 1 : 0}]
        lappend used $name
        if {[string match "register *" $use]} {
            lappend flops $name
        }
    }
    close $stream
    if {![llength $flops]} {
        set flops $used
    }
} else {
    set stream [open $::env(ADDED_CELLS)]
    set added [lmap line [split [string trim [read $stream]] \n] { lindex [split $line \t] 0 }]
    close $stream
    foreach name $added {
        if {[string match ${prefix}_* $name] || $name in $flops} {
            continue
        }
        select -type Inst -name $name -highlight 1
    }
    select -type Inst -name ${prefix}_* -highlight 0
    foreach name $flops {
        select -type Inst -name $name -highlight 0
    }
}

# AREAS
# The whole spine, and the part of it around the new flops, or around the changed registers where the ECO adds
# none.
set rows [$block getRows]
set y_low [expr {[tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]] / double($dbu) - 10}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]] / double($dbu) + 10}]
set die [$block getDieArea]
set hidden [list -display_option {Layers/* false} -display_option {Nets/* false}]
set picture $::env(PICTURE_NAME)
save_image -area [list 0 $y_low [expr {[$die xMax] / double($dbu)}] $y_high] -width 2400 {*}$hidden \
    $::env(PICTURE_DIR)/${picture}_spine.png

set centres [expr {[llength $flops] ? $flops : [lmap root $eco_roots { lindex $root 0 }]}]
set xs [lmap name $centres {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in the final layout"
    }
    expr {[lindex [$inst getLocation] 0] / double($dbu)}
}]
set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
save_image -area [list [expr {$middle - 200}] $y_low [expr {$middle + 200}] $y_high] -width 1600 {*}$hidden \
    $::env(PICTURE_DIR)/${picture}_flops.png

# SPINE WINDOW
# A metal-only ECO's changed nets where they cross the spine's most crowded stretch, with the wires of every
# routing layer shown.
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    # The window comes from the ECO settings, which need a timing session to be sourced whole.
    set stream [open flow/eco/setup.tcl]
    if {![regexp -line {^set eco_spine_window \{([0-9.]+) ([0-9.]+)\}} [read $stream] -> window_low window_high]} {
        error "picture: no eco_spine_window in flow/eco/setup.tcl"
    }
    close $stream
    set stream [open $::env(CHANGED_NETS)]
    foreach name [split [string trim [read $stream]] \n] {
        if {[$block findNet $name] ne "NULL"} {
            select -type Net -name $name -highlight 2
        }
    }
    close $stream
    save_image -area [list [expr {$window_low - 50}] $y_low [expr {$window_high + 50}] $y_high] -width 1600 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(PICTURE_DIR)/${picture}_window.png
}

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
# The cells that the ECO added, as the comparison with the released layout lists them: the copied cones and the
# new flops in one colour, the buffers of placement and repair in another.
set stream [open $::env(ADDED_CELLS)]
set added [lmap line [split [string trim [read $stream]] \n] { lindex [split $line \t] 0 }]
close $stream
foreach name $added {
    if {[string match eco1_* $name] || [string match u_config.expr_disable_q* $name]} {
        continue
    }
    select -type Inst -name $name -highlight 1
}
select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_config.expr_disable_q* -highlight 0

# AREAS
# The whole spine, and the part of it around the new flops of the register map.
set rows [$block getRows]
set y_low [expr {[tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]] / double($dbu) - 10}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]] / double($dbu) + 10}]
set die [$block getDieArea]
set hidden [list -display_option {Layers/* false} -display_option {Nets/* false}]
save_image -area [list 0 $y_low [expr {[$die xMax] / double($dbu)}] $y_high] -width 2400 {*}$hidden \
    $::env(PICTURE_DIR)/dse_top_eco1_spine.png

set xs [lmap inst [$block getInsts] {
    if {![string match u_config.expr_disable_q* [$inst getName]]} continue
    expr {[lindex [$inst getLocation] 0] / double($dbu)}
}]
set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
save_image -area [list [expr {$middle - 200}] $y_low [expr {$middle + 200}] $y_high] -width 1600 {*}$hidden \
    $::env(PICTURE_DIR)/dse_top_eco1_flops.png

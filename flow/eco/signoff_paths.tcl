# CHANGED PATHS ON SIGN-OFF'S PARASITICS
# One mode at one corner a session, from sign-off's own layout, extraction and effective constraints, so that the
# used spares' slack can be set beside the flow's.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(SIGNOFF_DIR)/layout/final.def
set spef $::env(SIGNOFF_DIR)/parasitics/$::env(SIGNOFF_CORNER).spef
if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
    error "paths: $spef divides hierarchy by another character than /"
}
read_spef $spef
read_sdc $::env(SIGNOFF_DIR)/timing/$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)/effective.sdc

set stream [open $::env(SPARES_USED)]
set used {}
foreach line [split [string trim [read $stream]] \n] {
    set name [lindex [split $line \t] 0]
    if {![string match #* $line] && $name ne "instance"} {
        lappend used $name
    }
}
close $stream
if {![llength $used]} {
    error "paths: no used spare in $::env(SPARES_USED)"
}
set report [open $::env(PATH_REPORT) w]
foreach name $used {
    set pins [get_pins -quiet $name/* -filter "direction == output"]
    if {![llength $pins]} {
        error "paths: no output pin on $name"
    }
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.3f [expr {[$path slack] * 1e9}]]}]
    }
    puts $report [join [list $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $name {*}$slacks] \t]
}
close $report

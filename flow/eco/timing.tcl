set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/clocks.tcl
file mkdir [file dirname $::env(TIMING_REPORT)]

# PARASITICS
# Each corner reads the SPEF that the final stage wrote for it.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(SPEF_DIR)/${design}_[$scene name].spef
}

# SLACK BY CORNER
# The constraints were read for the mode that SIGNOFF_MODE names.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-6s %-6s %11s %9s %11s %9s" mode corner setup_worst setup_tns hold_worst hold_tns]
foreach scene [sta::scenes] {
    puts $report [format "%-6s %-6s %11.3f %9.3f %11.3f %9.3f" $mode [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# CLOCK PINS OF NEW FLOPS
# The slew and arrival at the clock pins of the flops that the ECO's plan adds, with the leaf that drives them.
if {[info exists ::env(ECO_PLAN)]} {
    source $::env(ECO_PLAN)
    puts $report ""
    puts $report [format "%-46s %-22s %5s %-6s %9s %9s" clock_pin leaf loads corner slew_ps arrival_ns]
    # A metal-only ECO's new registers stand on the spare flops that its list of used spares names.
    set names [lmap flop $eco_flops { lindex $flop 0 }]
    if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
        set stream [open $::env(SPARES_USED)]
        set names [lmap line [split [string trim [read $stream]] \n] {
            lassign [split $line \t] name master group use
            if {[string match "register *" $use]} { set name } else continue
        }]
        close $stream
    }
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "timing: no single cell $name in the final layout"
        }
        set pin [get_pins [get_full_name $cell]/CLK]
        set net [get_nets -of_objects $pin]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        foreach scene [sta::scenes] {
            puts $report [format "%-46s %-22s %5d %-6s %9.1f %9.3f" [get_full_name $pin] [get_full_name $net] $loads \
                [$scene name] [expr {[pin_slew $pin [$scene name]] * 1000.0}] [rise_arrival $pin [$scene name]]]
        }
    }
}
close $report
puts [read [open $::env(TIMING_REPORT)]]

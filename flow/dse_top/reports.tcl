# STAGE TIMING
# Slack at every corner, the worst paths, the paths across the lanes' edges, and the cells over their limits.
proc report_top_stage {dir lane_cell} {
    file mkdir $dir
    set summary [open $dir/timing.txt w]
    puts $summary [format "%-6s %9s %9s %9s %9s %11s %11s" corner setup_wns setup_tns hold_wns hold_tns \
        setup_worst hold_worst]
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $summary [format "%-6s %9.3f %9.3f %9.3f %9.3f %11.3f %11.3f" [$scene name] [expr {min(0.0, $setup)}] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] [expr {min(0.0, $hold)}] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $setup $hold]
    }

    # Paths into and out of the lanes, whose registers the lanes' own trees clock.
    set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == $lane_cell"] -filter "is_clock == 0"]
    set inputs [lmap pin $lane_pins { if {[get_property $pin direction] eq "input"} { set pin } else continue }]
    set outputs [lmap pin $lane_pins { if {[get_property $pin direction] eq "output"} { set pin } else continue }]
    puts $summary ""
    foreach {name delay ends} [list into_lanes_setup max [list -to $inputs] into_lanes_hold min [list -to $inputs] \
        from_lanes_setup max [list -through $outputs] from_lanes_hold min [list -through $outputs]] {
        set path [lindex [find_timing_paths -path_delay $delay {*}$ends -group_path_count 1] 0]
        puts $summary "${name}_slack_ns [slack_ns [$path slack]]"
    }
    puts $summary ""
    puts $summary "   slack  depth  path"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $summary [path_line $path_end]
    }
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
    puts [read [open $dir/timing.txt]]
}

# CLOCK TREES
# For each clock and corner: the latency of the top's own registers, their skew, how far the port registers
# stand from the mean, and the arrival at the lanes' clock pins. Slew is the largest at the registers' clock
# pins and on any pin of the trees.
proc report_top_clocks {file lane_cell} {
    file mkdir [file dirname $file]
    set ports [port_register_clock_pins]
    set lane_clocks [get_pins -of_objects [get_cells -filter "ref_name == $lane_cell"] -filter "is_clock == 1"]
    set report [open $file w]
    puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s %11s %9s %9s" clock corner flops latency_min latency_max \
        mean skew port_spread lane_min lane_max]
    foreach clock {clk reg_clk} {
        set flops {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                lappend flops $pin
            }
        }
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set arrivals [dict create]
            foreach pin $flops {
                dict set arrivals [get_full_name $pin] [rise_arrival $pin $corner]
            }
            set values [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set spread 0.0
            foreach pin $ports {
                if {[dict exists $arrivals [get_full_name $pin]]} {
                    set spread [expr {max($spread, abs([dict get $arrivals [get_full_name $pin]] - $mean))}]
                }
            }
            set lanes {0.0}
            if {$clock eq "clk"} {
                set lanes [lmap pin $lane_clocks { rise_arrival $pin $corner }]
            }
            puts $report [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %9.3f %11.3f %9.3f %9.3f" $clock $corner \
                [llength $flops] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $spread \
                [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes]]
        }
    }
    puts $report ""
    puts $report [format "%-6s %18s %18s" corner sink_max_slew_ps tree_max_slew_ps]
    set tree [clock_tree_pins {clk reg_clk}]
    foreach scene [sta::scenes] {
        set sinks 0.0
        foreach pin [clock_network_pins] {
            set sinks [expr {max($sinks, [pin_slew $pin [$scene name]])}]
        }
        set all 0.0
        foreach pin $tree {
            set all [expr {max($all, [pin_slew $pin [$scene name]])}]
        }
        puts $report [format "%-6s %18.1f %18.1f" [$scene name] [expr {$sinks * 1000.0}] [expr {$all * 1000.0}]]
    }
    close $report
    puts [read [open $file]]
}

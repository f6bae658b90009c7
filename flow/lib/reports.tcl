# TIMING
# Slacks of path objects come in seconds, those of the summary commands in the library's unit.
proc slack_ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# Cells on a path, counted by the input pins that it passes between its start and its endpoint.
proc path_depth {path_end} {
    set depth 0
    foreach pin [lrange [[$path_end path] pins] 1 end-1] {
        if {![$pin is_top_level_port] && [$pin is_load]} {
            incr depth
        }
    }
    return $depth
}

proc path_line {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    format "%8s  %3d  %s -> %s" [slack_ns [$path_end slack]] [path_depth $path_end] $start [get_full_name [$path_end pin]]
}

# The worst read path of a macro: from its clock through one of its outputs to the first register.
proc read_path {master pattern} {
    set cells [get_cells -filter "ref_name == $master"]
    set pins [get_pins -of_objects $cells -filter "direction == output"]
    set chosen {}
    foreach pin $pins {
        if {[string match $pattern [get_name $pin]]} {
            lappend chosen $pin
        }
    }
    lindex [find_timing_paths -through $chosen -path_delay max -group_path_count 1] 0
}

proc report_placement_timing {dir transition_bank capture_bank} {
    file mkdir $dir
    set summary [open $dir/timing.txt w]
    set worst [sta::worst_slack -max]
    puts $summary [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
    puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $summary [format "worst_slack_ns %.3f" $worst]
    set transition [read_path $transition_bank {A_DOUT*}]
    set capture [read_path $capture_bank {B_DOUT*}]
    puts $summary "transition_bank_read_slack_ns [slack_ns [$transition slack]]"
    puts $summary "capture_bank_read_slack_ns [slack_ns [$capture slack]]"
    puts $summary ""
    puts $summary "   slack  depth  path"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
        puts $summary [path_line $path_end]
    }
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/setup_paths.txt
    report_checks -path_delay max -through [[$transition path] pins] -fields {slew cap fanout} -digits 3 > $dir/transition_bank_read.txt
    report_checks -path_delay max -through [[$capture path] pins] -fields {slew cap fanout} -digits 3 > $dir/capture_bank_read.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
    puts [read [open $dir/timing.txt]]
}

# AREA
proc report_placement_area {dir target} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
        dict incr counts [$master getName]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set report [open $dir/area.txt w]
    puts $report [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $report [format "core_area_um2 %.0f" $core_area]
    puts $report [format "cell_area_um2 %.0f" $cell_area]
    puts $report [format "macro_area_um2 %.0f" $macro_area]
    puts $report "cells $cells"
    puts $report [format "utilization %.3f (target %.2f)" [expr {($cell_area + $macro_area) / $core_area}] $target]
    puts $report ""
    dict for {name count} [lsort -stride 2 -index 0 $counts] {
        puts $report [format "%-36s %6d" $name $count]
    }
    close $report
}

# CONGESTION
# A trial global route on the placed cells shows where the wires will crowd; its routes are not kept.
proc report_congestion {dir} {
    global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose
}

# STAGE TIMING
# Setup and hold at each corner of the session, the two read paths and the limits.
proc report_stage_timing {dir stage transition_bank capture_bank} {
    file mkdir $dir
    set summary [open $dir/${stage}_timing.txt w]
    puts $summary [format "%-6s %9s %9s %9s %9s %11s %11s" corner setup_wns setup_tns hold_wns hold_tns \
        setup_worst hold_worst]
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $summary [format "%-6s %9.3f %9.3f %9.3f %9.3f %11.3f %11.3f" [$scene name] [expr {min(0.0, $setup)}] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] [expr {min(0.0, $hold)}] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $setup $hold]
    }
    set transition [read_path $transition_bank {A_DOUT*}]
    set capture [read_path $capture_bank {B_DOUT*}]
    puts $summary ""
    puts $summary "transition_bank_read_slack_ns [slack_ns [$transition slack]]"
    puts $summary "capture_bank_read_slack_ns [slack_ns [$capture slack]]"
    close $summary

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_limits.txt
    puts [read [open $dir/${stage}_timing.txt]]
}

# MODES
# Setup and hold at each corner in each mode, one row a corner and mode. The session ends in mode func.
proc report_mode_timing {file modes} {
    file mkdir [file dirname $file]
    set summary [open $file w]
    puts $summary [format "%-6s %-6s %11s %9s %11s %9s" mode corner setup_worst setup_tns hold_worst hold_tns]
    foreach mode $modes {
        read_mode_constraints $mode
        foreach scene [sta::scenes] {
            puts $summary [format "%-6s %-6s %11.3f %9.3f %11.3f %9.3f" $mode [$scene name] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        }
    }
    close $summary
    read_mode_constraints func
    puts [read [open $file]]
}

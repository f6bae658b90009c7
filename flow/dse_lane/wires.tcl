set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/parasitics.tcl
set dir $::env(FLOW_REPORTS)/wires
file mkdir $dir

# SPEF TOTALS
# Returns resistance (ohm) and capacitance (fF) of each named net, with the file's capacitance unit applied.
proc spef_totals {file nets} {
    set wanted [dict create]
    foreach net $nets {
        dict set wanted $net 1
    }
    set stream [open $file]
    set unit 1.0
    set names [dict create]
    set totals [dict create]
    set current ""
    set section ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*C_UNIT ([0-9.eE+-]+) PF} $line -> unit]} {
            continue
        }
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $wanted $name]} {
                dict set names $index $name
            }
            continue
        }
        if {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> index cap]} {
            set current ""
            if {[dict exists $names $index]} {
                set current [dict get $names $index]
                dict set totals $current [list 0.0 [expr {$cap * $unit * 1000.0}]]
            }
            continue
        }
        if {$current eq ""} {
            continue
        }
        switch -glob -- $line {
            {\*RES*} { set section res }
            {\*CAP*} { set section cap }
            {\*END*} { set current "" }
            default {
                if {$section eq "res" && [llength $line] == 4} {
                    lassign [dict get $totals $current] res cap
                    dict set totals $current [list [expr {$res + [lindex $line 3]}] $cap]
                }
            }
        }
    }
    close $stream
    return $totals
}

# PATH STAGES
# Each net of a path with its driver, the driver's delay and the wire's delay to the path's load, in ns, and the
# path's slack. The report is read as text, since the JSON reader is not at hand in every session.
proc path_stages {through} {
    set arguments [list -from [lindex $through 0] -to [lindex $through end]]
    foreach pin [lrange $through 1 end-1] {
        lappend arguments -through $pin
    }
    with_output_to_variable text {
        report_checks -path_delay max {*}$arguments -fields {input_pins nets cap slew} -digits 4 -no_line_splits
    }
    set stages {}
    set driver {}
    set net ""
    set last_input ""
    set slack ""
    set data 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} {
            break
        }
        if {[regexp {data arrival time} $line]} {
            set data 0
            continue
        }
        if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
            set net $name
            continue
        }
        if {![regexp {^\s+([-0-9. ]+?)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> numbers pin cell]} {
            continue
        }
        set time [lindex $numbers end]
        if {[llength $numbers] == 4} {
            set driver [list $cell $time [expr {$last_input eq "" ? $time : $last_input}]]
            set data 1
        } elseif {$data && [llength $driver]} {
            lassign $driver driver_cell driver_time driver_start
            lappend stages [list $net $driver_cell [expr {$driver_time - $driver_start}] [expr {$time - $driver_time}]]
            set last_input $time
            set driver {}
        } else {
            # The start register's clock pin, so that its first stage counts from the clock edge.
            set last_input $time
        }
    }
    if {$slack eq ""} {
        error "wires: no path through [llength $through] pins: [string range $text 0 400]"
    }
    return [list $stages $slack]
}

# WORST PATHS ON EXTRACTED WIRES
# The five worst endpoints, then the worst path into the classifier's registers, whose nets are listed.
set spefs [extract_corners $dir extracted $rc_spread]
set focus {u_classify.classes*}
set paths {}
set names {}
set focus_index -1
foreach path_end [find_timing_paths -path_delay max -path_group clk -group_path_count 2000 -endpoint_path_count 1 \
        -sort_by_slack] {
    set endpoint [get_full_name [$path_end pin]]
    set in_focus [string match $focus $endpoint]
    if {[llength $paths] >= 5 && !($in_focus && $focus_index < 0)} {
        continue
    }
    # Pins come from the endpoint back to the clock source, so the data part is turned round.
    set pins [lreverse [[$path_end path] pins]]
    set start [lsearch -exact $pins [[[$path_end path] start_path] pin]]
    if {$in_focus && $focus_index < 0} {
        set focus_index [llength $paths]
    }
    lappend paths [lrange $pins $start end]
    lappend names "[get_full_name [lindex $pins $start]] -> $endpoint"
    if {[llength $paths] > 5 && $focus_index >= 0} {
        break
    }
}
if {$focus_index < 0} {
    error "wires: no path into $focus"
}

# ESTIMATES OF THE SAME PATHS
set models {extracted groute placement}
set files [dict create extracted [dict get $spefs slow]]
set results [dict create]
# Global-route estimates go by the extraction rules where the block gives no wire values, as the flow had them.
foreach model $models {
    if {$model eq "groute"} {
        if {[info exists wire_capacitance]} {
            set_wire_estimates
        } else {
            set_extraction_rules_file $::env(EXTRACTION_RULES)
        }
        estimate_parasitics -global_routing -spef_file $dir/groute.spef
        dict set files groute $dir/groute.spef
    } elseif {$model eq "placement"} {
        set_wire_estimates
        estimate_parasitics -placement -spef_file $dir/placement.spef
        dict set files placement $dir/placement.spef
    }
    set index 0
    foreach pins $paths {
        dict set results $model $index [path_stages $pins]
        incr index
    }
}

# TABLE
set report [open $::env(FLOW_REPORTS)/wire_estimates.txt w]
puts $report "slack (ns) of the worst paths at the slow corner"
puts $report [format "%9s %9s %9s  %s" placement groute extracted path]
for {set index 0} {$index < [llength $paths]} {incr index} {
    set line ""
    foreach model {placement groute extracted} {
        append line [format "%9.3f " [lindex [dict get $results $model $index] 1]]
    }
    puts $report "$line [lindex $names $index]"
}
set nets {}
foreach stage [lindex [dict get $results extracted $focus_index] 0] {
    lappend nets [lindex $stage 0]
}
set totals [dict create]
foreach model {placement groute extracted} {
    dict set totals $model [spef_totals [dict get $files $model] $nets]
}
puts $report ""
puts $report "nets of [lindex $names $focus_index]"
puts $report "R (ohm), C (fF), driver delay and wire delay (ns), each as placement/groute/extracted"
puts $report [format "%-12s %-16s %20s %20s %20s %20s" net driver R C driver_delay wire_delay]
set stage_index 0
foreach stage [lindex [dict get $results extracted $focus_index] 0] {
    set net [lindex $stage 0]
    set columns {}
    foreach quantity {0 1} {
        set values {}
        foreach model {placement groute extracted} {
            set value [expr {[dict exists [dict get $totals $model] $net] ? [lindex [dict get $totals $model $net] $quantity] : -1}]
            lappend values [format %.1f $value]
        }
        lappend columns [join $values /]
    }
    foreach quantity {2 3} {
        set values {}
        foreach model {placement groute extracted} {
            lappend values [format %.3f [lindex [lindex [dict get $results $model $focus_index] 0] $stage_index $quantity]]
        }
        lappend columns [join $values /]
    }
    puts $report [format "%-12s %-16s %20s %20s %20s %20s" $net [lindex $stage 1] {*}$columns]
    incr stage_index
}
close $report
puts [read [open $::env(FLOW_REPORTS)/wire_estimates.txt]]

set sessions [lassign $argv folder modes]      ;# each session as LEVEL:CORNER:FILE
set faults {}
set rows {}
set inputs {}

proc fault {text} {
    lappend ::faults $text
}

proc is_figure {text others} {
    expr {[regexp {^-?[0-9]+\.[0-9]+$} $text] || $text in $others}
}

# SESSIONS
foreach session $sessions {
    lassign [split $session :] level corner file
    set where "$level at $corner"
    if {![file exists $file]} {
        fault "$where: no figures, the session did not start (see [file rootname $file].log)"
        continue
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream

    set header [dict create]
    set gates [dict create]
    set timed [dict create]
    set mode ""
    set finished 0
    set line_number 0
    foreach line $lines {
        incr line_number
        set fields [split $line \t]
        set kind [lindex $fields 0]
        set size [llength $fields]
        if {$kind in {level corner read} && $size == 2} {
            dict set header $kind [lindex $fields 1]
        } elseif {$kind eq "fail" && $size == 2} {
            fault "$where: [lindex $fields 1]"
        } elseif {$kind eq "unannotated" && $size == 3 && [string is integer -strict [lindex $fields 1]]} {
            if {[lindex $fields 1] > 0} {
                fault "$where: [lindex $fields 1] drivers have no parasitics, for example [lindex $fields 2]"
            }
        } elseif {$kind eq "mode" && $size == 4 && [lindex $fields 2] eq "gates"
                && [string is integer -strict [lindex $fields 3]]} {
            set mode [lindex $fields 1]
            dict set gates $mode [lindex $fields 3]
            dict set timed $mode 0
            if {[lindex $fields 3] == 0} {
                fault "$where in $mode: no clock gate found"
            }
        } elseif {$kind eq "gate" && $size == 11 && $mode ne "" && [lindex $fields 1] eq $mode
                && [is_figure [lindex $fields 3] none] && [is_figure [lindex $fields 4] none]
                && [is_figure [lindex $fields 6] -] && [is_figure [lindex $fields 7] -]
                && [string is integer -strict [lindex $fields 8]]} {
            lassign $fields - - gate setup hold clock gate_arrival flop_mean flops setup_start hold_start
            dict incr timed $mode
            set name "$where in $mode: $gate"
            foreach {check slack} [list setup $setup hold $hold] {
                if {$slack eq "none"} {
                    fault "$name has no $check check at its enable"
                } elseif {$slack < 0} {
                    fault "$name misses $check at its enable by [format %.3f [expr {-$slack}]] ns"
                }
            }
            if {$clock eq "-" || $gate_arrival eq "-"} {
                fault "$name: no clock edge reaches its clock pin"
            }
            if {$flops == 0} {
                fault "$name drives no flop"
            } elseif {$flop_mean eq "-"} {
                fault "$name: no clock edge reaches some of its flops"
            }
            lappend rows [list $level $gate $clock $corner $mode $setup $hold $gate_arrival $flop_mean $flops \
                $setup_start $hold_start]
        } elseif {$kind eq "done" && $size == 1} {
            set finished 1
        } else {
            fault "$where: line $line_number of $file can't be read: [string range $line 0 160]"
        }
    }

    if {[dict exists $header level] && [dict get $header level] ne "dse_$level"} {
        fault "$where: the session timed [dict get $header level]"
    }
    if {[dict exists $header corner] && [dict get $header corner] ne $corner} {
        fault "$where: the session timed the [dict get $header corner] corner"
    }
    foreach expected $modes {
        if {![dict exists $gates $expected]} {
            fault "$where: mode $expected was not timed"
        } elseif {[dict get $gates $expected] != [dict get $timed $expected]} {
            fault "$where in $expected: [dict get $timed $expected] rows for [dict get $gates $expected] gates"
        }
    }
    if {!$finished} {
        fault "$where: the session ended early (see [file rootname $file].log)"
    }
    if {[dict exists $header read]} {
        lappend inputs "$where: [join [dict get $header read] {, }]"
    }
}

# TABLE
file mkdir $folder
set table [open $folder/table.tsv w]
puts $table [join {level instance clock corner mode setup_slack_ns hold_slack_ns gate_clock_ns flop_mean_ns flops} \t]
foreach row $rows {
    puts $table [join [lrange $row 0 9] \t]
}
close $table

# SUMMARY
# The worst setup and hold of each level, corner and mode, each with its gate and the start of its path, and the
# range of the lead by which a gate's clock comes before the mean of its flops.
set groups [dict create]
foreach row $rows {
    lassign $row level gate clock corner mode
    dict lappend groups [list $level $corner $mode] $row
}
set summary [open $folder/summary.txt w]
puts $summary [format "%-5s %-6s %-6s %6s %9s %9s %13s" level corner mode gates setup_ns hold_ns lead_ns]
foreach session $sessions {
    lassign [split $session :] level corner
    foreach mode $modes {
        if {![dict exists $groups [list $level $corner $mode]]} {
            puts $summary [format "%-5s %-6s %-6s %6s %9s %9s %13s" $level $corner $mode 0 - - -]
            continue
        }
        set members [dict get $groups [list $level $corner $mode]]
        set timed_setup [lmap row $members {expr {[lindex $row 5] eq "none" ? [continue] : $row}}]
        set timed_hold [lmap row $members {expr {[lindex $row 6] eq "none" ? [continue] : $row}}]
        set setup [lindex [lsort -real -index 5 $timed_setup] 0]
        set hold [lindex [lsort -real -index 6 $timed_hold] 0]
        set leads [lmap row $members {
            expr {"-" in [lrange $row 7 8] ? [continue] : [lindex $row 8] - [lindex $row 7]}
        }]
        set lead_range -
        if {[llength $leads]} {
            set lead_range [format "%.3f..%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        }
        puts $summary [format "%-5s %-6s %-6s %6d %9s %9s %13s" $level $corner $mode [llength $members] \
            [expr {[llength $setup] ? [format %.3f [lindex $setup 5]] : "none"}] \
            [expr {[llength $hold] ? [format %.3f [lindex $hold 6]] : "none"}] $lead_range]
        if {[llength $setup]} {
            puts $summary "      setup: [lindex $setup 1] from [lindex $setup 10]"
        }
        if {[llength $hold]} {
            puts $summary "      hold:  [lindex $hold 1] from [lindex $hold 11]"
        }
    }
}
puts $summary ""
foreach line $inputs {
    puts $summary "read $line"
}
puts $summary ""
if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts $summary "FAIL: $text"
    }
    if {[llength $faults] > 20} {
        puts $summary "FAIL: [expr {[llength $faults] - 20}] more faults like these"
    }
} else {
    puts $summary "PASS: every clock gate's enable has a setup and a hold check, none with negative slack, in\
        [llength $modes] modes at [llength $sessions] level and corner sessions"
}
close $summary
set stream [open $folder/summary.txt]
puts -nonewline [read $stream]
close $stream
exit [expr {[llength $faults] > 0}]

lassign $argv flow_file signoff_file count table_file

# Endpoint slacks of one timing session, by check and endpoint.
proc read_slacks {file} {
    if {![file exists $file]} {
        puts "extraction gap: $file is missing"
        exit 1
    }
    set slacks [dict create]
    set order {}
    set bare ""
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            unannotated {
                set bare [lindex $fields 1]
            }
            endpoint {
                lassign $fields - role pin slack start
                set key [list $role $pin]
                if {![dict exists $slacks $key]} {
                    dict set slacks $key [list $slack $start]
                    lappend order $key
                }
            }
        }
    }
    close $stream
    if {$bare eq "" || ![llength $order]} {
        puts "extraction gap: $file holds no timing"
        exit 1
    }
    return [list $slacks $order $bare]
}

lassign [read_slacks $flow_file] flow_slacks - flow_bare
lassign [read_slacks $signoff_file] signoff_slacks signoff_order signoff_bare
foreach {name bare} [list flow $flow_bare sign-off $signoff_bare] {
    if {$bare > 0} {
        puts "extraction gap: $bare drivers have no parasitics in the $name session"
        exit 1
    }
}

# TABLE
# The worst endpoints by sign-off's parasitics, each with the flow's slack at the same check. A positive
# difference means that the flow is optimistic.
set limit 0.050
set lines [list [format "%4s %-12s %9s %9s %9s  %s" rank check flow signoff diff endpoint]]
set differences {}
set unmatched {}
set rank 0
foreach key [lrange $signoff_order 0 [expr {$count - 1}]] {
    incr rank
    set role [lindex $key 0]
    set pin [lindex $key 1]
    set signoff_slack [lindex [dict get $signoff_slacks $key] 0]
    if {![dict exists $flow_slacks $key]} {
        lappend unmatched $key
        continue
    }
    set flow_slack [lindex [dict get $flow_slacks $key] 0]
    set difference [expr {$flow_slack - $signoff_slack}]
    lappend differences $difference
    lappend lines [format "%4d %-12s %9.3f %9.3f %+9.3f  %s" $rank $role $flow_slack $signoff_slack $difference $pin]
}
if {[llength $unmatched]} {
    puts "extraction gap: [llength $unmatched] endpoints have no path in the flow's session, first [lindex $unmatched 0]"
    exit 1
}
if {[llength $differences] < $count} {
    puts "extraction gap: sign-off's session times [llength $differences] endpoints, fewer than $count"
    exit 1
}

# SUMMARY
set sorted [lsort -real $differences]
set middle [expr {[llength $sorted] / 2}]
set median [expr {[llength $sorted] % 2 ? [lindex $sorted $middle] :
    ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
set within 0
foreach difference $differences {
    if {$difference <= $limit} {
        incr within
    }
}
set flow_worst [tcl::mathfunc::min {*}[lmap key [dict keys $flow_slacks] {lindex [dict get $flow_slacks $key] 0}]]
set signoff_worst [lindex [dict get $signoff_slacks [lindex $signoff_order 0]] 0]
lappend lines "" \
    [format "worst slack        flow %.3f ns, sign-off %.3f ns" $flow_worst $signoff_worst] \
    [format "difference         median %+.3f ns, most optimistic %+.3f ns, most pessimistic %+.3f ns" \
        $median [lindex $sorted end] [lindex $sorted 0]] \
    [format "within %.0f ps       %d of %d (or pessimistic)" [expr {$limit * 1000}] $within [llength $differences]]
set stream [open $table_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source flow/eco/procs.tcl
source flow/eco/setup.tcl
source $::env(LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)
file delete -force $::env(FLOW_REPORTS)
file mkdir $::env(FLOW_REPORTS)
fconfigure stdout -buffering line

# EXTRACTED TIMING
# A metal-only change can add no cell, so its timing is judged here and not repaired: both modes at every corner
# must meet the level's margins on the flow's own extraction.
extract_corners $::env(FLOW_REPORTS)/parasitics route $rc_spread
report_top_stage $::env(FLOW_REPORTS)/route $lane_cell
report_mode_timing $::env(FLOW_REPORTS)/modes.txt {func shift}

# CHANGED PATHS
# The worst setup and hold slack through the output of every used spare, in each mode and at each corner.
set stream [open $::env(SPARES_USED)]
set used {}
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match instance\t* $line]} {
        continue
    }
    lappend used [lindex [split $line \t] 0]
}
close $stream
if {![llength $used]} {
    error "timing: no used spare in $::env(SPARES_USED)"
}
set report [open $::env(FLOW_REPORTS)/changed_paths.txt w]
puts $report [format "%-6s %-6s %-22s %9s %9s" mode corner spare setup_ns hold_ns]
set short {}
foreach mode {func shift} {
    read_mode_constraints $mode
    foreach scene [sta::scenes] {
        foreach name $used {
            set pins [get_pins -quiet $name/* -filter "direction == output"]
            if {![llength $pins]} {
                error "timing: no output pin on $name"
            }
            set setup [lindex [find_timing_paths -through $pins -path_delay max -scene [$scene name]] 0]
            set hold [lindex [find_timing_paths -through $pins -path_delay min -scene [$scene name]] 0]
            set setup_slack [expr {$setup eq "" ? "none" : [format %.3f [slack_ns [$setup slack]]]}]
            set hold_slack [expr {$hold eq "" ? "none" : [format %.3f [slack_ns [$hold slack]]]}]
            puts $report [format "%-6s %-6s %-22s %9s %9s" $mode [$scene name] $name $setup_slack $hold_slack]
            if {($setup_slack ne "none" && $setup_slack < $setup_margin) || ($hold_slack ne "none" && $hold_slack < $hold_margin)} {
                lappend short "$mode [$scene name] $name $setup_slack $hold_slack"
            }
        }
    }
}
close $report
read_mode_constraints func
puts [read [open $::env(FLOW_REPORTS)/changed_paths.txt]]

set violations [timing_violations $hold_margin]
puts "timing: [llength $short] changed paths under the margins, $violations violations of the level"
if {[llength $short] || $violations} {
    error "timing: the metal-only change misses the margins and cannot add a cell to mend them: [lrange $short 0 3]"
}
close [open $::env(FLOW_REPORTS)/pass w]

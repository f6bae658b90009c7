set faults {}

# SOURCED FILES
set ::sourced {}
proc note_source {command operation} {
    lappend ::sourced [lindex $command 1]
}
trace add execution source enter note_source

# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# UNMATCHED NAMES
set ::unmatched {}
proc note_unmatched {command code result operation} {
    if {$code == 0 && [llength $result] == 0} {
        lappend ::unmatched [string range $command 0 80]
    }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    trace add execution $query leave note_unmatched
}

# CONSTRAINTS
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend faults "does not read: $message"
}
foreach query $queries {
    trace remove execution $query leave note_unmatched
}
if {[llength $::sourced]} {
    lappend faults "sources [join $::sourced {, }]"
}
if {[llength $::unmatched]} {
    lappend faults "[llength $::unmatched] queries match nothing, first [lindex $::unmatched 0]"
}
if {[llength [all_clocks]] == 0} {
    lappend faults "defines no clock"
}

# SLACK
# Slack is compared to the picosecond, the resolution of the written file.
set stream [open $::env(CHECK_SLACK)]
set expected [read $stream]
close $stream
if {![llength $faults]} {
    set found [dict create setup [worst_slack -max] hold [worst_slack -min]]
    foreach check {setup hold} {
        set written [dict get $expected $check]
        set read [dict get $found $check]
        if {abs($written - $read) > 0.001} {
            lappend faults "$check slack [format %.4f $read] ns, where the writing session found $written ns"
        }
    }
}

# VERDICT
set name [file tail $::env(CHECK_SDC)]
if {[llength $faults]} {
    puts "sdc check: FAIL: $name [join $faults {; }]"
    exit 1
}
puts "sdc check: ok: $name, clocks [join [lmap clock [all_clocks] {format {%s %.3f ns} [get_name $clock] [get_property $clock period]}] {, }], setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

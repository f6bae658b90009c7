set out [open $::env(FLAT_FIGURES) w]

proc figure {args} {
    puts $::out [join $args \t]
    flush $::out
}

# INPUTS
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
lappend inputs $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file exists $path]} {
        figure missing $path
        close $out
        exit 1
    }
}

# LIBRARIES
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# DESIGN
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# Each block's file describes one instance, so it is read once for every placed copy.
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The slew limits that the constraints set on clock paths are noted, with their clocks, as they are read.
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set clocks {}
        foreach word $args {
            if {[string match -* $word]} {
                continue
            }
            if {$value eq "" && [string is double -strict $word]} {
                set value $word
                continue
            }
            foreach object $word {
                lappend clocks [get_name $object]
            }
        }
        lappend ::clock_path_limits [list $value {*}$clocks]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
figure setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
figure setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
figure hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
figure hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]

# Drivers with no parasitics, leaving out those that drive nothing and the constant ones, which are not timed.
set listing $::env(FLAT_REPORT).unannotated
report_parasitic_annotation -report_unannotated > $listing
set bare 0
set example ""
set stream [open $listing]
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2 || [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
    } else {
        set port [get_ports -quiet $name]
        set net [expr {$port ne "" ? [get_nets -quiet -of_objects $port] : ""}]
        if {$port ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
            continue
        }
    }
    incr bare
    if {$example eq ""} {
        set example $name
    }
}
close $stream
figure unannotated $bare $example

# CLOCK SLEW
# Every leaf pin on a clock net: tree buffers and gates, muxes, and the clock pins of registers and macros.
foreach limit $::clock_path_limits {
    figure clock_path_limit {*}$limit
}
set pins 0
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        incr pins
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        figure clock_slew [get_full_name $pin] [get_property $pin slew_max] {*}$clocks
    }
}
figure clock_pins $pins

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format end > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap fanout} >> $::env(FLAT_REPORT)
report_checks -path_delay min -fields {slew cap fanout} >> $::env(FLAT_REPORT)
figure done
close $out

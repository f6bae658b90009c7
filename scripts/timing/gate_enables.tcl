set out [open $::env(GATE_FIGURES) w]

proc figure {args} {
    puts $::out [join $args \t]
    flush $::out
}

proc fail {reason} {
    figure fail $reason
    puts "FAIL: $reason"
    close $::out
    exit 1
}

# INPUTS
set inputs [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS) $::env(CORNER_LIBS_$::env(FLOW_CORNERS))]
lappend inputs $::env(FLOW_INPUT) $::env(GATE_SPEF) $::env(SDC_FILE)
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
figure level $::env(DESIGN)
figure corner $::env(FLOW_CORNERS)
figure read "$::env(FLOW_INPUT) $::env(GATE_SPEF) $::env(SDC_FILE)"

# DESIGN
# The flow's own setup reads the layout with one corner's libraries, so that no latency mixes two corners.
set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/clocks.tcl
read_spef $::env(GATE_SPEF)

# ANNOTATION
# Drivers without parasitics, leaving out nets with no load and constant ones.
set listing $::env(GATE_FIGURES).unannotated
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set bare 0
set example -
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [expr {[get_ports -quiet $name] eq "" ? "" : [get_nets -quiet $name]}]
    }
    # An unconnected pin gives the net NULL.
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    incr bare
    if {$example eq "-"} {
        set example $name
    }
}
close $stream
figure unannotated $bare $example

# GATES
set gates {}
foreach cell [get_cells *] {
    if {[string match $::env(GATE_CELLS) [get_property $cell ref_name]]} {
        lappend gates [get_full_name $cell]
    }
}
set gates [lsort $gates]
lassign $::env(GATE_PINS) clock_pin enable_pin gated_pin
set enables [lmap gate $gates {get_pins $gate/$enable_pin}]

# The clock pins of the flops below a gate, through the buffers and inverters of its own tree.
proc gated_flops {gate gated_pin} {
    set flops {}
    set nets [get_nets -of_objects [get_pins $gate/$gated_pin]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_macro]} {
                continue
            }
            if {[get_property $load is_register_clock]} {
                lappend flops $load
                continue
            }
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $flops
}

set flops [dict create]
foreach gate $gates {
    dict set flops $gate [gated_flops $gate $gated_pin]
}

# The rising clock edge at a pin, midway between its early and late arrival, which with the constraints'
# symmetric derates is the arrival without them.
proc edge_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late != $late || $early != $early
            || abs($late) > 1e6 || abs($early) > 1e6} {
        return -
    }
    format %.4f [expr {($late + $early) / 2.0}]
}

# The least slack at each enable pin, with the start of its path. The timer returns only constrained paths, so an
# enable without one of a kind has no check of that kind.
proc enable_slacks {pins delay} {
    set found [dict create]
    if {![llength $pins]} {
        return $found
    }
    foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
            dict set found $pin [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
    }
    return $found
}

# MODES
foreach mode $::env(GATE_MODES) {
    read_mode_constraints $mode
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    figure mode $mode gates [llength $gates]
    set setup [enable_slacks $enables max]
    set hold [enable_slacks $enables min]
    foreach gate $gates {
        set row [list gate $mode $gate]
        set clock_arrival [edge_arrival [get_pins $gate/$clock_pin]]
        set clocks [lsort -unique [lmap clock [get_property [get_pins $gate/$clock_pin] clocks] {get_name $clock}]]
        set arrivals {}
        foreach flop [dict get $flops $gate] {
            lappend arrivals [edge_arrival $flop]
        }
        set flop_mean -
        if {[llength $arrivals] && "-" ni $arrivals} {
            set flop_mean [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }
        set starts {}
        foreach slacks [list $setup $hold] {
            set pin $gate/$enable_pin
            if {[dict exists $slacks $pin]} {
                lassign [dict get $slacks $pin] slack start
                lappend row [format %.4f $slack]
                lappend starts $start
            } else {
                lappend row none
                lappend starts -
            }
        }
        lappend row [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $clock_arrival $flop_mean [llength $arrivals]
        figure {*}$row {*}$starts
    }
}

figure done
close $out

set out [open $::env(CLOCK_FIGURES) w]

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
set inputs [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_NETLISTS) $::env(CLOCK_SDC)]
lappend inputs $::env(CLOCK_TOP_SPEF)
foreach {instance spef} $::env(CLOCK_BLOCK_SPEFS) {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}

# LIBRARIES
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}

# DESIGN
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(CLOCK_TOP)

# PARASITICS
# The lane's file describes one instance, so it is read once for every placed copy.
set instances {}
foreach {instance spef} $::env(CLOCK_BLOCK_SPEFS) {
    read_spef -path $instance $spef
    lappend instances $instance
}
read_spef $::env(CLOCK_TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# Every driver in the clock network must carry extracted parasitics, or the arrivals below would rest on bare
# pins. The network is met on the way up from the sinks.
set listing $::env(CLOCK_FIGURES).unannotated
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set ::unannotated [dict create]
foreach line [split [read $stream] \n] {
    dict set ::unannotated [string trim $line] 1
}
close $stream

# CELL KINDS
proc cell_is {cell patterns} {
    set master [get_property $cell ref_name]
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# SINK KINDS
# A flop is gated when a clock gate stands on its way from the clock port, and delayed when one of the capture
# bank's advance buffers does. The answer is kept for each net, since many sinks share a leaf.
set ::net_kind [dict create]

proc net_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        return [lindex $drivers 0]
    }
    set boundary [get_pins -quiet [get_full_name $net]]
    if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
        return $boundary
    }
    return ""
}

proc upstream_kind {net} {
    set name [get_full_name $net]
    if {[dict exists $::net_kind $name]} {
        return [dict get $::net_kind $name]
    }
    set kind free
    set driver [net_driver $net]
    if {$driver eq "" && [dict exists $::unannotated $name]} {
        fail "clock net $name has no parasitics at its port"
    } elseif {$driver ne "" && [get_property $driver is_hierarchical]} {
        set kind [upstream_kind [get_nets -of_objects $driver]]
    } elseif {$driver ne ""} {
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            fail "clock net $name has no parasitics at [get_full_name $driver]"
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
        if {![llength $inputs]} {
            set inputs [lmap pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                expr {[llength [get_property $pin clocks]] ? $pin : [continue]}
            }]
        }
        if {[llength $inputs]} {
            set kind [upstream_kind [get_nets -of_objects [lindex $inputs 0]]]
        }
        if {[string match $::env(CLOCK_ADVANCE_BUFFERS) [get_name $cell]]} {
            set kind delayed
        } elseif {$kind ne "delayed" && [cell_is $cell $::env(CLOCK_GATE_CELLS)]} {
            set kind gated
        }
    }
    dict set ::net_kind $name $kind
    return $kind
}

proc sink_group {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::env(CLOCK_OWN_GROUP)
}

# Clock and group of every register clock pin and macro clock pin.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[cell_is $cell $::env(CLOCK_MACRO_CELLS)]} {
        set kind macro
    } else {
        set kind [upstream_kind [get_nets -of_objects $pin]]
    }
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] [list $name [sink_group $name] $kind $pin]
    }
}
figure clock_nets [dict size $::net_kind]

# ARRIVALS
# Each sink's rising edge midway between its early and late arrival, which with the constraints' symmetric
# derates is the arrival without them.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late != $late || $early != $early
            || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no rising clock edge can be read at [get_full_name $pin]"
    }
    expr {($late + $early) / 2.0}
}

proc spread {clock group kind values} {
    set low [lindex [lsort -real -index 1 $values] 0]
    set high [lindex [lsort -real -index 1 $values] end]
    set total 0.0
    foreach value $values {
        set total [expr {$total + [lindex $value 1]}]
    }
    figure $clock $group $kind sinks [llength $values]
    figure $clock $group $kind insertion_min [format %.4f [lindex $low 1]] [lindex $low 0]
    figure $clock $group $kind insertion_max [format %.4f [lindex $high 1]] [lindex $high 0]
    figure $clock $group $kind insertion_mean [format %.4f [expr {$total / [llength $values]}]]
    figure $clock $group $kind sink_skew [format %.4f [expr {[lindex $high 1] - [lindex $low 1]}]]
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $sinks $clock]} {
        fail "clock $clock reaches no register or macro clock pin"
    }
    set everything {}
    set parts [dict create]
    foreach sink [dict get $sinks $clock] {
        lassign $sink name group kind pin
        set value [list $name [arrival $pin]]
        lappend everything $value
        dict lappend parts "$group all" $value
        dict lappend parts "$group $kind" $value
    }
    spread $clock all all $everything
    foreach part [lsort [dict keys $parts]] {
        spread $clock {*}$part [dict get $parts $part]
    }

    # Each lane's clock input, read at the first cell inside the lane, and the lane's own insertion from there.
    foreach instance $instances {
        if {![dict exists $parts "$instance all"]} {
            continue
        }
        set entry_pins [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
        if {![llength $entry_pins]} {
            fail "no cell inside $instance takes its clock pin"
        }
        set boundary [lindex $entry_pins 0]
        set entry [arrival $boundary]
        figure $clock $instance pin arrival [format %.4f $entry] [get_full_name $boundary]
        set inner [lmap value [dict get $parts "$instance all"] {list [lindex $value 0] [expr {[lindex $value 1] - $entry}]}]
        set low [lindex [lsort -real -index 1 $inner] 0]
        set high [lindex [lsort -real -index 1 $inner] end]
        figure $clock $instance from_pin insertion_min [format %.4f [lindex $low 1]] [lindex $low 0]
        figure $clock $instance from_pin insertion_max [format %.4f [lindex $high 1]] [lindex $high 0]
    }
}

# SKEW ON TIMED PATHS
# The analyser's own figure, over every related register pair of a clock. It counts the uncertainty in, and
# takes the reconvergence credit off.
set uncertainty [dict create]
foreach check {setup hold} {
    with_output_to_variable text [list report_clock_skew -$check -digits 4]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set pattern {^Clock NAME\n\s*([-0-9.]+) source latency (\S+).*\n\s*([-0-9.]+) target latency (\S+).*\n\s*([-0-9.]+) clock uncertainty.*\n\s*([-0-9.]+) CRPR.*\n-+\n\s*([-0-9.]+) \w+ skew}
        set pattern [string map [list NAME $clock] $pattern]
        if {![regexp -line $pattern $text -> source from target to margin credit skew]} {
            fail "the $check skew of $clock could not be read from:\n$text"
        }
        figure $clock all paths ${check}_skew $skew
        figure $clock all paths ${check}_skew_less_uncertainty [format %.4f [expr {$skew - $margin}]]
        figure $clock all paths ${check}_source_latency $source $from
        figure $clock all paths ${check}_target_latency [expr {-$target}] $to
        figure $clock all paths ${check}_crpr $credit
        dict set uncertainty $clock $check $margin
    }
}

# The worst path into every endpoint, grouped by the register groups at its two ends. Skew here is the launch
# clock's arrival less the capture clock's, after reconvergence and without uncertainty, as above.
set path_rows $::env(CLOCK_FIGURES).paths
set paths [open $path_rows w]
puts $paths [join {check slack skew from_group to_group end_kind startpoint endpoint} \t]
set classes [dict create]
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set start [get_property $end startpoint]
        if {![$end is_check] || [$end is_output_delay] || [get_property $start direction] ne "output"} {
            continue
        }
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
            continue
        }
        set clock [get_name $capture]
        set check [string map {" " _} [$end check_role]]
        set margin [dict get $uncertainty $clock [expr {$delay eq "max" ? "setup" : "hold"}]]
        set skew [expr {[$end clk_skew] * 1e9 - $margin}]
        set slack [expr {[$end slack] * 1e9}]
        set endpoint [get_property $end endpoint]
        set end_cell [get_cells -of_objects $endpoint]
        if {[cell_is $end_cell $::env(CLOCK_GATE_CELLS)]} {
            set end_kind gate
        } elseif {[cell_is $end_cell $::env(CLOCK_MACRO_CELLS)]} {
            set end_kind macro
        } else {
            set end_kind register
        }
        set from [sink_group [get_full_name $start]]
        set to [sink_group [get_full_name $endpoint]]
        set key [list $clock $check $from $to $end_kind]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 1e9 -1e9 1e9 0.0]
        }
        lassign [dict get $classes $key] count low high worst worst_skew
        if {$slack < $worst} {
            set worst $slack
            set worst_skew $skew
        }
        dict set classes $key [list [incr count] [expr {min($low, $skew)}] [expr {max($high, $skew)}] $worst $worst_skew]
        puts $paths [join [list $check [format %.4f $slack] [format %.4f $skew] $from $to $end_kind \
            [get_full_name $start] [get_full_name $endpoint]] \t]
    }
}
close $paths
if {![dict size $classes]} {
    fail "no timed path between registers was found"
}
dict for {key value} $classes {
    lassign $key clock check from to end_kind
    lassign $value count low high worst worst_skew
    set part "$from>$to"
    figure $clock $part $end_kind ${check}_paths $count
    figure $clock $part $end_kind ${check}_path_skew_min [format %.4f $low]
    figure $clock $part $end_kind ${check}_path_skew_max [format %.4f $high]
    figure $clock $part $end_kind ${check}_worst_slack [format %.4f $worst]
    figure $clock $part $end_kind ${check}_worst_slack_skew [format %.4f $worst_skew]
}

figure done
close $out

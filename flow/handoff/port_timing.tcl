set out [open $::env(TIMING_FIGURES) w]

proc figure {args} {
    puts $::out [join $args \t]
    flush $::out
}

# INPUTS
set inputs [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) $::env(TIMING_SDC) $::env(TIMING_SPEFS)]
foreach {instance spef} $::env(TIMING_BLOCK_SPEFS) {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file exists $path]} {
        figure missing $path
        close $out
        exit 1
    }
}

# LIBRARIES AND NETLIST
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TIMING_TOP)

# PARASITICS
# A block's file describes one instance, so it is read once for every placed copy.
foreach {instance spef} $::env(TIMING_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}
foreach spef $::env(TIMING_SPEFS) {
    read_spef $spef
}

# CONSTRAINTS
# A timing model's delay arcs hold the block's delays without derates, and its setup and hold arcs hold them with
# derates, so the same constraints, derates included, serve the model and the netlist.
read_sdc $::env(TIMING_SDC)

# PORT GROUPS
# The worst slack from the inputs and to the outputs of each group, with its endpoint.
proc worst {way ports delay} {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths $way $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $endpoint]
}

foreach {group patterns} $::env(TIMING_GROUPS) {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        figure missing "ports $patterns"
        close $out
        exit 1
    }
    set group_inputs [get_ports $patterns -filter "direction == input"]
    set group_outputs [get_ports $patterns -filter "direction == output"]
    foreach {direction way members} [list in -from $group_inputs out -to $group_outputs] {
        if {[llength $members] == 0} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            lassign [worst $way $members $delay] slack endpoint
            if {$slack eq ""} {
                set slack none
            } else {
                set slack [format %.4f $slack]
            }
            figure slack $group $direction $check $slack [llength $members] $endpoint
        }
    }
}

# PORTS ONE BY ONE
# The worst hold slack from each input named in TIMING_EACH_INPUT, where a model's error is measured pin by pin.
if {[info exists ::env(TIMING_EACH_INPUT)]} {
    foreach port [get_ports $::env(TIMING_EACH_INPUT) -filter "direction == input"] {
        lassign [worst -from $port min] slack endpoint
        figure port [get_full_name $port] hold [expr {$slack eq "" ? "none" : [format %.4f $slack]}] $endpoint
    }
}
figure done
close $out

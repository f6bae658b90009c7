set out [open $::env(GAP_SLACKS) w]

proc figure {args} {
    puts $::out [join $args \t]
}

# INPUTS
foreach path [concat $::env(GAP_LEFS) $::env(GAP_LIBS) $::env(GAP_NETLIST) $::env(GAP_SDC) $::env(GAP_SPEF)] {
    if {![file exists $path]} {
        close $out
        file delete $::env(GAP_SLACKS)
        puts "endpoint slack: $path is missing"
        exit 1
    }
}

# DESIGN
foreach lef $::env(GAP_LEFS) {
    read_lef $lef
}
foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(GAP_NETLIST)
link_design $::env(GAP_TOP)

# PARASITICS AND CONSTRAINTS
# The constraints take the port budgets from the clock's mean arrival, so the wires are read before them. They
# are read again after, because the timer keeps the reduced model of each net that the arrival query saw.
read_spef $::env(GAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(GAP_SPEF)

# ANNOTATION
# Drivers without parasitics, leaving out nets with no load and constant ones.
report_parasitic_annotation -report_unannotated > $::env(GAP_SLACKS).unannotated
set bare 0
set stream [open $::env(GAP_SLACKS).unannotated]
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
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    incr bare
}
close $stream
figure unannotated $bare

# ENDPOINTS
# The worst path to every endpoint that has a setup, recovery or output check.
figure worst [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    figure endpoint [$path_end check_role] [get_full_name [$path_end pin]] \
        [format %.4f [expr {[$path_end slack] * 1e9}]] [get_full_name [get_property $path_end startpoint]]
}
close $out

set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# Stages that repair more than one corner name them in FLOW_CORNERS, each with its own libraries in CORNER_LIBS_NAME.
if {[info exists ::env(FLOW_CORNERS)]} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib $::env(CORNER_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
} else {
    read_db $::env(FLOW_INPUT)
}

# CONSTRAINTS
# Every query of the constraints is watched, so that a name that matches nothing stops the run.
set ::unmatched_queries {}

proc note_unmatched {command code result operation} {
    if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
        lappend ::unmatched_queries [string range $command 0 120]
    }
}

proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        trace add execution $query leave note_unmatched
    }
    read_sdc $file
    foreach query $queries {
        trace remove execution $query leave note_unmatched
    }
    if {[llength $::unmatched_queries]} {
        error "constraints match nothing: [join $::unmatched_queries {; }]"
    }
}

read_constraints $::env(SDC_FILE)

# WIRES
# Ohms per cut, the technology LEF's RESISTANCE of each cut layer. The platform's RC script gives the vias a
# tenth of these (2 ohm for Via1 to Via4), and the router writes that into the database's technology, where
# extraction reads it, so both estimates and extraction take these values again.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# A block that sets wire_capacitance (fF/um at nominal, by layer and for signal wires before routing) has its
# estimates take those values, scaled for each corner as its extraction is, because the platform's values fall
# well short of what the kit's rules extract on its routes. Estimates then follow these values, not the rules.
proc set_wire_estimates {} {
    source $::env(PLATFORM_RC)
    dict for {layer ohms} $::cut_resistance {
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
    if {![info exists ::wire_capacitance]} {
        return
    }
    set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow}}]
    foreach corner $corners {
        set corner_option [expr {[info exists ::env(FLOW_CORNERS)] ? [list -corner $corner] : {}}]
        set scale [expr {[dict get $::rc_spread $corner] / 1000.0}]
        dict for {layer capacitance} $::wire_capacitance {
            if {$layer eq "signal"} {
                set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance [expr {$capacitance * $scale}] \
                    {*}$corner_option
            } else {
                set_layer_rc -layer $layer -resistance [dict get $::layer_resistance $layer] \
                    -capacitance [expr {$capacitance * $scale}] {*}$corner_option
            }
        }
    }
}
set_wire_estimates
if {[info exists ::env(FLOW_INPUT)]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

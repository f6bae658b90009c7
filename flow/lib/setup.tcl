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
source $::env(PLATFORM_RC)
if {[info exists ::env(FLOW_INPUT)]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
    func {
        set core_period 7.5
        set port_period 25.0
        set scan_level 0
    }
    shift {
        set core_period 40.0
        set port_period 40.0
        set scan_level 1
    }
    default {
        error "dse_top.sdc: unknown mode $mode"
    }
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# Keeps clock edges sharp at every pin of the trees, once there are trees, with the lane's own limit, which flat
# timing applies to the lanes' clock pins as well. The top's trees are built well under it at the slow corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 0.25 -clock_path [get_clocks {clk reg_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan enable is static within a mode, so each mode holds it at its own level.
set_case_analysis $scan_level [get_ports scan_en]
# Test mode selects the raw port resets and follows scan enable in both modes.
set_case_analysis $scan_level [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {pass_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

proc port_budget {way clock budget ports} {
    set_${way}_delay {*}$clock -max $budget $ports
    set_${way}_delay {*}$clock -min 0.0 $ports
}

# MEMORY STREAM
set memory_inputs [get_ports {mem_valid mem_data[*]}]
set memory_outputs [get_ports mem_ready]

# MATCH STREAM
set match_inputs [get_ports match_ready]
set match_outputs [get_ports {match_valid match_data[*]}]

# PASS-THROUGH BUS
set pass_inputs [get_ports {pass_in[*]}]
set pass_outputs [get_ports {pass_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# SCAN CHAINS
# Chains 0 to 15 belong to the lanes and 16 and 17 to the top, all on clk. Chain 18 is the top's reg_clk chain.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set port_scan_inputs [get_ports {scan_in[18]}]
set port_scan_outputs [get_ports {scan_out[18]}]

if {$mode eq "func"} {
    port_budget input $core_clock 3.7 $memory_inputs
    port_budget output $core_clock 3.7 $memory_outputs
    port_budget input $core_clock 3.3 $match_inputs
    port_budget output $core_clock 3.3 $match_outputs
    port_budget input $core_clock 4.5 $pass_inputs
    port_budget output $core_clock 4.5 $pass_outputs
    port_budget input $port_clock 10.0 $register_inputs
    port_budget output $port_clock 10.0 $register_outputs
    # Scan ports carry nothing in functional mode and have no budget there. Each is bounded to one period of its
    # chain's clock, so that no port is left open.
    set_max_delay $core_period -from $core_scan_inputs
    # As above, for the outputs of the clk chains.
    set_max_delay $core_period -to $core_scan_outputs
    # As above, for the reg_clk chain.
    set_max_delay $port_period -from $port_scan_inputs
    # As above, for the output of the reg_clk chain.
    set_max_delay $port_period -to $port_scan_outputs
} else {
    foreach ports [list $memory_inputs $match_inputs $pass_inputs $core_scan_inputs] {
        port_budget input $core_clock 10.0 $ports
    }
    foreach ports [list $memory_outputs $match_outputs $pass_outputs $core_scan_outputs] {
        port_budget output $core_clock 10.0 $ports
    }
    foreach ports [list $register_inputs $port_scan_inputs] {
        port_budget input $port_clock 10.0 $ports
    }
    foreach ports [list $register_outputs $port_scan_outputs] {
        port_budget output $port_clock 10.0 $ports
    }
}

# RESETS
# Both resets are asynchronous at the ports. In functional mode each reaches only the first stage of its reset
# synchroniser, and in shift mode the tester drives it straight to the reset pins, so each is bounded to one cycle
# of its clock (10 ns in shift, as a scan input) from the port, with no clock latency counted.
set reset_bound [expr {$mode eq "func" ? $core_period : 10.0}]
set register_reset_bound [expr {$mode eq "func" ? $port_period : 10.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# An input with no clock has no hold relation to any register.
set_false_path -hold -from [get_ports rst_n]
# Same bound for the register port reset, on reg_clk.
set_max_delay $register_reset_bound -ignore_clock_latency -from [get_ports reg_rst_n]
# An input with no clock has no hold relation to any register.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. The request level and the acknowledge level each enter a two-flop synchroniser,
# and the held fields and read data are read only after that synchroniser shows the handshake, two destination
# cycles later. Each direction is therefore bounded to one clk period of data delay, without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level and the read data back to reg_clk, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning once the setup side is bounded.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same for the return direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

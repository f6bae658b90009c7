# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
    func {
        set period 7.5
        set scan_level 0
        set port_budget 3.75                ;# half the period, since the top registers the other side
    }
    shift {
        set period 40.0
        set scan_level 1
        set port_budget 10.0
    }
    default {
        error "dse_lane.sdc: unknown mode $mode"
    }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Keeps clock edges sharp at every pin of the tree, once there is one; the tree is built to it at the slow corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 0.25 -clock_path [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan enable and test mode are static within a mode, so each mode holds them at its own level.
set_case_analysis $scan_level [get_ports scan_en]
# Test mode drives no logic in the lane yet, and is held at the level that the top gives it in each mode.
set_case_analysis $scan_level [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CAPTURE INTERFACE
set cap_inputs [get_ports {cap_valid cap_pair[*] cap_data[*] cap_seg[*] cap_keep_head}]
set cap_outputs [get_ports {cap_ready cap_idle}]
set_input_delay {*}$outside -max $port_budget $cap_inputs
set_input_delay {*}$outside -min 0.0 $cap_inputs
set_output_delay {*}$outside -max $port_budget $cap_outputs
set_output_delay {*}$outside -min 0.0 $cap_outputs

# CONFIGURATION INTERFACE
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max $port_budget $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max $port_budget $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# RECORD INTERFACE
set rec_inputs [get_ports rec_credit]
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max $port_budget $rec_inputs
set_input_delay {*}$outside -min 0.0 $rec_inputs
set_output_delay {*}$outside -max $port_budget $rec_outputs
set_output_delay {*}$outside -min 0.0 $rec_outputs

# RESET AND SCAN
# The top releases rst_n on a clk edge, so it is timed as data and gets recovery and removal checks.
set test_inputs [get_ports {rst_n scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $port_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

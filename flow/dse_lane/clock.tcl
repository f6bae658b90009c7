source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source $::env(LAYOUT_HOOKS)

# CLOCK TREE
# Leaves drive at most eight pins, the library's fanout limit. The skew bound keeps the port registers near the
# mean arrival, and the slew aim leaves room under the typical limit at the clock pins.
estimate_parasitics -placement
build_clock_tree $clock_leaf_fanout $clock_max_skew $clock_sink_slew
estimate_parasitics -placement

# CAPTURE BANK ADVANCE
# The capture bank's read path has less time than the transition banks', so its clock pin runs ahead of the
# registers at its read data.
set capture_macro [get_full_name [get_cells -filter "ref_name == $capture_bank"]]
set capture_clock [get_pins $capture_macro/$capture_read_clock]
set read_registers [read_register_clock_pins $capture_macro $capture_read_data]
advance_macro_clock $capture_clock $read_registers slow $capture_advance $advance_buffer

# CONSTRAINTS ON THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one together.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# HOLD IN SHIFT
# Scan shift holds scan enable at 1 and runs at 25 MHz, so its hold ends are repaired in that mode too. The
# session then goes back to mode func.
read_mode_constraints shift
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints func
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constrained
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 1
check_port_buffers {sg13g2_buf_*} [list $output_buffer] $clock_ports
estimate_parasitics -placement
set advance [macro_advance $capture_clock $read_registers slow]
if {$advance < $capture_advance_least} {
    error "the capture bank leads its read registers by [format %.3f $advance] ns, under $capture_advance_least"
}

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
write_sdc $::env(FLOW_OUTPUT).sdc

# REPORTS
file mkdir $::env(FLOW_REPORTS)
report_clock_tree $::env(FLOW_REPORTS)/clock_tree.txt $::env(FLOW_CORNERS) $capture_clock $read_registers
report_stage_timing $::env(FLOW_REPORTS) cts $transition_bank $capture_bank

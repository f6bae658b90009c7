source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source $::env(LAYOUT_HOOKS)

# CLOCK TREE
# Leaves drive at most eight pins, the library's fanout limit. The skew bound keeps the port registers near the
# mean arrival, and the slew aim leaves room under the typical limit at the clock pins.
# Each clock gate heads a tree of its own: the gate takes its clock from a leaf of the main tree, and the builder
# buffers its gated net alone, so every buffer below a gate serves only that gate's group and stops with it. A
# gate of four registers drives them through one buffer, one of 27 to 46 through five to seven, and one of 64
# through eleven or twelve. The gate trees report lists every gate.
estimate_parasitics -placement
build_clock_tree $clock_leaf_fanout $clock_max_skew $clock_sink_slew
estimate_parasitics -placement

# READ REGISTER LEAD
# Each bank's clock pin runs ahead of the registers at its read data, by the lead that its read path needs.
set transition_banks [read_banks $transition_bank $transition_read_clock $transition_read_data]
set capture_banks [read_banks $capture_bank $capture_read_clock $capture_read_data]
set bank_index 0
foreach bank $transition_banks {
    lassign $bank macro clock_pin registers
    advance_macro_clock $clock_pin $registers slow $transition_advance $advance_buffer advance_t[incr bank_index]
}
foreach bank $capture_banks {
    lassign $bank macro clock_pin registers
    advance_macro_clock $clock_pin $registers slow $capture_advance $advance_buffer advance_c
}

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
foreach {banks least} [list $transition_banks $transition_advance_least $capture_banks $capture_advance_least] {
    foreach bank $banks {
        lassign $bank macro clock_pin registers
        set advance [macro_advance $clock_pin $registers slow]
        if {$advance < $least} {
            error "$macro leads its read registers by [format %.3f $advance] ns, under $least"
        }
    }
}

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
write_sdc $::env(FLOW_OUTPUT).sdc

# REPORTS
file mkdir $::env(FLOW_REPORTS)
report_clock_tree $::env(FLOW_REPORTS)/clock_tree.txt $::env(FLOW_CORNERS) $transition_banks $capture_banks
report_gate_trees $::env(FLOW_REPORTS)/gate_trees.txt sg13g2_slgcp_*
report_stage_timing $::env(FLOW_REPORTS) cts $transition_bank $capture_bank

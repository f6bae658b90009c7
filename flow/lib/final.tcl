set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source $::env(LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)
set final $::env(FINAL_DIR)/$design
file mkdir $::env(FINAL_DIR)

# CHECKS
check_spares $spare_groups $spare_group

# DATABASE AND NETLIST
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v

# LAYOUT
# Cells and SRAMs come in as the kit's own layouts. The SRAMs' edge and tap cells hold no shapes of their own.
# The fill stage makes the level's GDS from this one.
write_layout_gds $::env(GDS_TECH) $::env(GDS_CELLS) $empty_cells ${final}_unfilled.gds

# ROUTER CHECKS
set markers [router_violations $::env(FLOW_REPORTS)/final_drc.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/final_antennas.rpt]
set faults [wiring_faults]

# PARASITICS AND TIMING
# Each corner's SPEF goes to the views, and the timing is that of the final layout.
set spefs [extract_corners $::env(SPEF_DIR) $design $rc_spread]
report_stage_timing $::env(FLOW_REPORTS) final $transition_bank $capture_bank
report_mode_timing $::env(FLOW_REPORTS)/final_modes.txt {func shift}
report_clock_tree $::env(FLOW_REPORTS)/final_clock_tree.txt $::env(FLOW_CORNERS) \
    [read_banks $transition_bank $transition_read_clock $transition_read_data] \
    [read_banks $capture_bank $capture_read_clock $capture_read_data]
set summary [open $::env(FLOW_REPORTS)/final_route.txt w]
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
close $summary
if {$markers || $antennas || $faults} {
    error "final: $markers router violations, $antennas antenna violations, $faults wiring faults"
}

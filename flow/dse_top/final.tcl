set ::clock_tree_built 1
source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/reports.tcl
source $::env(LAYOUT_HOOKS)
set_extraction_rules_file $::env(EXTRACTION_RULES)
set final $::env(FINAL_DIR)/$design
file mkdir $::env(FINAL_DIR) $::env(FLOW_REPORTS)

# CHECKS
# A metal-only ECO names the spares that it uses in SPARES_USED, which every release build leaves unset.
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set spares_used [read_spares_used $::env(SPARES_USED)]
}
# An ECO's final stage checks the groups that its start layout holds, which SPARE_GROUPS gives: none for a start
# made before the level had spares.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    set spare_groups $::env(SPARE_GROUPS)
}
check_spares $spare_groups $spare_group $spares_used

# DATABASE AND NETLIST
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v

# LAYOUT
# The cells and the lane come in as their own layouts; the lane's holds its SRAMs and its fill. The fill stage
# makes the level's GDS from this one.
write_layout_gds $::env(GDS_TECH) $::env(GDS_CELLS) $empty_cells ${final}_unfilled.gds

# ROUTER CHECKS
set markers [router_violations $::env(FLOW_REPORTS)/drc.rpt]
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/antennas.rpt]
set faults [wiring_faults]

# PARASITICS AND TIMING
extract_corners $::env(FINAL_DIR)/parasitics $design $rc_spread
report_top_stage $::env(FLOW_REPORTS) $lane_cell
report_top_clocks $::env(FLOW_REPORTS)/clock_tree.txt $lane_cell
report_mode_timing $::env(FLOW_REPORTS)/modes.txt {func shift}
set summary [open $::env(FLOW_REPORTS)/route.txt w]
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
close $summary
if {$markers || $antennas || $faults} {
    error "final: $markers router violations, $antennas antenna violations, $faults wiring faults"
}

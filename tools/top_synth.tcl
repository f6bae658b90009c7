set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out $out/stages

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner is read first because the first library sets the units. A hardened block's view follows when
# its flow has written one; until then the block has no arcs.
read_liberty $::env(SYNTH_STDCELL_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# CELLS
# As for the lane: plain flops are sg13g2_dfrbp_1 alone, so that the flow can swap each for sg13g2_sdfrbp_1.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbpq_* sg13g2_dfrbp_2
    sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# The hardened partitions stay instances; their text only declares their ports.
set sources {}
set listing [open $::env(SYNTH_FILELIST)]
foreach line [split [read $listing] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $listing
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

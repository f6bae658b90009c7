source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# SRAM READ DATA
# Each SRAM output drives its first register alone, so its net gets no buffer that would eat into the read path.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# The chains are stitched by where the first placement put the flops, then the cells settle again around them.
scan_stitch $scan_chains $scan_in_port $scan_out_port $scan_out_buffer $scan_band
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# DESIGN RULES
# Reset and scan enable reach every flop; the scan enable is held by case analysis, so its net is named here.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -copy_registers off
global_connect

# CHECKS
check_constrained
check_macros $macro_orientations
# Cells are not yet on rows, so the grid is checked by its own shapes and the cells by their nets.
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

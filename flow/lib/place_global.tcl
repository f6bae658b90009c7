source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl
source $::env(LAYOUT_HOOKS)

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

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin. Outputs then drive the parent's wires with a known
# cell, and inputs give the parent one small load. Port buffering skips inputs under case analysis, so the scan
# enable gets its buffer by name, and the scan ports get theirs when the chains are stitched.
# Repairs would size these buffers down to the few loads inside, so they are kept as they are.
buffer_ports -outputs -buffer_cell $output_buffer
buffer_ports -inputs -buffer_cell $input_buffer
insert_buffer -net $scan_enable -buffer_cell $input_buffer -buffer_name ${scan_enable}_port_buffer \
    -net_name ${scan_enable}_buffered
set_dont_touch [port_buffers [list $input_buffer $output_buffer]]

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# The groups go where the first placement has spread the logic, and before the chains are stitched, so that the
# stitch by location takes their flops in.
add_spare_groups [spare_grid_targets $spare_groups $spare_columns] [lrepeat $spare_groups $spare_clock] $spare_group

# SCAN CHAINS
# The chains are stitched by where the first placement put the flops, then the cells settle again around them.
scan_stitch $scan_chains $scan_in_port $scan_out_port $scan_out_buffer $scan_band
global_connect

# PORT NETS
# The wire from each pin to its buffer stays as it is, so that later repairs, hold padding included, go
# behind the port buffer.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$term getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Placement pulls port buffers toward their logic, which leaves long wires on the port nets that the parent
# sees and that no diode may join. Each goes back to its pin, and legalization finds it a site there.
foreach buffer [port_buffers [list $input_buffer $output_buffer $scan_out_buffer]] {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            place_at_pin $inst [lindex [$net getBTerms] 0]
        }
    }
}

# DESIGN RULES
# Reset and scan enable reach every flop; the scan enable is held by case analysis, so its net is named here.
estimate_parasitics -placement
repair_design_rules
repair_timing -setup -copy_registers off
global_connect

# CHECKS
check_constrained
check_macros $macro_orientations
check_spares $spare_groups $spare_group
# Cells are not yet on rows, so the grid is checked by its own shapes and the cells by their nets.
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

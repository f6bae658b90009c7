source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dse_top/procs.tcl
source flow/dse_top/scan.tcl
source flow/lib/spares.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# The groups go where the first placement has spread the logic, and before the chains are stitched, so that the
# stitch by location takes their flops in, each into a chain of its own clock.
add_spare_groups [spare_spine_targets $spare_groups $spare_beside] \
    [spare_clocks $spare_groups $spare_clock $spare_beside] $spare_group

# SCAN CHAINS
# The top's own chains are stitched by where the first placement put the flops, then the cells settle again. The
# second pass is not timing-driven, since it only settles the cells around the chains: timing-driven, it chased
# misses of the half-settled placement, lengthened the wires by 13% and overflowed the spine's routes.
top_scan_stitch $top_chains $scan_in_port $scan_out_port $scan_out_buffer $scan_band $first_stages
global_connect

# PORT NETS
# The wire from each pin to its buffer stays as it is, so that later repairs, hold padding included, go behind
# the port buffer.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$term getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}
global_placement -incremental -density $place_density -random_seed $place_seed

# Placement pulls the buffers of the side ports toward their logic, which leaves long wires on the port nets.
# Each goes back to its pin, and legalization finds it a site there.
foreach buffer [port_buffers [list $port_buffer $scan_out_buffer]] {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            place_at_pin $inst [lindex [$net getBTerms] 0]
        }
    }
}

# REPAIR
# Resets and scan enable reach every flop, the scan controls through the port buffers that this repair gives them.
estimate_parasitics -placement
repair_design_margins $slew_margin $cap_margin
repair_timing -setup -setup_margin $place_setup_margin
global_connect

# CHECKS
set lanes_timed [expr {[llength [get_lib_cells -quiet */$lane_cell]] > 0}]
check_top_constrained $lanes_timed
check_macros $macro_orientations
check_spares $spare_groups $spare_group
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

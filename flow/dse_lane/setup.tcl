# DESIGN
set design dse_lane
set transition_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set capture_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set scan_flop sg13g2_sdfrbp_1
set plain_flop sg13g2_dfrbp_1
set power_net VDD
set ground_net VSS

# FLOORPLAN
set utilization 0.52
set core_margin {3.84 3.78}         ;# eight sites across, one row up and down
set corridor_width 300.0            ;# bus corridor along the east edge, free of macros and straps
set bank_channel 150.0              ;# loop logic between the two rows of transition banks
set capture_lift 60.0               ;# port registers and records between the capture bank and the south edge
set macro_halo 10.0
set bank_gap_density 0.3            ;# cells allowed in the gap between two banks of row two

# PINS
# Every pin is on the south edge, which faces the spine. Groups run west to east as fractions of the edge west of the corridor.
set pin_table views/dse_lane/pins/south.csv    ;# the released places of the pins
set pin_groups {
    capture       {cap_*}                                        0.04 0.30
    records       {rec_*}                                        0.30 0.56
    clock_and_test {clk rst_n scan_en test_mode scan_in* scan_out*} 0.58 0.64
    configuration {cfg_*}                                        0.66 0.96
}

# PORT BUFFERS
set input_buffer sg13g2_buf_2
set output_buffer sg13g2_buf_4      ;# drives the parent's wire to the spine
set clock_ports {clk}               ;# the clock tree buffers these

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 20.0
set corridor_strap_layer Metal4     ;# joins the rails beside the bank rows to those fed from the west
set corridor_strap_width 1.2
set corridor_strap_pitch 100.0
set bank_strap_layer Metal5
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set bank_strap_offset 4.0

# ROUTING
# Global routing leaves room on the crowded lower layers, since detailed routing slows most there.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Decaps take the rows first for their Activ and Metal1, which the kit's density rules need. They go in before
# every detailed route, so that the router keeps its wires clear of their Metal1 (M1.b).
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# LAYOUT
set empty_cells {RM_IHPSG13_[12]P_BITKIT_.*}

# EXTRACTION
# Capacitance of the slow and fast corners lies 12% over and under nominal, as the kit's rules are read at sign-off.
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

# WIRE ESTIMATES
# Resistance and capacitance fitted to the kit's extraction of the routed lane, with capacitance at nominal and
# scaled by rc_spread for each corner. The platform's values put Metal5 capacitance at half and resistance at up
# to four times what is extracted here, and have no corner. Global routes run longer than the wires that follow
# them, so the layer values, which global-route estimates use, sit 8% under the fit to the routed lengths.
set wire_capacitance {Metal2 0.131 Metal3 0.162 Metal4 0.127 Metal5 0.151 signal 0.162}   ;# fF/um
set layer_resistance {Metal2 5.6e-4 Metal3 5.5e-4 Metal4 5.4e-4 Metal5 5.2e-4}               ;# kohm/um
set signal_wire_resistance 6.0e-4

# SCAN
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_4       ;# port buffers at both ends of each chain
set scan_band 20.0                  ;# height of the bands in which a chain runs to and fro

# CLOCK TREE
set clock_leaf_fanout 8             ;# the library's fanout limit binds clocks too
set clock_max_skew 0.25             ;# port registers within 300 ps of the mean arrival
set clock_sink_slew 0.15            ;# typical limit at clock pins, aimed at the slow corner

# READ REGISTER LEAD
# Clock to read data takes up to 6.73 ns in the transition banks and 6.86 ns in the capture bank at the slow
# corner, so each bank's read registers are clocked later than its clock pin. The aim leaves about 0.2 ns on the
# read path with derates, flop setup and uncertainty; the least is what the read path needs at sign-off.
# The lane's reset is timed as data, so every register is on a port path and must be clocked within 0.5 ns of
# the mean arrival. The banks' clock pins come about 0.1 ns before the mean, so no lead may reach 0.6 ns, and
# the capture bank's aim is held at 0.45 ns, whose read still keeps about 0.4 ns at the slow corner.
set transition_read_clock A_CLK
set transition_read_data A_DOUT*
set transition_advance 0.40
set transition_advance_least 0.30
set capture_read_clock B_CLK
set capture_read_data B_DOUT*
set capture_advance 0.45
set capture_advance_least 0.40
set advance_buffer sg13g2_buf_2

# CLOCK RULE
# Clock trunks route at twice the layers' spacing, so that a later metal change cannot take the tracks beside
# them. A trunk is a clock net that drives only the cells named here, and a net that reaches a flop or an SRAM
# is a leaf.
set clock_rule clock_trunk_spacing
set clock_rule_spacing 2
set clock_rule_loads {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_*}

# REPAIR
# One long net in ten extracts a quarter or more over the fitted values, mostly where it runs beside other long
# wires on Metal5, which no estimate sees. Repair before routing therefore aims well past zero, and the routed
# margin is kept on extracted wires.
set setup_margin 0.35
set routed_setup_margin 0.15
set hold_margin 0.10                ;# hold into the SRAMs needs this much at sign-off

# PLACEMENT
set macro_orientations {R0 MX}
set place_density 0.60
set place_seed 1

# SPARE CELLS
# Groups are made after the first placement, on a grid of columns and rows over the core, each moved to the
# nearest free place on two rows. A group's 23 low pins share three tielo cells (8, 8 and 7 pins), since
# the library's fanout limit is 8, and the flop's reset takes the tiehi.
set spare_groups 32
set spare_columns 8
set spare_clock clk                 ;# the root net, ahead of every clock gate
set spare_group {
    flop sg13g2_sdfrbp_1
    tie_low sg13g2_tielo
    tie_lows 3
    tie_high sg13g2_tiehi
    tie_fanout 8
    cells {
        sg13g2_inv_2 2
        sg13g2_nand2_1 2
        sg13g2_nor2_1 2
        sg13g2_a21oi_1 1
        sg13g2_o21ai_1 1
        sg13g2_mux2_1 1
        sg13g2_xor2_1 1
        sg13g2_buf_4 1
    }
    rows 2
    keepout 10.0
    reach 200.0
}

# DESIGN
set design dse_top
set lane_cell dse_lane
set scan_flop sg13g2_sdfrbp_1
set plain_flop sg13g2_dfrbp_1
set power_net VDD
set ground_net VSS

# FLOORPLAN
# Two lanes and the channel wide, two lanes and the spine tall. Lane copies are mirrored so that every lane's pin edge
# faces the spine and every lane's bus corridor band lies against the central channel.
set block_aspect 1.6
set channel_width 39.84             ;# 83 sites, the widest under 40 um
set spine_least 120.0               ;# the spine is sized from the aspect, within these bounds
set spine_most 190.0
set core_margin {3.84 3.78}         ;# x and y, eight sites and one row, as in the lane
set lane_places {
    u_lane0 north west R0
    u_lane1 north east MY
    u_lane2 south west MX
    u_lane3 south east R180
}
set corridor_width 300.0            ;# band of each lane beside the channel, free of lane macros and lane straps

# PINS
# Streams on the west and the register port, clocks and test ports on the east, all within the spine.
set west_pins {mem_* match_*}
set east_pins {reg_* clk rst_n scan_en test_mode scan_in* scan_out*}
set west_pin_table views/dse_top/pins/west.csv  ;# the released places of the side pins
set east_pin_table views/dse_top/pins/east.csv
set port_buffer sg13g2_buf_4
set clock_ports {clk reg_clk}       ;# buffered by the clock tree
set held_ports {scan_en test_mode}
# The capture bus crosses each row of lanes in the channel on two vertical layers, and on TopMetal1 over the
# corridor bands on both sides of it.
set channel_pin_layers {Metal2 Metal4}
set band_pin_layer TopMetal1
set band_pin_pitch 9.12             ;# every fourth TopMetal1 track
set band_pin_clearance 2.0          ;# from the lane's edge beside the channel
set band_bits 32                    ;# bits on each band, so 64 on TopMetal1 and 80 in the channel

# MODULE REGIONS
# Boxes of the spine by the west edge, the centre line or the east edge, as wide as their cells need at the given
# density. The memory stream's skid buffer, with the gates that feed only it, stays by its pins on the west, so that
# the data bound for the eastern lanes crosses the spine after it. The copies of the head's valid register stay
# free, so that each can go beside the capture registers that it enables.
set module_regions {
    memory  {u_feed.skid_* u_feed.head_data_q* u_feed.head_valid_q* u_feed.mem_ready_q*} west 0.50
}
# Registers on the pins of the lanes of one side stand in a box about those pins. Each lane's record registers
# stay on its own side of the channel, so a record crosses the spine's centre once, on its way to the merge's
# buffers. The segment registers of the western lanes take one copy of the segment across, not one for each lane.
set pin_regions {
    records_west  {u_lane0/rec_* u_lane2/rec_*}         0.50
    records_east  {u_lane1/rec_* u_lane3/rec_*}         0.50
    segments_west {u_lane0/cap_seg* u_lane2/cap_seg*}   0.50
}

# CAPTURE BUS
# Each bit keeps its own column or slot through the spine, so that no bit crosses another.
set capture_pitch 4.32              ;# nine sites, a port buffer and a gap
set capture_flop_rows 5             ;# the channel's bits share a row of stages every fifth bit

# POWER GRID
set rail_width 0.44
set spine_strap_layer TopMetal1
set spine_strap_width 4.0
set spine_strap_spacing 10.0        ;# within the pair on the channel's centre line, which fits the channel
set lane_strap_width 6.0            ;# in the gaps that the lane's own TopMetal1 straps leave
set lane_strap_clearance 4.0        ;# least gap to a lane strap on either side
set band_strap_width 2.2            ;# in the spine between the bus bits' columns, clear of their wires
set band_strap_step 4               ;# every fourth gap between columns
set top_strap_layer TopMetal2
set top_strap_width 10.0
set top_strap_pitch 60.0
set top_strap_spacing 20.0
set edge_strap_width 20.0
set edge_strap_spacing 6.0          ;# over 5 um, since both straps are wider than 5 um (TM2.bR)
set edge_strap_inset 20.0           ;# from the die edge to the outer edge strap, room for the inner rail's tap pad
set wide_spacing 5.0                ;# least gap beside TopMetal2 over 5 um wide on a long parallel run (TM2.bR)

# TAPS
# Supply enters where the chip's core rings cross the north and south edges. Each tap has a pin of each rail.
set taps {
    0.1 north
    0.3 south
    0.5 north
    0.7 south
    0.9 north
}
set tap_pin_width 12.0
set tap_pin_gap 8.0
set tap_pad_depth 14.0              ;# the inner rail's pad between the die edge and the outer strap
# Each landing carries at least 40 mA at 70% of the technology's current limits: 7 mA a TopVia2 cut,
# 10.5 mA/um on TopMetal1 and 11.2 mA/um on TopMetal2.
set tap_least_cuts 6                ;# TopVia2 cuts under each pad
set tap_least_strap 3.9             ;# TopMetal1 on each way out of a tap
set tap_least_width 3.6             ;# TopMetal2 on each way out of a tap

# SCAN
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_2
set scan_band 20.0
set top_chains {
    16 clk
    17 clk
    18 reg_clk
}
# No chain may end on the first stage of a synchroniser.
set first_stages {*u_req_sync.stage1_q* *u_ack_sync.stage1_q* u_rst_core.stage1_q* u_rst_reg.stage1_q*}

# PLACEMENT
set macro_orientations {R0 MY MX R180}
set place_density 0.60
set place_seed 1
set place_setup_margin 0.1          ;# ns, for the wires that global routing will add

# CLOCK TREE
set clock_leaf_fanout 8             ;# the library's fanout limit binds clocks too
set clock_max_skew 0.25             ;# port registers within 300 ps of the mean arrival
set clock_sink_slew 0.15            ;# typical limit at clock pins, aimed at the slow corner
set clock_tree_slew 0.11            ;# on every pin of the tree, routed wires add a quarter to the estimate
set clock_wire_length 300           ;# um, the longest way between two cells of the tree, over the 4 mm spine

# CLOCK RULE
# Clock trunks route at twice the layers' spacing, so that a later metal change cannot take the tracks beside
# them. A trunk is a clock net that drives only the cells named here. The net into a lane's clock pin counts
# as a trunk, since the lane's own tree starts behind it, and a net that reaches a flop is a leaf.
set clock_rule clock_trunk_spacing
set clock_rule_spacing 2
set clock_rule_loads {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* dse_lane}

# REPAIR
set setup_margin 0.05
set hold_margin 0.08
set slew_margin 25                  ;# percent of each slew limit, for sign-off's own extraction of long wires
set cap_margin 10                   ;# percent of each load limit, likewise
set clock_slew_aim 0.13             ;# ns at the slow corner, under the constraints' 0.15 on clock pins

# ROUTING
# Signals route up to TopMetal1, and TopMetal2 holds the supply alone.
set signal_layers Metal2-TopMetal1
# The spine's rows carry every net between east and west on Metal3 and Metal5, and the upright layers lose their
# tracks under the strap pairs, so no layer keeps tracks back from global routing.
set route_adjustments {}
# The channel's mouth is the narrowest point of the spine's rows, which every net between east and west crosses.
# The regions by the lanes' pins and the capture bus plan keep its crossings within its tracks, so the global
# route must close there with none over.
set route_overflow_allowance 0
set antenna_cell sg13g2_antennanp
set antenna_margin 30               ;# percent below the ratios, for the parts of nets that the lanes hide
set antenna_rounds 3                ;# repairs on the detailed routes, each with a route of its own
set route_rounds 3                  ;# further routes from the wires that a route leaves with markers
set eco_rounds 2                    ;# repairs on extracted wires, each with a route of its own
# Flat timing over both levels reads hold at the top's input registers up to 40 ps lower than the routed top's
# own extraction does. The routed top is therefore repaired wherever it keeps less than the lane's 0.1 ns plus
# that gap, and the repair leaves 10 ps more, so that its new wires do not start another round.
# The flow's extraction now reads the top within about 50 ps of sign-off's, but the detailed route costs the
# merge's record select paths up to 0.4 ns against the global route's estimate. The routed top is therefore
# repaired wherever setup keeps less than 0.1 ns, and the repair leaves 0.15 ns.
set eco_setup_floor 0.10            ;# ns of setup slack under which the routed top is repaired again
set eco_setup_margin 0.15           ;# ns of setup slack that the repair of the routed top leaves
set eco_hold_floor 0.14             ;# ns of hold slack under which the routed top is repaired again
set eco_hold_margin 0.15            ;# ns of hold slack that the repair of the routed top leaves
# Decaps take the rows first for their Activ and Metal1, which the kit's density rules need. They go in before
# every detailed route, so that the router keeps its wires clear of their Metal1 (M1.b).
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_spread {slow 1.12 typ 1.0 fast 0.88}   ;# capacitance of each corner's extraction over nominal

# LAYOUT
# The edge and tap cells of the SRAMs inside the lane's layout hold no shapes of their own.
set empty_cells {RM_IHPSG13_[12]P_BITKIT_.*}

# SPARE CELLS
# Groups are made after the first placement, most of them spread evenly along the spine and the rest beside the
# modules named here, with the clock of that module's registers. Each group lies on two rows. Its 23 low pins
# share three tielo cells (8, 8 and 7 pins), since the library's fanout limit is 8, and the flop's reset takes
# the tiehi.
set spare_groups 40
set spare_clock clk
set spare_beside {
    u_merge  6 clk
    u_config 4 clk
    u_feed   4 clk
    u_regs   2 reg_clk
}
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
    keepout 3.78
    reach 200.0
}

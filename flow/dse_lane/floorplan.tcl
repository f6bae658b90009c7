source flow/dse_lane/setup.tcl
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# OUTLINE
# The core is the released one, since the top's die, pins and channels are built around the lane's outline. The
# netlist must start at the planned utilization in it, to the nearest percent. One further row or column of sites
# (the step at which a derived core would grow) would take the partition over its outline goal, so area beyond
# that is taken back in the netlist and never given to the core.
set core_width 1977.60
set core_height 1171.80
lassign [design_areas $plain_flop $scan_flop] cell_area macro_area
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f%% of the %.2f x %.2f um core" \
    [expr {100.0 * $start_utilization}] $core_width $core_height]
if {round(100.0 * $start_utilization) != round(100.0 * $utilization)} {
    error [format "floorplan: the netlist starts at %.2f%%, not %.0f%%" [expr {100.0 * $start_utilization}] \
        [expr {100.0 * $utilization}]]
}
lassign $core_margin margin_x margin_y

# BANK SIZES
set bank_master [[ord::get_db] findMaster $transition_bank]
set capture_master [[ord::get_db] findMaster $capture_bank]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]

make_outline $core_width $core_height $core_margin CoreSite
make_block_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

set west $margin_x
set east [expr {$margin_x + $core_width}]
set south $margin_y
set north [expr {$margin_y + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

# TRANSITION BANKS
# Row one lies against the north edge with its pins facing south. Row two is mirrored so that its pins face north,
# across the channel that holds the loop logic of all four banks.
set banks [macros_of $transition_bank]
set bank_gap [expr {$core_width - $corridor_width - 2 * $bank_width}]
set row_one [expr {$north - $bank_height}]
set row_two [expr {$row_one - $bank_channel - $bank_height}]
place_bank [lindex $banks 0] $west $row_one R0
place_bank [lindex $banks 1] [expr {$west + $bank_width + $bank_gap}] $row_one R0
place_bank [lindex $banks 2] $west $row_two MX
place_bank [lindex $banks 3] [expr {$west + $bank_width + $bank_gap}] $row_two MX

# CAPTURE BANK
# The capture bank sits in the south band under the middle of the bank rows, pins facing north to the classifiers.
set capture [lindex [macros_of $capture_bank] 0]
place_bank $capture [expr {$west + (2 * $bank_width + $bank_gap - $capture_width) / 2}] [expr {$south + $capture_lift}] MX

# HALOS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gap in row one leads nowhere, so it takes no cells. The gap in row two is the short way round that row
# for the classifiers' and records' wires, so it takes only a few cells.
lassign [macro_box [lindex $banks 0]] x1 y1 x2 y2
lassign [macro_box [lindex $banks 1]] x3 y3 x4 y4
add_placement_blockage [list $x2 $y1 $x3 $north] 1.0
lassign [macro_box [lindex $banks 2]] x1 y1 x2 y2
lassign [macro_box [lindex $banks 3]] x3 y3 x4 y4
add_placement_blockage [list $x2 $y1 $x3 $y2] $bank_gap_density

# PINS
# Each pin keeps the place, layer and size that the committed pin table gives it, within its group.
set pin_count [place_table_pins $pin_table]
set pin_expected [llength [get_ports [concat {*}[lmap {name patterns from to} $pin_groups {set patterns}]]]]
if {$pin_count != $pin_expected} {
    error "floorplan: the pin table places $pin_count pins of $pin_expected"
}
puts "pins: $pin_count pins at the places of the committed pin table"

# SCAN FLOPS
scan_swap $plain_flop $scan_flop $scan_enable

# POWER GRID
# Straps come in pairs, the ground strap half a pitch after the supply strap, and the last pair stops short of
# the corridor, where the parent's bus crosses on the same layer.
set strap_count [expr {int(floor(($core_width - $corridor_width - $strap_offset - $strap_pitch / 2.0 - $strap_width) / $strap_pitch)) + 1}]
set band_strap_layer $corridor_strap_layer
set band_strap_width $corridor_strap_width
set band_strap_pitch $corridor_strap_pitch
set band_strap_offset [expr {$core_width - $corridor_width + $corridor_strap_pitch / 4.0}]
set band_strap_count [expr {int(floor($corridor_width / $corridor_strap_pitch))}]
set macro_pattern {RM_IHPSG13_.*}
source flow/lib/power.tcl

# CHECKS
check_macros $macro_orientations
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

source $::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dse_top/procs.tcl

# OUTLINE
# The lane's abstract gives its outline. The die is two lanes and the channel wide, and its height at 1.6:1
# leaves the spine, which is rounded to whole rows.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
lassign $core_margin margin_x margin_y
set core_width [expr {2 * $lane_width + $channel_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set spine_height [expr {round(($die_width / $block_aspect - 2 * $margin_y - 2 * $lane_height) / 3.78) * 3.78}]
if {$spine_height < $spine_least || $spine_height > $spine_most} {
    error "floorplan: a spine of [format %.2f $spine_height] um is out of bounds for lanes of $lane_width x $lane_height um"
}
set core_height [snap_up [expr {2 * $lane_height + $spine_height}] 3.78]

make_outline $core_width $core_height $core_margin CoreSite
make_block_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

set west $margin_x
set east [expr {$margin_x + $core_width}]
set south $margin_y
set north [expr {$margin_y + $core_height}]
set spine_south [expr {$south + $lane_height}]
set spine_north [expr {$north - $lane_height}]
set channel_west [expr {$west + $lane_width}]
set channel_east [expr {$channel_west + $channel_width}]
set centre [expr {($channel_west + $channel_east) / 2.0}]
puts [format "floorplan: lanes %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), spine %.2f um, channel %.2f um" \
    $lane_width $lane_height $core_width $core_height $die_width [expr {$core_height + 2 * $margin_y}] \
    [expr {$die_width / ($core_height + 2 * $margin_y)}] $spine_height $channel_width]

# LANES
foreach {name row side orientation} $lane_places {
    set x [expr {$side eq "west" ? $west : $channel_east}]
    set y [expr {$row eq "south" ? $south : $spine_north}]
    place_bank [[ord::get_db_block] findInst $name] $x $y $orientation
}

# Each lane routes Metal1 to Metal5 for itself, so the top routes over the lanes on TopMetal1 alone. An abstract
# may show lower layers open in places, so they are closed here too, all but a strip along the pin edge.
set pin_access 2.0
foreach {name row side orientation} $lane_places {
    lassign [macro_box [[ord::get_db_block] findInst $name]] x1 y1 x2 y2
    if {$row eq "north"} {
        set y1 [expr {$y1 + $pin_access}]
    } else {
        set y2 [expr {$y2 - $pin_access}]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]
    }
}

# The spine keeps its rows, one row and two sites clear of the lanes.
cut_rows -halo_width_x 0.96 -halo_width_y 3.78

# The channel between each row of lanes holds no rows. Cells there would draw wires into the channel's mouths,
# where the capture bus turns into the spine and every net that crosses the spine passes by, so all of the
# channel's tracks are left to the capture bus, which needs no repeater over the height of a lane.
set channel_rows 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] x1 y1 x2 y2
    if {$x1 >= $channel_west - 1.0 && $x2 <= $channel_east + 1.0} {
        odb::dbRow_destroy $row
        incr channel_rows
    }
}
puts "floorplan: $channel_rows rows taken out of the channel"

# CAPTURE BUS PINS
# Bit order runs west to east: the west band, the channel, then the east band. Each bit enters and leaves at the
# same x, so that it runs straight through both rows of lanes.
set channel_bits [expr {144 - 2 * $band_bits}]
set places {}
set band_west [track_positions $band_pin_layer [expr {$channel_west - $corridor_width}] [expr {$channel_west - $band_pin_clearance}] $band_pin_pitch]
foreach x [lrange $band_west end-[expr {$band_bits - 1}] end] {
    lappend places $band_pin_layer $x
}
# Channel bits keep off the tracks under the channel's supply straps, whose vias reach down to the rails.
set per_layer [expr {$channel_bits / [llength $channel_pin_layers]}]
set strap_edge [expr {$spine_strap_spacing / 2.0}]
set covered [list [expr {$centre - $strap_edge - $spine_strap_width - 0.5}] [expr {$centre - $strap_edge + 0.5}] \
    [expr {$centre + $strap_edge - 0.5}] [expr {$centre + $strap_edge + $spine_strap_width + 0.5}]]
lassign $covered low_west high_west low_east high_east
set free {}
foreach x [track_positions [lindex $channel_pin_layers 0] [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}] 0.0] {
    if {!($x > $low_west && $x < $high_west) && !($x > $low_east && $x < $high_east)} {
        lappend free $x
    }
}
if {[llength $free] < $per_layer} {
    error "floorplan: the channel has [llength $free] free columns for $per_layer bits a layer"
}
set columns {}
for {set index 0} {$index < $per_layer} {incr index} {
    lappend columns [lindex $free [expr {round($index * ([llength $free] - 1) / double($per_layer - 1))}]]
}
foreach x $columns {
    foreach layer $channel_pin_layers {
        lappend places $layer $x
    }
}
set band_east [track_positions $band_pin_layer [expr {$channel_east + $band_pin_clearance}] [expr {$channel_east + $corridor_width}] $band_pin_pitch]
foreach x [lrange $band_east 0 [expr {$band_bits - 1}]] {
    lappend places $band_pin_layer $x
}
if {[llength $places] != 288} {
    error "floorplan: [expr {[llength $places] / 2}] places for the 144 capture bus bits"
}
set die_top [expr {$north + $margin_y}]
# Each pin is moved onto the die edge, which place_pin would otherwise report pin by pin.
suppress_message PPL 70
set bit 0
foreach {layer x} $places {
    place_pin -pin_name "pass_in\[$bit\]" -layer $layer -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name "pass_out\[$bit\]" -layer $layer -location [list $x 0.0] -force_to_die_boundary
    incr bit
}
puts "pins: pass_in and pass_out, 144 each, [llength $columns] columns in the channel on $channel_pin_layers, $band_bits bits on $band_pin_layer over each band"

# SIDE PINS
# The released block fixed the side pins' places, which the pin placer would choose anew for every netlist, so
# each pin takes the height and layer that the committed pin table gives it.
set side_count 0
foreach {table edge_x} [list $west_pin_table 0.0 $east_pin_table $die_width] {
    set stream [open $table]
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
            continue
        }
        lassign [split $line ","] pin bus bit y layer width depth
        place_pin -pin_name $pin -layer $layer -location [list $edge_x $y] -pin_size [list $depth $width] \
            -force_to_die_boundary
        incr side_count
    }
    close $stream
}
set side_expected [llength [port_names [concat $west_pins $east_pins]]]
if {$side_count != $side_expected} {
    error "floorplan: the pin tables place $side_count side pins of $side_expected"
}
puts "pins: $side_count side pins at the places of the committed pin tables"

# SCAN FLOPS
scan_swap $plain_flop $scan_flop $scan_enable

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Clock ports get theirs from the clock tree, and the top's
# own scan inputs from the chains, which are stitched after placement.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The test controls are held by case analysis, which buffer_ports passes over, so each gets its buffer here.
# Repairs would size the port buffers down to the few loads inside, so they are kept as they are.
foreach port $held_ports {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch [port_buffers [list $port_buffer]]

# Each capture bus bit runs from its pin across a row of lanes, on TopMetal1 over a corridor band or on Metal2 or
# Metal4 in the channel, to its port buffer in the spine. No row lies on that way, so these nets keep the port
# buffer as their only cell.
set_dont_touch [get_nets -of_objects [get_ports {pass_in[*] pass_out[*]}]]

# CAPTURE BUS CELLS
# The cells are fixed, so the placer fills the rows around them.
set diode_width [microns [[[ord::get_db] findMaster $antenna_cell] getWidth]]
place_capture_bus $band_pin_layer $channel_west $centre $capture_pitch $capture_flop_rows $spine_south $spine_north \
    $diode_width

# MODULE REGIONS
# After the swap, which makes each flop anew, and after the port buffers, which join their registers' regions.
# Regions by the lanes' pins come first, so that a module's region leaves their registers to them.
set region_bounds [list $west [expr {$spine_south + 3.78}] $east [expr {$spine_north - 3.78}] $centre]
foreach {name pins density} $pin_regions {
    lassign [pin_registers $pins] members pins_x
    add_module_region $name $members $pins_x $density $region_bounds
}
foreach {name patterns anchor density} $module_regions {
    add_module_region $name [named_registers $patterns] $anchor $density $region_bounds
}

# POWER GRID
source flow/dse_top/power.tcl

# CHECKS
check_macros $macro_orientations
check_wide_spacing $top_strap_layer 5.0 $wide_spacing 50.0
check_supplies [list $power_net $ground_net] 0

# RESULTS
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

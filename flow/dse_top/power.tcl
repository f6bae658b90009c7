# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TOPMETAL2 STRAPS
# A wide pair along each of the north and south edges collects the taps. The south pair has ground outside and
# the north pair supply outside, so one stripe set at the height of the die draws both. Stripe offsets locate the
# centre line of the first strap.
set die_height [expr {$north + $margin_y}]
set edge_pair [expr {2 * $edge_strap_width + $edge_strap_spacing}]
set edge_first [expr {$edge_strap_inset + $edge_strap_width / 2.0}]
set edge_pitch [expr {$die_height - 2 * $edge_strap_inset - $edge_pair}]

# Plain straps of both rails fill the height between the pairs, with the TM2.bR gap to the pairs kept. One lies on
# the spine's centre line, so that the lanes' edges fall between straps.
set plain_step [expr {$top_strap_pitch / 2.0}]
set plain_low [expr {$edge_strap_inset + $edge_pair + $wide_spacing + $top_strap_width / 2.0}]
set plain_high [expr {$die_height - $edge_strap_inset - $edge_pair - $wide_spacing - $top_strap_width / 2.0}]
set spine_middle [expr {($spine_south + $spine_north) / 2.0}]
set plain_first [expr {$plain_low + fmod($spine_middle - $plain_low, $plain_step)}]
set plain_count [expr {int(floor((($plain_high - $plain_first) / $plain_step + 1) / 2))}]
foreach boundary [list $spine_south $spine_north] {
    set offset [expr {fmod($boundary - $plain_first, $plain_step)}]
    if {$offset < $top_strap_width / 2.0 || $offset > $plain_step - $top_strap_width / 2.0} {
        puts "power: a plain TopMetal2 strap lies across the lanes' edge at y = $boundary"
    }
}

# TOPMETAL1 COLUMNS
# The lane's supply pins are its own TopMetal1 straps. The top adds one strap in the middle of each gap between
# what the lane holds on that layer, for north-south current, and none over the corridor band, which the lane
# leaves free of straps.
set columns [occupied_columns $lane_master $spine_strap_layer]
set centres {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap >= $lane_strap_width + 2 * $lane_strap_clearance} {
        lappend centres [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    }
}
if {[llength $centres] < 2} {
    error "power: the lane's [llength $columns] columns on $spine_strap_layer leave no gaps for the top's straps"
}
set period [expr {[lindex $centres 1] - [lindex $centres 0]}]
foreach earlier [lrange $centres 0 end-1] later [lrange $centres 1 end] {
    if {abs($later - $earlier - $period) > 0.01} {
        error "power: the gaps between the lane's columns on $spine_strap_layer are not evenly spaced ($earlier, $later)"
    }
}

# The mirrored lanes on the east see the same gaps from their other side. A stripe set holds a strap of each
# rail, so an odd count of gaps ends on a supply strap alone. Offsets locate the centre line of the first strap.
set west_offset [lindex $centres 0]
set east_offset [expr {$lane_width - [lindex $centres end]}]

# CORE GRID
# The spine takes the same columns as the lanes, so that each column runs from the north edge straps to the south
# ones and feeds the spine from both. One pair stands on the channel's centre line.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_column_stripes core $spine_strap_layer $lane_strap_width $period [llength $centres] $power_net $west_offset
add_column_stripes core $spine_strap_layer $lane_strap_width $period [llength $centres] $power_net \
    [expr {$channel_east - $west + $east_offset}]
add_pdn_stripe -grid core -layer $spine_strap_layer -width $spine_strap_width -spacing $spine_strap_spacing \
    -pitch [expr {2 * ($spine_strap_width + $spine_strap_spacing)}] -number_of_straps 1 -extend_to_boundary \
    -offset [expr {$centre - ($spine_strap_spacing + $spine_strap_width) / 2.0 - $west}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $edge_strap_width -spacing $edge_strap_spacing \
    -pitch $edge_pitch -offset [expr {$edge_first - $south}] -number_of_straps 2 \
    -starts_with GROUND
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset [expr {$plain_first - $south}] -number_of_straps $plain_count \
    -starts_with GROUND

# The columns leave out the corridor bands, so the capture bus's cells in the spine under the bands would send
# their current along the rails to the channel's pair. Straps of the spine alone stand there in every fourth gap
# between the bus bits' columns.
foreach {first count} [band_strap_places $band_pin_layer $centre $band_strap_step] {
    add_pdn_stripe -grid core -layer $spine_strap_layer -width $band_strap_width -offset [expr {$first - $west}] \
        -pitch [expr {2 * $band_strap_step * $band_pin_pitch}] \
        -spacing [expr {$band_strap_step * $band_pin_pitch - $band_strap_width}] -number_of_straps [expr {$count / 2}]
}
add_pdn_connect -grid core -layers [list Metal1 $spine_strap_layer]
add_pdn_connect -grid core -layers [list $spine_strap_layer $top_strap_layer]

# LANE GRIDS
foreach {grid side offset} [list lanes_west west $west_offset lanes_east east $east_offset] {
    set names [lmap {name row lane_side orientation} $lane_places { if {$lane_side ne $side} continue; format {^%s$} $name }]
    define_pdn_grid -name $grid -macro -instances $names -grid_over_boundary -starts_with POWER
    add_column_stripes $grid $spine_strap_layer $lane_strap_width $period [llength $centres] $power_net $offset
    add_pdn_connect -grid $grid -layers [list $spine_strap_layer $top_strap_layer]
}
puts [format "power: %d TopMetal1 columns over each lane and the spine, %.1f um apart; %d plain TopMetal2 pairs from y = %.2f um; edge pairs %.1f um in" \
    [llength $centres] $period $plain_count $plain_first $edge_strap_inset]

# The taps below are the only supply pins.
pdngen -dont_add_pins

# Each grid ends its straps at its last via, which leaves every column cut short on both sides of the spine.
# The pieces of a column are joined again where they lie one above the other.
set joints [join_columns [list $power_net $ground_net] $spine_strap_layer $lane_strap_width]
puts "power: $joints joints close the columns across the spine"

# TAPS
# The outer rail's pin runs from the die edge into its edge strap. The inner rail's pin is a pad between the die
# edge and the outer strap, over the nearest TopMetal1 strap of its rail that passes under both edge straps, and
# TopVia2 cuts join the two, so the inner rail's current reaches its strap on TopMetal1.
set die_width [expr {$east + $margin_x}]
set block [ord::get_db_block]
foreach {fraction edge} $taps {
    # Rounded to 0.1 um, so that the pins' edges lie on the manufacturing grid.
    set x [expr {round($die_width * $fraction / 0.1) * 0.1}]
    set edge_boxes {}
    foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
        foreach box [supply_boxes $net $top_strap_layer] {
            lassign $box x1 y1 x2 y2
            if {abs($y2 - $y1 - $edge_strap_width) < 0.01} {
                set distance [expr {$edge eq "north" ? $die_height - $y2 : $y1}]
                lappend edge_boxes [list $distance $net $box]
            }
        }
    }
    lassign [lsort -real -index 0 $edge_boxes] outer inner
    lassign $outer - outer_net outer_box
    lassign $inner - inner_net inner_box
    lassign $inner_box - inner_low - inner_high

    # The inner rail's strap
    set candidates {}
    foreach box [supply_boxes $inner_net $spine_strap_layer] {
        lassign $box x1 y1 x2 y2
        if {$y1 <= $inner_low && $y2 >= $inner_high} {
            lappend candidates [list [expr {abs(($x1 + $x2) / 2.0 - $x)}] $box]
        }
    }
    if {![llength $candidates]} {
        error "power: no [$inner_net getName] strap on $spine_strap_layer under the $edge edge strap near x = $x"
    }
    lassign [lindex [lsort -real -index 0 $candidates] 0 1] strap_x1 strap_y1 strap_x2 strap_y2
    set strap_centre [expr {($strap_x1 + $strap_x2) / 2.0}]
    set pin_width [expr {max($tap_pin_width, $strap_x2 - $strap_x1)}]

    # Pins
    set outer_centre $x
    if {abs($strap_centre - $x) < $pin_width + $tap_pin_gap} {
        set outer_centre [expr {$strap_centre + ($strap_centre >= $x ? -1 : 1) * ($pin_width + $tap_pin_gap)}]
    }
    if {$edge eq "north"} {
        set outer_y [list [lindex $outer_box 1] $die_height]
        set pad_y [list [expr {$die_height - $tap_pad_depth}] $die_height]
        set reach [list [expr {min($strap_y2, $die_height - $tap_pad_depth)}] $die_height]
    } else {
        set outer_y [list 0.0 [lindex $outer_box 3]]
        set pad_y [list 0.0 $tap_pad_depth]
        set reach [list 0.0 [expr {max($strap_y1, $tap_pad_depth)}]]
    }
    set outer_pin [list [expr {$outer_centre - $pin_width / 2.0}] [lindex $outer_y 0] [expr {$outer_centre + $pin_width / 2.0}] [lindex $outer_y 1]]
    set inner_pin [list [expr {$strap_centre - $pin_width / 2.0}] [lindex $pad_y 0] [expr {$strap_centre + $pin_width / 2.0}] [lindex $pad_y 1]]
    add_supply_pin $outer_net $top_strap_layer $outer_pin
    add_supply_pin $inner_net $top_strap_layer $inner_pin

    # The strap runs on to the die edge under the pad, and the cuts fill their overlap.
    add_supply_box $inner_net $spine_strap_layer [list $strap_x1 [lindex $reach 0] $strap_x2 [lindex $reach 1]]
    set cuts [add_via_array $inner_net TopVia2 [list $strap_x1 [lindex $pad_y 0] $strap_x2 [lindex $pad_y 1]]]

    set strap_width [expr {$strap_x2 - $strap_x1}]
    puts [format "tap %.1f %s at x = %.2f: %s pin %.1f um wide into the outer strap; %s pad %.1f x %.1f um on a %.1f um %s strap at x = %.2f, %d TopVia2 cuts" \
        $fraction $edge $x [$outer_net getName] $pin_width [$inner_net getName] $pin_width $tap_pad_depth $strap_width \
        $spine_strap_layer $strap_centre $cuts]
    set pad_least [expr {min($pin_width, $tap_pad_depth)}]
    if {$cuts < $tap_least_cuts || $strap_width < $tap_least_strap || $pad_least < $tap_least_width} {
        error "power: the tap at $fraction on the $edge edge is too small for its current"
    }
}

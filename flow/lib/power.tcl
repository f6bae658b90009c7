# SUPPLY NETS
# The SRAMs bring their periphery (VDD!) and array (VDDARRAY!) supplies apart, and both go on the core supply.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The vertical straps are the block's supply pins, which the parent joins from the layer above.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $strap_count -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Where the block keeps its top straps out of a band, rails that macros cut off from the straps are joined to
# the rest through a few straps on a lower layer inside the band.
if {$band_strap_count > 0} {
    add_pdn_stripe -grid core -layer $band_strap_layer -width $band_strap_width -pitch $band_strap_pitch \
        -offset $band_strap_offset -number_of_straps $band_strap_count
    add_pdn_connect -grid core -layers [list Metal1 $band_strap_layer]
}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so horizontal straps above them cross every pin.
define_pdn_grid -name banks -macro -cells $macro_pattern -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid banks -layer $bank_strap_layer -width $bank_strap_width -pitch $bank_strap_pitch \
    -offset $bank_strap_offset
add_pdn_connect -grid banks -layers [list Metal4 $bank_strap_layer]
add_pdn_connect -grid banks -layers [list $bank_strap_layer $strap_layer]

pdngen

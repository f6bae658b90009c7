# PINS
# Pins on the south edge at the places, layers and sizes of a pin table (x in um, as make pin-order writes it).
proc place_table_pins {table} {
    set count 0
    set stream [open $table]
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
            continue
        }
        lassign [split $line ","] pin bus bit x layer width depth
        place_pin -pin_name $pin -layer $layer -location [list $x 0.0] -pin_size [list $width $depth] \
            -force_to_die_boundary
        incr count
    }
    close $stream
    return $count
}

# LIBRARIES AND LAYOUT
# Every corner is loaded, so that the constraints pick the reference register nearest the mean clock arrival at
# all of them, as sign-off does.
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
    foreach lib $::env(SDC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SDC_DATABASE)
foreach corner $::env(SDC_CORNERS) {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)
write_sdc -no_timestamp $::env(SDC_FILE)

# SLACK
# The check of the written file reads it in a fresh session and must find the same slack at the fast corner.
set corner fast
set stream [open $::env(SDC_SLACK) w]
puts $stream "setup [format %.4f [worst_slack -max -scene $corner]]"
puts $stream "hold [format %.4f [worst_slack -min -scene $corner]]"
close $stream

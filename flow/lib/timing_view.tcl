source $::env(BLOCK_SETUP)
set_thread_count $::env(THREADS)

# LIBRARIES
# Only the view's own corner is loaded. With several corners in one session, every view gets the slow corner's
# clock-to-output, which hides hold at the parent.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# CONSTRAINTS
# The view's copy of the constraints has no driving cells, since a driver on the clock port would enter every arc.
if {$::env(VIEW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_RC)

# PARASITICS
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# MODEL
report_checks -path_delay min_max -format end -digits 3
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_FILE)

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and aims at the slew of
# -max_sink_slew at the clock pins. Non-default rules stay off, since repair after the tree can stop on them.
proc build_clock_tree {leaf_fanout max_skew sink_slew} {
    clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $max_skew -max_sink_slew $sink_slew \
        -apply_ndr none
}

# DESIGN RULES
# Nets of ports under case analysis, the scan enable among them, are buffered too.
proc repair_design_rules {} {
    repair_design -case_ports
}

# ROUTER CHECKS
# The router's own check of the wires as they stand, counted from its report.
proc router_violations {file} {
    detailed_route -check_only -output_drc $file
    set stream [open $file]
    set count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $count
}

# Opens, dead ends and rings, by metal alone.
proc wiring_faults {} {
    check_wiring
}

# GDS
# Cells and macros come in as their own layouts. Cells that hold no shapes of their own match empty_cells.
proc write_layout_gds {tech cells empty_cells file} {
    write_gds -tech $tech -cells $cells -allow_empty $empty_cells $file
}

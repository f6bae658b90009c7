# DESIGN RULES
# As repair_design_rules, with part of each slew and load limit kept in hand, since sign-off extracts the wires
# again and reads a few pins slower than the flow does.
proc repair_design_margins {slew_margin cap_margin} {
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}

# CLOCK TREE
# As build_clock_tree, with the slew that the tree aims at on every pin of its own, below the constraints'
# limit by what routed wires add to the estimates, and the longest way between two of its cells.
proc build_top_clock_tree {leaf_fanout max_skew sink_slew tree_slew distance} {
    clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $max_skew -max_sink_slew $sink_slew \
        -max_slew $tree_slew -distance_between_buffers $distance -apply_ndr none
}

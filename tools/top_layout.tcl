# DESIGN RULES
# As repair_design_rules, with part of each slew and load limit kept in hand, since sign-off extracts the wires
# again and reads a few pins slower than the flow does.
proc repair_design_margins {slew_margin cap_margin} {
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}

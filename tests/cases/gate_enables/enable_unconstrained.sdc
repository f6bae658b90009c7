source constraints/dse_lane.sdc

# One rule gate's enable is cut from every path, so that it has no setup or hold check.
set_false_path -to [get_pins {u_classify.g_expression?0?.g_rule?0?.u_low_gate.u_cell/GATE}]

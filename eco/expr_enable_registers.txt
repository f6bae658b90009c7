# Registers whose next state the expression enable patch changes, by their RTL names. The ECO copies the
# fan-in of each from the synthesized patched netlist into the routed top.
u_config.expr_disable_q[3:0]
u_config.rdata_hold[3:0]
u_merge.match_valid_q
u_merge.match_data_q[31:0]
u_merge.skid_valid_q
u_merge.skid_data_q[31:0]

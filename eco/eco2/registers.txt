u_merge.match_stall_q
u_config.rdata_hold[1:0]    # ID revision byte
u_config.rdata_hold[3]      # STATUS MATCH_STALL

# ECO EQUIVALENCE
# The netlist that each level's ECO writes is proved equal to the routed netlist that the ECO started from, and
# the final layout waits for that proof. A repair of routed wires must never change function.
LANE_ECO_PROOF := $(LANE)/eco_equivalence.pass
TOP_ECO_PROOF := $(TOP)/eco_equivalence.pass

.PHONY: lane-eco-equivalence top-eco-equivalence
lane-eco-equivalence: $(LANE_ECO_PROOF)
top-eco-equivalence: $(TOP_ECO_PROOF)

$(LANE_ECO_PROOF): $(LANE)/8_eco.odb tools/equivalence_netlists.sh
	$(call logged,$(call prove_netlists_equal,dse_lane,$(LANE)/7_route.v,$(LANE)/8_eco.v,$(LANE)/eco_equivalence,$(STDCELL_SLOW_LIB) $(LANE_MACRO_LIBS),clk),$(LANE)/logs/eco_equivalence.log)
	@tail -n 1 $(LANE)/logs/eco_equivalence.log
	@touch $@

# The lanes are compared at their pins, from the slow view that the top's stages read.
$(TOP_ECO_PROOF): $(TOP)/8_eco.odb tools/equivalence_netlists.sh
	$(call logged,$(call prove_netlists_equal,dse_top,$(TOP)/7_route.v,$(TOP)/8_eco.v,$(TOP)/eco_equivalence,$(STDCELL_SLOW_LIB) $(TOP_LANE_VIEWS)/dse_lane_slow.lib,clk reg_clk),$(TOP)/logs/eco_equivalence.log)
	@tail -n 1 $(TOP)/logs/eco_equivalence.log
	@touch $@

$(LANE)/final/dse_lane.odb: $(LANE_ECO_PROOF)
$(TOP)/final/dse_top.odb: $(TOP_ECO_PROOF)

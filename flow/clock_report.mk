# CLOCK REPORT
# Insertion delay and skew of every clock at the lane alone and across both levels, one timing session for each
# level, mode and corner. The inputs are those of flat timing: the sign-off run's layout netlists and the
# parasitics that it extracted, the lane's under every lane instance.
CLOCK_REPORT := $(BUILD)/clock_report
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typ fast
CLOCK_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
CLOCK_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
CLOCK_LANE_SPEF_DIR ?= $(CHECK_LANE_SPEF_DIR)
CLOCK_TOP_SPEF_DIR ?= $(CHECK_TOP_SPEF_DIR)
CLOCK_TIMER ?= $(SIGNOFF_TIMER)
CLOCK_GATE_CELLS := sg13g2_slgcp_*
# The lane's clock step names the delay buffers that put the capture bank ahead of its read registers.
CLOCK_ADVANCE_BUFFERS := *advance_*

CLOCK_SPEF_slow := slow_1p08V_125C
CLOCK_SPEF_typ := typ_1p20V_25C
CLOCK_SPEF_fast := fast_1p32V_m40C

clock_lane_spef = $(CLOCK_LANE_SPEF_DIR)/$(CLOCK_SPEF_$(1)).spef
clock_top_spef = $(CLOCK_TOP_SPEF_DIR)/$(CLOCK_SPEF_$(1)).spef

# $(call clock_session,LEVEL,MODE,CORNER)
clock_session = CLOCK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(LANE_MACRO_LEFS)" CLOCK_LIBS="$(LANE_LIBS_$(3))" \
    CLOCK_NETLISTS="$(CLOCK_LANE_NETLIST) $(if $(call is_top,$(1)),$(CLOCK_TOP_NETLIST))" CLOCK_TOP=dse_$(1) \
    CLOCK_BLOCK_SPEFS="$(if $(call is_top,$(1)),$(foreach instance,$(LANE_INSTANCES),$(instance) $(call clock_lane_spef,$(3))))" \
    CLOCK_TOP_SPEF="$(if $(call is_top,$(1)),$(call clock_top_spef,$(3)),$(call clock_lane_spef,$(3)))" \
    CLOCK_SDC=$(if $(call is_top,$(1)),$(CHECK_TOP_SDC),$(CHECK_LANE_SDC)) CLOCK_OWN_GROUP=$(1) SIGNOFF_MODE=$(2) \
    CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)" CLOCK_MACRO_CELLS="$(LANE_MACROS)" \
    CLOCK_ADVANCE_BUFFERS="$(CLOCK_ADVANCE_BUFFERS)" \
    CLOCK_FIGURES=$(CLOCK_REPORT)/$(1)_$(2)_$(3).tsv \
    $(CLOCK_TIMER) scripts/clock/clock_report.tcl > $(CLOCK_REPORT)/$(1)_$(2)_$(3).log 2>&1 || \
    { tail -n 3 $(CLOCK_REPORT)/$(1)_$(2)_$(3).log; echo "clock report: $(1) $(2) $(3) failed"; };
clock_runs = $(foreach level,lane top,$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
    --run $(level):$(mode):$(corner):$(CLOCK_REPORT)/$(level)_$(mode)_$(corner).tsv)))

.PHONY: clock-report

clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@rm -f $(CLOCK_REPORT)/*.tsv $(CLOCK_REPORT)/*.log $(CLOCK_REPORT)/*.paths $(CLOCK_REPORT)/*.unannotated
	@echo "clock report: lane and top in $(CLOCK_MODES) at $(CLOCK_CORNERS)"
	@$(foreach level,lane top,$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	    $(call clock_session,$(level),$(mode),$(corner)))))
	python3 scripts/clock/clock_summary.py $(clock_runs) --lanes "$(LANE_INSTANCES)" --out $(CLOCK_REPORT)

# CLOCK TRUNKS
# The trunks' rule, wire, capacitance and the tracks that the rule takes in the top's spine and channel, read
# from each level's final DEF and its typical-corner parasitics from the flow's own extraction.
.PHONY: clock-trunks
clock-trunks: $(CLOCK_REPORT)/trunks_lane.txt $(CLOCK_REPORT)/trunks_top.txt

$(CLOCK_REPORT)/trunks_lane.txt: $(BUILD)/dse_lane/final/dse_lane.def $(BUILD)/dse_lane/views/dse_lane_typ.spef scripts/clock/trunk_wires.py
	@mkdir -p $(@D)
	python3 scripts/clock/trunk_wires.py --def $< --spef $(BUILD)/dse_lane/views/dse_lane_typ.spef --out $@

$(CLOCK_REPORT)/trunks_top.txt: $(BUILD)/dse_top/final/dse_top.def $(BUILD)/dse_top/final/parasitics/dse_top_typ.spef $(BUILD)/dse_lane/views/dse_lane.lef scripts/clock/trunk_wires.py
	@mkdir -p $(@D)
	python3 scripts/clock/trunk_wires.py --def $< --spef $(BUILD)/dse_top/final/parasitics/dse_top_typ.spef --lane-lef $(BUILD)/dse_lane/views/dse_lane.lef --out $@

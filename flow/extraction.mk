# EXTRACTION AGAINST SIGN-OFF
# A routed level is extracted again with the flow's present settings, and its worst setup endpoints are timed
# once on that SPEF and once on sign-off's own, in mode func at the slow corner, with the same netlist, libraries
# and constraints. GAP_BUILD names the build that holds the routed levels and their sign-off runs, for example a
# release's.
GAP_BUILD ?= $(BUILD)
GAP := $(BUILD)/extraction
GAP_THREADS := 4
GAP_ENDPOINTS := 100
GAP_LANE_VIEWS = $(GAP_BUILD)/dse_lane/views

GAP_INPUT_lane = $(GAP_BUILD)/dse_lane/final/dse_lane.odb
GAP_INPUT_top = $(GAP_BUILD)/dse_top/final/dse_top.odb
GAP_NETLIST_lane = $(GAP_BUILD)/dse_lane/final/dse_lane.v
GAP_NETLIST_top = $(GAP_BUILD)/dse_top/final/dse_top.v
GAP_SIGNOFF_SPEF_lane = $(GAP_BUILD)/signoff/dse_lane/parasitics/slow_1p08V_125C.spef
GAP_SIGNOFF_SPEF_top = $(GAP_BUILD)/signoff/dse_top/parasitics/slow_1p08V_125C.spef
GAP_SDC_lane := $(LANE_SDC)
GAP_SDC_top := $(TOP_SDC)

# The top reads each lane as a macro, with its abstract and timing views, as sign-off times it.
GAP_MACRO_LEFS_lane = $(LANE_MACRO_LEFS)
GAP_MACRO_LEFS_top = $(GAP_LANE_VIEWS)/dse_lane.lef
GAP_LIBS_lane_slow = $(LANE_LIBS_slow)
GAP_LIBS_lane_typ = $(LANE_LIBS_typ)
GAP_LIBS_lane_fast = $(LANE_LIBS_fast)
GAP_LIBS_top_slow = $(STDCELL_SLOW_LIB) $(GAP_LANE_VIEWS)/dse_lane_slow.lib
GAP_LIBS_top_typ = $(STDCELL_TYP_LIB) $(GAP_LANE_VIEWS)/dse_lane_typ.lib
GAP_LIBS_top_fast = $(STDCELL_FAST_LIB) $(GAP_LANE_VIEWS)/dse_lane_fast.lib

# $(call gap_timing,LEVEL,SPEF,SLACKS)
gap_timing = GAP_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(GAP_MACRO_LEFS_$(1))" GAP_LIBS="$(GAP_LIBS_$(1)_slow)" \
    GAP_NETLIST=$(GAP_NETLIST_$(1)) GAP_TOP=dse_$(1) GAP_SDC=$(GAP_SDC_$(1)) GAP_SPEF=$(2) GAP_SLACKS=$(3) \
    SIGNOFF_MODE=func openroad -no_splash -threads $(GAP_THREADS) -exit scripts/timing/endpoint_slack.tcl

.PHONY: extraction-gap extraction-gap-lane extraction-gap-top
extraction-gap: extraction-gap-lane extraction-gap-top
extraction-gap-lane extraction-gap-top: THREADS := $(GAP_THREADS)

extraction-gap-lane extraction-gap-top: extraction-gap-%:
	@rm -rf $(GAP)/$*
	@mkdir -p $(GAP)/$*
	$(call logged,DESIGN=dse_$* BLOCK_SETUP=flow/dse_$*/setup.tcl SDC_FILE=$(GAP_SDC_$*) THREADS=$(GAP_THREADS) \
	    MACRO_LEFS="$(GAP_MACRO_LEFS_$*)" FLOW_CORNERS="slow typ fast" CORNER_LIBS_slow="$(GAP_LIBS_$*_slow)" \
	    CORNER_LIBS_typ="$(GAP_LIBS_$*_typ)" CORNER_LIBS_fast="$(GAP_LIBS_$*_fast)" FLOW_INPUT=$(GAP_INPUT_$*) \
	    GAP_DIR=$(GAP)/$* $(PLACE_AND_ROUTE) scripts/timing/flow_extraction.tcl,$(GAP)/$*/extraction.log)
	$(call logged,$(call gap_timing,$*,$(GAP)/$*/flow_slow.spef,$(GAP)/$*/flow.tsv),$(GAP)/$*/timing_flow.log)
	$(call logged,$(call gap_timing,$*,$(GAP_SIGNOFF_SPEF_$*),$(GAP)/$*/signoff.tsv),$(GAP)/$*/timing_signoff.log)
	tclsh scripts/timing/extraction_gap.tcl $(GAP)/$*/flow.tsv $(GAP)/$*/signoff.tsv $(GAP_ENDPOINTS) \
	    $(GAP)/$*/gap.txt

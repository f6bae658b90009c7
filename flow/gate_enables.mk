# CLOCK GATE ENABLES
# Setup and hold at the enable of every clock gate, and the gate's clock arrival against the mean arrival of the
# flops below it. A session reads one level's routed database with one corner's libraries and parasitics, since
# latencies mix where several corners are loaded, and times the modes in turn. The table fails on a negative or
# missing enable check, a level without gates, or a line that it can't read.
GATE_ENABLES := $(BUILD)/gate_enables
GATE_ENABLES_BUILD ?= $(BUILD)
GATE_ENABLES_LEVELS ?= lane top
GATE_ENABLES_CORNERS ?= slow fast
GATE_ENABLES_MODES ?= func shift
GATE_ENABLES_THREADS := 4
GATE_ENABLES_CELLS := sg13g2_slgcp_*
GATE_ENABLES_PINS := CLK GATE GCLK

# Routed databases, the flow's parasitics of each corner and the constraints.
GATE_ENABLES_DB_lane ?= $(GATE_ENABLES_BUILD)/dse_lane/final/dse_lane.odb
GATE_ENABLES_DB_top ?= $(GATE_ENABLES_BUILD)/dse_top/final/dse_top.odb
GATE_ENABLES_SPEF_lane_slow ?= $(GATE_ENABLES_BUILD)/dse_lane/views/dse_lane_slow.spef
GATE_ENABLES_SPEF_lane_fast ?= $(GATE_ENABLES_BUILD)/dse_lane/views/dse_lane_fast.spef
GATE_ENABLES_SPEF_top_slow ?= $(GATE_ENABLES_BUILD)/dse_top/final/parasitics/dse_top_slow.spef
GATE_ENABLES_SPEF_top_fast ?= $(GATE_ENABLES_BUILD)/dse_top/final/parasitics/dse_top_fast.spef
GATE_ENABLES_SDC_lane ?= $(LANE_SDC)
GATE_ENABLES_SDC_top ?= $(TOP_SDC)

# The top reads each lane as a macro, with its abstract and timing views, as sign-off times it.
GATE_ENABLES_LANE_VIEWS ?= $(GATE_ENABLES_BUILD)/dse_lane/views
GATE_ENABLES_LEFS_lane = $(LANE_MACRO_LEFS)
GATE_ENABLES_LEFS_top = $(GATE_ENABLES_LANE_VIEWS)/dse_lane.lef
GATE_ENABLES_LIBS_lane_slow = $(LANE_LIBS_slow)
GATE_ENABLES_LIBS_lane_fast = $(LANE_LIBS_fast)
GATE_ENABLES_LIBS_top_slow = $(STDCELL_SLOW_LIB) $(GATE_ENABLES_LANE_VIEWS)/dse_lane_slow.lib
GATE_ENABLES_LIBS_top_fast = $(STDCELL_FAST_LIB) $(GATE_ENABLES_LANE_VIEWS)/dse_lane_fast.lib

# $(call gate_enable_session,LEVEL,CORNER)
gate_enable_session = DESIGN=dse_$(1) BLOCK_SETUP=flow/dse_$(1)/setup.tcl SDC_FILE=$(GATE_ENABLES_SDC_$(1)) \
    SIGNOFF_MODE=func MACRO_LEFS="$(GATE_ENABLES_LEFS_$(1))" FLOW_CORNERS=$(2) \
    CORNER_LIBS_$(2)="$(GATE_ENABLES_LIBS_$(1)_$(2))" FLOW_INPUT=$(GATE_ENABLES_DB_$(1)) \
    GATE_SPEF=$(GATE_ENABLES_SPEF_$(1)_$(2)) GATE_MODES="$(GATE_ENABLES_MODES)" GATE_CELLS='$(GATE_ENABLES_CELLS)' \
    GATE_PINS="$(GATE_ENABLES_PINS)" GATE_FIGURES=$(GATE_ENABLES)/$(1)_$(2).tsv \
    $(PLACE_AND_ROUTE) scripts/timing/gate_enables.tcl > $(GATE_ENABLES)/$(1)_$(2).log 2>&1 || \
    { tail -n 3 $(GATE_ENABLES)/$(1)_$(2).log; echo "gate enables: $(1) at $(2) failed"; };
gate_enable_sessions = $(foreach level,$(GATE_ENABLES_LEVELS),$(foreach corner,$(GATE_ENABLES_CORNERS),\
    $(level):$(corner):$(GATE_ENABLES)/$(level)_$(corner).tsv))

.PHONY: gate-enables gate-enables-selftest
gate-enables gate-enables-selftest: THREADS := $(GATE_ENABLES_THREADS)

gate-enables:
	@mkdir -p $(GATE_ENABLES)
	@rm -f $(GATE_ENABLES)/*.tsv $(GATE_ENABLES)/*.log $(GATE_ENABLES)/*.unannotated $(GATE_ENABLES)/table.tsv \
	    $(GATE_ENABLES)/summary.txt
	@echo "gate enables: $(GATE_ENABLES_LEVELS) at $(GATE_ENABLES_CORNERS) in $(GATE_ENABLES_MODES)"
	@$(foreach level,$(GATE_ENABLES_LEVELS),$(foreach corner,$(GATE_ENABLES_CORNERS),\
	    $(call gate_enable_session,$(level),$(corner))))
	tclsh scripts/timing/gate_enable_table.tcl $(GATE_ENABLES) "$(GATE_ENABLES_MODES)" $(gate_enable_sessions)

# SELF-TEST
# The lane at the slow corner, once with one enable cut from every path and once with the setup uncertainty
# raised until enables miss. Each run must fail for its own reason.
GATE_ENABLES_CASES := tests/cases/gate_enables

# $(call gate_enable_fault,CASE,REASON)
define gate_enable_fault
	@mkdir -p $(GATE_ENABLES)/selftest/$(1)
	@if $(MAKE) --no-print-directory gate-enables GATE_ENABLES=$(GATE_ENABLES)/selftest/$(1) GATE_ENABLES_LEVELS=lane \
	        GATE_ENABLES_CORNERS=slow GATE_ENABLES_SDC_lane=$(GATE_ENABLES_CASES)/$(1).sdc \
	        > $(GATE_ENABLES)/selftest/$(1).log 2>&1; then \
	    echo "selftest: $(1) was not caught"; exit 1; \
	fi
	@grep -q -- '$(2)' $(GATE_ENABLES)/selftest/$(1)/summary.txt || \
	    { echo "selftest: $(1) failed for another reason"; tail -n 5 $(GATE_ENABLES)/selftest/$(1).log; exit 1; }
	@echo "selftest: $(1) caught: $$(grep -m 1 -- '$(2)' $(GATE_ENABLES)/selftest/$(1)/summary.txt)"
endef

gate-enables-selftest:
	@rm -rf $(GATE_ENABLES)/selftest
	$(call gate_enable_fault,enable_unconstrained,has no setup check at its enable)
	$(call gate_enable_fault,late_enable,misses setup at its enable)

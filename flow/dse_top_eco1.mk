# ECO 1: EXPRESSION ENABLE
# The released RTL and testbench stay as they are and still build release 1.0. The change is a patch that make
# applies to a copy of them, and the copy is what the ECO synthesizes, simulates and signs off.
ECO1 := $(BUILD)/dse_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/patched

$(ECO1)/stamps/src: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(TOP_FILELIST) $(TOP_RTL) tb/dse_tb.sv,)

$(ECO1_SRC)/patched: $(ECO1)/stamps/src
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' $(TOP_FILELIST) > $(ECO1_SRC)/dse_top.f
	@echo $(ECO1_PATCHES) > $@
	@echo "patched: $(ECO1_PATCHES)"

# SYNTHESIS
# The patched copy is synthesized with the release's script and settings. This netlist is the ECO level's
# synthesized netlist, and its registers are what the routed top must reach.
ECO1_SYNTH := $(ECO1)/synth/dse_top.v
ECO1_RTL = $(shell sed -e 's#//.*##' $(ECO1_SRC)/dse_top.f 2>/dev/null)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

$(ECO1)/stamps/synth: $(ECO1_SRC)/patched FORCE
	$(call content_stamp,$(ECO1_SRC)/dse_top.f $(ECO1_RTL) tools/top_synth.tcl $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,effort=$(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(ECO1_SYNTH): SYNTH_SCRIPT := tools/top_synth.tcl
$(ECO1_SYNTH): private export DESIGN := dse_top
$(ECO1_SYNTH): private export SDC_FILE := $(TOP_SDC)
$(ECO1_SYNTH): private export THREADS := $(TOP_THREADS)
$(ECO1_SYNTH): private export MACRO_LEFS :=
$(ECO1_SYNTH): private export MACRO_SLOW_LIBS :=
$(ECO1_SYNTH): private export SYNTH_DIR := $(ECO1)/synth
$(ECO1_SYNTH): private export SYNTH_FILELIST := $(ECO1_SRC)/dse_top.f
$(ECO1_SYNTH): private export BLACKBOXES := dse_lane
$(ECO1_SYNTH): $(ECO1)/stamps/synth
	$(call logged,$(SYNTHESIZE),$(ECO1)/logs/1_synth.log)

# LAYOUT STAGES
# Every stage starts from the one before it, and the first from release 1.0's final database, which the ECO
# never writes. Stages read the top's setup, constraints and lane views as the release's late stages do.
ECO1_START := $(TOP)/final/dse_top.odb
ECO1_CHANGED := eco/expr_enable_registers.txt
ECO1_PLAN := $(ECO1)/plan/cones.tcl
ECO1_STAGES := $(ECO1)/1_edit.odb $(ECO1)/2_place.odb $(ECO1)/3_route.odb $(ECO1)/4_repair.odb
ECO1_COMMON = $(TOP_LATE_COMMON) flow/dse_top_eco1/procs.tcl flow/dse_top_eco1/setup.tcl
$(ECO1_STAGES): private export DESIGN := dse_top
$(ECO1_STAGES): private export BLOCK_SETUP := $(TOP_SETUP)
$(ECO1_STAGES): private export SDC_FILE := $(TOP_SDC)
$(ECO1_STAGES): private export THREADS := $(TOP_THREADS)
$(ECO1_STAGES): private export TOP_LAYOUT_HOOKS := tools/top_layout.tcl
$(ECO1_STAGES): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(ECO1_STAGES): private export MACRO_SLOW_LIBS := $(TOP_LANE_VIEWS)/dse_lane_slow.lib
$(ECO1_STAGES): private export FLOW_CORNERS := $(TOP_CORNERS)
$(ECO1_STAGES): private export CORNER_LIBS_slow := $(TOP_LIBS_slow)
$(ECO1_STAGES): private export CORNER_LIBS_typ := $(TOP_LIBS_typ)
$(ECO1_STAGES): private export CORNER_LIBS_fast := $(TOP_LIBS_fast)

.PHONY: eco1-plan eco1-edit eco1-place eco1-route eco1-repair
eco1-plan: $(ECO1_PLAN)
eco1-edit: $(ECO1)/1_edit.odb
eco1-place: $(ECO1)/2_place.odb
eco1-route: $(ECO1)/3_route.odb
eco1-repair: $(ECO1)/4_repair.odb

# PLAN
# The cones of the changed registers in the patched netlist, back to register outputs, lane pins, ports and
# nets of the routed top that compute the same.
$(ECO1_PLAN): $(ECO1_SYNTH) $(ECO1_CHANGED) $(TOP)/synth/registers.tsv $(TOP)/final/dse_top.v scripts/eco/cone_plan.py
	@mkdir -p $(@D)
	python3 scripts/eco/cone_plan.py --netlist $(ECO1_SYNTH) --registers $(ECO1)/synth/registers.tsv \
	    --start-registers $(TOP)/synth/registers.tsv --start-netlist $(TOP)/final/dse_top.v \
	    --changed $(ECO1_CHANGED) --lef $(STDCELL_LEF) $(TOP_LANE_LEF) --liberty $(STDCELL_SLOW_LIB) --out $@

# EDIT
# The cones go into a copy of the released database, the changed registers take their new D cones, the dead
# gates are swept, and the new flops join the clock tree, the reset and a scan chain.
$(ECO1)/stamps/edit: $(ECO1_START) $(ECO1_PLAN) FORCE
	$(call content_stamp,$(ECO1_START) $(ECO1_PLAN) $(ECO1_COMMON) flow/dse_top/scan.tcl flow/dse_top_eco1/edit.tcl,$(TOOL_VERSIONS))

$(ECO1)/1_edit.odb: private export FLOW_INPUT := $(ECO1_START)
$(ECO1)/1_edit.odb: private export FLOW_OUTPUT := $(ECO1)/1_edit
$(ECO1)/1_edit.odb: private export ECO_PLAN := $(ECO1_PLAN)
$(ECO1)/1_edit.odb: $(ECO1)/stamps/edit
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top_eco1/edit.tcl,$(ECO1)/logs/2_edit.log)
	@grep -E '^(eco|eco plan|scan|clock|reset):' $(ECO1)/logs/2_edit.log

# PLACEMENT
# The new cells are placed, repaired on estimates and legalised while every cell of the released layout stays
# locked and held.
$(ECO1)/stamps/place: $(ECO1)/1_edit.odb FORCE
	$(call content_stamp,$< $(ECO1)/1_edit.start $(ECO1_COMMON) flow/dse_top_eco1/place.tcl,$(TOOL_VERSIONS))

$(ECO1)/2_place.odb: private export FLOW_INPUT := $(ECO1)/1_edit.odb
$(ECO1)/2_place.odb: private export FLOW_OUTPUT := $(ECO1)/2_place
$(ECO1)/2_place.odb: private export FLOW_REPORTS := $(ECO1)/reports/place
$(ECO1)/2_place.odb: private export START_CELLS := $(ECO1)/1_edit.start
$(ECO1)/2_place.odb: $(ECO1)/stamps/place
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top_eco1/place.tcl,$(ECO1)/logs/3_place.log)
	@grep -E '^place:' $(ECO1)/logs/3_place.log

# ROUTING
# The changed nets are routed again from their pins, and the rows are filled again.
$(ECO1)/stamps/route: $(ECO1)/2_place.odb FORCE
	$(call content_stamp,$< $(ECO1)/1_edit.start $(ECO1)/1_edit.nets $(ECO1_COMMON) flow/dse_top_eco1/route.tcl,$(TOOL_VERSIONS))

$(ECO1)/3_route.odb: private export FLOW_INPUT := $(ECO1)/2_place.odb
$(ECO1)/3_route.odb: private export FLOW_OUTPUT := $(ECO1)/3_route
$(ECO1)/3_route.odb: private export FLOW_REPORTS := $(ECO1)/reports/route
$(ECO1)/3_route.odb: private export START_CELLS := $(ECO1)/1_edit.start
$(ECO1)/3_route.odb: private export CHANGED_NETS := $(ECO1)/1_edit.nets
$(ECO1)/3_route.odb: $(ECO1)/stamps/route
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top_eco1/route.tcl,$(ECO1)/logs/4_route.log)
	@grep -E '^route:' $(ECO1)/logs/4_route.log

# REPAIR
# Routed timing at every corner on extracted wires, repaired to the release's ECO margins with every cell of the
# released layout held, and routed again after each round.
$(ECO1)/stamps/repair: $(ECO1)/3_route.odb FORCE
	$(call content_stamp,$< $(ECO1)/1_edit.start $(ECO1_COMMON) flow/lib/parasitics.tcl flow/dse_top_eco1/repair.tcl,$(TOOL_VERSIONS))

$(ECO1)/4_repair.odb: private export FLOW_INPUT := $(ECO1)/3_route.odb
$(ECO1)/4_repair.odb: private export FLOW_OUTPUT := $(ECO1)/4_repair
$(ECO1)/4_repair.odb: private export FLOW_REPORTS := $(ECO1)/reports/repair
$(ECO1)/4_repair.odb: private export START_CELLS := $(ECO1)/1_edit.start
$(ECO1)/4_repair.odb: $(ECO1)/stamps/repair
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top_eco1/repair.tcl,$(ECO1)/logs/5_repair.log)
	@grep -E '^repair:' $(ECO1)/logs/5_repair.log

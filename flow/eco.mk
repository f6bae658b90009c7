# FUNCTIONAL ECO
# A change asked for after hand-off is made on a routed level's database. The frozen RTL, testbench and flow stay
# as they are and still rebuild that database. The change is a set of patches that make applies to a copy of the
# sources, and the copy is what the ECO synthesizes, simulates and signs off. With no ECO_NAME the eco targets
# only say so, and no other target depends on them.
#
# ECO_NAME is a lower-case identifier that starts every new cell and net name. ECO_SOURCE holds the patches to
# rtl/ and tb/, which apply with -p1 to copies taken from ECO_BASE, and ECO_REGISTERS lists the registers whose
# next state they change. ECO_START is the routed database, with its DEF, netlist and parasitics beside it.
ECO_NAME ?=
ECO_LEVEL ?= dse_top
ECO_SOURCE ?= eco/$(ECO_NAME)
ECO_REGISTERS ?= $(ECO_SOURCE)/registers.txt
ECO_BASE ?= .
ECO_START ?= $(BUILD)/$(ECO_LEVEL)/final/$(ECO_LEVEL).odb
ECO_START_REGISTERS ?= $(BUILD)/$(ECO_LEVEL)/synth/registers.tsv
# An ECO made after mask release is metal-only: ECO_CHANGE = metal in the ECO's own eco.mk. Its new logic takes the
# routed level's free spare cells, named by the spare-cell table of the start layout, and no cell is added, moved
# or resized.
ECO_CHANGE ?= functional
-include $(ECO_SOURCE)/eco.mk
ECO_SPARE_TABLE ?= $(ECO)/plan/start_spares.tsv

ECO_TARGETS := eco eco-src eco-synth eco-plan eco-edit eco-place eco-route eco-repair eco-metal-timing eco-equivalence \
    eco-equivalence-selftest eco-final eco-timing eco-check eco-check-selftest eco-picture
.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_NAME)),)
$(ECO_TARGETS):
	@echo "eco: no ECO is defined; give ECO_NAME (and ECO_SOURCE, ECO_REGISTERS, ECO_START where they differ)"
	@exit 1
else

# The name starts every new cell and net name, so it must be a plain identifier.
ifneq ($(shell echo '$(ECO_NAME)' | grep -Ex '[a-z][a-z0-9_]*'),$(ECO_NAME))
$(error ECO_NAME=$(ECO_NAME) is not a lower-case identifier)
endif
# The stages use the top's setup, scan chains, lane views and final stage.
ifneq ($(ECO_LEVEL),dse_top)
$(error ECO_LEVEL=$(ECO_LEVEL): the ECO stages serve dse_top only)
endif

ECO := $(BUILD)/$(ECO_LEVEL)_$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_START_DEF := $(ECO_START:.odb=.def)
ECO_START_NETLIST := $(ECO_START:.odb=.v)
ECO_START_SPEFS := $(dir $(ECO_START))parasitics

# The level's synthesis writes its register record beside its netlist.
$(BUILD)/$(ECO_LEVEL)/synth/registers.tsv: $(BUILD)/$(ECO_LEVEL)/synth/$(ECO_LEVEL).v

# SOURCES
ECO_BASE_FILELIST := $(ECO_BASE)/$(TOP_FILELIST)
ECO_BASE_FILES = $(addprefix $(ECO_BASE)/,$(shell sed -e 's#//.*##' $(ECO_BASE_FILELIST) 2>/dev/null)) \
    $(wildcard $(ECO_BASE)/tb/*)

$(ECO)/stamps/src: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_BASE_FILELIST) $(ECO_BASE_FILES),$(ECO_BASE))

$(ECO_SRC)/patched: $(ECO)/stamps/src
	@test -n "$(ECO_PATCHES)" || { echo "failed: no patch in $(ECO_SOURCE)"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_BASE)/rtl $(ECO_BASE)/tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "failed: $$patch"; exit 1; }; \
	done
	@sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_BASE_FILELIST) > $(ECO_SRC)/$(ECO_LEVEL).f
	@echo $(ECO_PATCHES) > $@
	@echo "patched: $(ECO_PATCHES)"

eco-src: $(ECO_SRC)/patched

# SYNTHESIS
# The patched copy is synthesized with the level's script and settings. This netlist is the ECO's synthesized
# netlist, and its registers are what the routed level must reach.
ECO_SYNTH := $(ECO)/synth/$(ECO_LEVEL).v
ECO_RTL = $(shell sed -e 's#//.*##' $(ECO_SRC)/$(ECO_LEVEL).f 2>/dev/null)

eco-synth: $(ECO_SYNTH)

$(ECO)/stamps/synth: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_SRC)/$(ECO_LEVEL).f $(ECO_RTL) tools/top_synth.tcl $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,effort=$(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(ECO_SYNTH): SYNTH_SCRIPT := tools/top_synth.tcl
$(ECO_SYNTH): private export DESIGN := $(ECO_LEVEL)
$(ECO_SYNTH): private export SDC_FILE := $(TOP_SDC)
$(ECO_SYNTH): private export THREADS := $(TOP_THREADS)
$(ECO_SYNTH): private export MACRO_LEFS :=
$(ECO_SYNTH): private export MACRO_SLOW_LIBS :=
$(ECO_SYNTH): private export SYNTH_DIR := $(ECO)/synth
$(ECO_SYNTH): private export SYNTH_FILELIST := $(ECO_SRC)/$(ECO_LEVEL).f
$(ECO_SYNTH): private export BLACKBOXES := dse_lane
$(ECO_SYNTH): $(ECO)/stamps/synth
	$(call logged,$(SYNTHESIZE),$(ECO)/logs/1_synth.log)

# LAYOUT STAGES
# Every stage starts from the one before it, and the first from the start database, which the ECO never writes.
# Stages read the level's setup, constraints and lane views as its late stages do.
ifeq ($(ECO_CHANGE),metal)
ECO_PLAN := $(ECO)/plan/metal.tcl
ECO_EDIT_SCRIPT := flow/eco/metal_edit.tcl
ECO_ROUTE_INPUT := $(ECO)/1_edit.odb
ECO_ROUTE_SCRIPT := flow/eco/metal_route.tcl
ECO_REPAIRED := $(ECO)/3_route
else ifeq ($(ECO_CHANGE),functional)
ECO_PLAN := $(ECO)/plan/cones.tcl
ECO_EDIT_SCRIPT := flow/eco/edit.tcl
ECO_ROUTE_INPUT := $(ECO)/2_place.odb
ECO_ROUTE_SCRIPT := flow/eco/route.tcl
ECO_REPAIRED := $(ECO)/4_repair
else
$(error ECO_CHANGE=$(ECO_CHANGE) is neither functional nor metal)
endif
ECO_SPARES_USED := $(ECO)/plan/spares_used.tsv
ECO_SPARES_CANDIDATE := $(ECO_REPAIRED).v
ECO_METAL_TIMING := $(ECO)/reports/timing/pass
ECO_STAGES := $(ECO)/1_edit.odb $(ECO)/2_place.odb $(ECO)/3_route.odb $(ECO)/4_repair.odb $(ECO)/final/$(ECO_LEVEL).odb
ECO_MODES := func shift
ECO_TIMING := $(foreach side,start eco,$(foreach mode,$(ECO_MODES),$(ECO)/reports/modes/$(side)_$(mode).txt))
ECO_COMMON = $(TOP_LATE_COMMON) flow/eco/procs.tcl flow/eco/setup.tcl
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export DESIGN := $(ECO_LEVEL)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export ECO_NAME := $(ECO_NAME)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export BLOCK_SETUP := $(TOP_SETUP)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export SDC_FILE := $(TOP_SDC)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export THREADS := $(TOP_THREADS)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export TOP_LAYOUT_HOOKS := tools/top_layout.tcl
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export MACRO_LEFS := $(TOP_LANE_LEF)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export MACRO_SLOW_LIBS := $(TOP_LANE_VIEWS)/dse_lane_slow.lib
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export FLOW_CORNERS := $(TOP_CORNERS)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export CORNER_LIBS_slow := $(TOP_LIBS_slow)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export CORNER_LIBS_typ := $(TOP_LIBS_typ)
$(ECO_STAGES) $(ECO_TIMING) $(ECO_METAL_TIMING) eco-spares-reach-selftest: private export CORNER_LIBS_fast := $(TOP_LIBS_fast)

# The whole ECO: final layout, timing by mode, the check against the start layout and its picture.
eco: eco-final eco-timing eco-check eco-picture
eco-plan: $(ECO_PLAN)
eco-edit: $(ECO)/1_edit.odb
eco-place: $(ECO)/2_place.odb
eco-route: $(ECO)/3_route.odb
eco-repair: $(ECO)/4_repair.odb

# START SPARES
# The spare-cell table of the start layout, written from its DEF as the hand-off table is.
$(ECO)/plan/start_spares.tsv: $(ECO_START_DEF) $(TOP_SETUP) scripts/handoff/spare_table.py
	@mkdir -p $(@D)
	$(call spare_table,$<,$(TOP_SETUP),$@)

# PLAN
# The cones of the changed registers in the patched netlist, back to register outputs, lane pins, ports and
# nets of the routed level that compute the same.
$(ECO)/plan/cones.tcl: $(ECO_SYNTH) $(ECO_REGISTERS) $(ECO_START_REGISTERS) $(ECO_START_NETLIST) scripts/eco/cone_plan.py
	@mkdir -p $(@D)
	python3 scripts/eco/cone_plan.py --netlist $(ECO_SYNTH) --registers $(ECO)/synth/registers.tsv \
	    --start-registers $(ECO_START_REGISTERS) --start-netlist $(ECO_START_NETLIST) \
	    --changed $(ECO_REGISTERS) --prefix $(ECO_NAME) --lef $(STDCELL_LEF) $(TOP_LANE_LEF) \
	    --liberty $(STDCELL_SLOW_LIB) --out $@

# A metal-only change mends each changed register at one net of its own cone with a choice under a select, both
# proved by a solver, copies the new registers' cones where the routed level lacks them, taps hold-buffered ports
# after their buffers, and maps the patch onto the masters of the spare-cell table alone.
$(ECO)/plan/metal.tcl: $(ECO_SYNTH) $(ECO_REGISTERS) $(ECO_START_REGISTERS) $(ECO_START_NETLIST) $(ECO_SPARE_TABLE) \
        scripts/eco/metal_plan.py scripts/eco/cone_plan.py $(ECO_MAP)
	@mkdir -p $(@D)
	python3 scripts/eco/metal_plan.py --netlist $(ECO_SYNTH) --registers $(ECO)/synth/registers.tsv \
	    --start-registers $(ECO_START_REGISTERS) --start-netlist $(ECO_START_NETLIST) \
	    --changed $(ECO_REGISTERS) --prefix $(ECO_NAME) --lef $(STDCELL_LEF) $(TOP_LANE_LEF) \
	    --liberty $(STDCELL_SLOW_LIB) --spare-table $(ECO_SPARE_TABLE) --map $(ECO_MAP) --work $(@D) \
	    --out $@ > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	@cat $(@D)/plan.log

# EDIT
# The cones go into a copy of the start database, the changed registers take their new D cones, the dead gates
# are swept, and the new flops join the clock tree, the reset and a scan chain.
$(ECO)/stamps/edit: $(ECO_START) $(ECO_PLAN) FORCE
	$(call content_stamp,$(ECO_START) $(ECO_PLAN) $(ECO_COMMON) $(ECO_SPARE_TABLE) flow/dse_top/scan.tcl flow/eco/metal_procs.tcl $(ECO_EDIT_SCRIPT),$(TOOL_VERSIONS))

$(ECO)/1_edit.odb: private export FLOW_INPUT := $(ECO_START)
$(ECO)/1_edit.odb: private export FLOW_OUTPUT := $(ECO)/1_edit
$(ECO)/1_edit.odb: private export ECO_PLAN := $(ECO_PLAN)
$(ECO)/1_edit.odb: private export SPARE_TABLE := $(ECO_SPARE_TABLE)
$(ECO)/1_edit.odb: private export SPARES_USED := $(ECO_SPARES_USED)
$(ECO)/1_edit.odb: $(ECO)/stamps/edit
	$(call logged,$(PLACE_AND_ROUTE) $(ECO_EDIT_SCRIPT),$(ECO)/logs/2_edit.log)
	@grep -E '^(eco|eco plan|scan|clock|reset|spares):' $(ECO)/logs/2_edit.log
$(ECO_SPARES_USED): $(ECO)/1_edit.odb

# PLACEMENT
# The new cells are placed, repaired on estimates and legalised while every start cell stays locked and held.
$(ECO)/stamps/place: $(ECO)/1_edit.odb FORCE
	$(call content_stamp,$< $(ECO)/1_edit.start $(ECO_COMMON) flow/eco/place.tcl,$(TOOL_VERSIONS))

$(ECO)/2_place.odb: private export FLOW_INPUT := $(ECO)/1_edit.odb
$(ECO)/2_place.odb: private export FLOW_OUTPUT := $(ECO)/2_place
$(ECO)/2_place.odb: private export FLOW_REPORTS := $(ECO)/reports/place
$(ECO)/2_place.odb: private export START_CELLS := $(ECO)/1_edit.start
$(ECO)/2_place.odb: $(ECO)/stamps/place
	$(call logged,$(PLACE_AND_ROUTE) flow/eco/place.tcl,$(ECO)/logs/3_place.log)
	@grep -E '^place:' $(ECO)/logs/3_place.log

# ROUTING
# The rows take their fillers and decaps again, and the changed nets are routed again from their pins round the
# held wires of all others.
$(ECO)/stamps/route: $(ECO_ROUTE_INPUT) FORCE
	$(call content_stamp,$< $(ECO)/1_edit.start $(ECO)/1_edit.nets $(ECO_COMMON) $(ECO_ROUTE_SCRIPT),$(TOOL_VERSIONS))

$(ECO)/3_route.odb: private export FLOW_INPUT := $(ECO_ROUTE_INPUT)
$(ECO)/3_route.odb: private export FLOW_OUTPUT := $(ECO)/3_route
$(ECO)/3_route.odb: private export FLOW_REPORTS := $(ECO)/reports/route
$(ECO)/3_route.odb: private export START_CELLS := $(ECO)/1_edit.start
$(ECO)/3_route.odb: private export CHANGED_NETS := $(ECO)/1_edit.nets
$(ECO)/3_route.odb: $(ECO)/stamps/route
	$(call logged,$(PLACE_AND_ROUTE) $(ECO_ROUTE_SCRIPT),$(ECO)/logs/4_route.log)
	@grep -E '^route:' $(ECO)/logs/4_route.log

# REPAIR
# Routed timing at every corner on extracted wires, repaired to the level's ECO margins with every start cell
# held, and hold only where it lies under the floor, routed again after each round.
$(ECO)/stamps/repair: $(ECO)/3_route.odb FORCE
	$(call content_stamp,$< $(ECO)/1_edit.start $(ECO_COMMON) flow/lib/parasitics.tcl flow/eco/repair.tcl,$(TOOL_VERSIONS))

$(ECO)/4_repair.odb: private export FLOW_INPUT := $(ECO)/3_route.odb
$(ECO)/4_repair.odb: private export FLOW_OUTPUT := $(ECO)/4_repair
$(ECO)/4_repair.odb: private export FLOW_REPORTS := $(ECO)/reports/repair
$(ECO)/4_repair.odb: private export START_CELLS := $(ECO)/1_edit.start
$(ECO)/4_repair.odb: $(ECO)/stamps/repair
	$(call logged,$(PLACE_AND_ROUTE) flow/eco/repair.tcl,$(ECO)/logs/5_repair.log)
	@grep -E '^repair:' $(ECO)/logs/5_repair.log

# METAL-ONLY TIMING
# Both modes at every corner on the flow's extraction of the routed change, against the level's margins. A
# metal-only change adds no cell to mend a miss, so a miss stops the ECO before its proof and final layout.
eco-metal-timing: $(ECO_METAL_TIMING)

$(ECO)/stamps/timing: $(ECO)/3_route.odb FORCE
	$(call content_stamp,$< $(ECO_SPARES_USED) $(ECO_COMMON) flow/lib/parasitics.tcl flow/eco/metal_timing.tcl,$(TOOL_VERSIONS))

$(ECO_METAL_TIMING): private export FLOW_INPUT := $(ECO)/3_route.odb
$(ECO_METAL_TIMING): private export FLOW_REPORTS := $(ECO)/reports/timing
$(ECO_METAL_TIMING): private export SPARES_USED := $(ECO_SPARES_USED)
$(ECO_METAL_TIMING): $(ECO)/stamps/timing
	$(call logged,$(PLACE_AND_ROUTE) flow/eco/metal_timing.tcl,$(ECO)/logs/5_timing.log)
	@grep -E '^timing:' $(ECO)/logs/5_timing.log

# EQUIVALENCE
# The repaired netlist must equal the synthesized patched copy, register by register, with the lanes compared at
# their pins and scan held off. The final layout waits for the proof.
ECO_PROOF := $(ECO)/eco_equivalence.pass
ECO_PROOF_LIBS := $(STDCELL_SLOW_LIB) $(TOP_LANE_VIEWS)/dse_lane_slow.lib
prove_eco = $(call prove_eco_equal,$(ECO_LEVEL),$(ECO_SYNTH),$(1),$(2),$(ECO_PROOF_LIBS),clk reg_clk,scan_out,scan_en test_mode)

eco-equivalence: $(ECO_PROOF)

$(ECO)/4_repair.v $(ECO)/4_repair.def: $(ECO)/4_repair.odb
$(ECO)/3_route.v $(ECO)/3_route.def: $(ECO)/3_route.odb
# A metal-only ECO names its used spares, so that the proof pairs the spare flops with the new registers.
$(ECO_PROOF): private export SPARES_USED := $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED))
$(ECO_PROOF): $(ECO_REPAIRED).v $(ECO_SYNTH) tools/equivalence_eco.sh tools/equivalence_spares.py \
        $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED))
	$(call logged,$(call prove_eco,$(ECO_REPAIRED).v,$(ECO)/equivalence),$(ECO)/logs/6_equivalence.log)
	@tail -n 1 $(ECO)/logs/6_equivalence.log
	@touch $@

# A metal-only ECO copies no gate, so its self-test spoils a used spare instead (flow/eco_spares.mk).
ifeq ($(ECO_CHANGE),metal)
eco-equivalence-selftest: eco-spares-proof-selftest
else
# A copy of the ECO netlist in which the first copied sg13g2_nand2_1 becomes a sg13g2_nor2_1, or the first copied
# sg13g2_nor2_1 a sg13g2_nand2_1, must fail the proof.
eco-equivalence-selftest: $(ECO)/4_repair.v $(ECO_SYNTH) tools/equivalence_eco.sh
	@mkdir -p $(ECO)/selftest
	@sed -e '0,/^\( *\)sg13g2_nand2_1 \($(ECO_NAME)_cell_[0-9]*\) /s//\1sg13g2_nor2_1 \2 /' $(ECO)/4_repair.v \
	    > $(ECO)/selftest/spoiled.v
	@! cmp -s $(ECO)/4_repair.v $(ECO)/selftest/spoiled.v || \
	    sed -e '0,/^\( *\)sg13g2_nor2_1 \($(ECO_NAME)_cell_[0-9]*\) /s//\1sg13g2_nand2_1 \2 /' $(ECO)/4_repair.v \
	    > $(ECO)/selftest/spoiled.v
	@! cmp -s $(ECO)/4_repair.v $(ECO)/selftest/spoiled.v || { echo "selftest: no copied two-input gate to spoil"; exit 1; }
	@diff $(ECO)/4_repair.v $(ECO)/selftest/spoiled.v | grep '^>' || true
	@if $(call prove_eco,$(ECO)/selftest/spoiled.v,$(ECO)/selftest/equivalence) > $(ECO)/selftest/equivalence.log 2>&1; then \
	    echo "selftest: the spoiled netlist was proved equal"; exit 1; \
	fi
	@grep -E 'suspect|Verdict' $(ECO)/selftest/equivalence.log
	@echo "selftest: the proof fails on a spoiled copy of the ECO netlist"
endif

# FINAL LAYOUT
# The level's final stage writes the database, DEF, netlists and the GDS before fill under the ECO's own folder,
# with the router's checks and the timing of the final layout at every corner.
ECO_FINAL := $(addprefix $(ECO)/final/$(ECO_LEVEL),.odb .def _unfilled.gds .v .pg.v)
ECO_GDS := $(ECO)/final/$(ECO_LEVEL).gds

$(ECO)/stamps/final: $(ECO_REPAIRED).odb $(TOP_LANE_GDS) FORCE
	$(call content_stamp,$< $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED)) $(ECO_COMMON) $(TOP_GDS_CELLS) flow/dse_top/final.tcl flow/lib/spares.tcl flow/lib/parasitics.tcl,$(TOOL_VERSIONS))

$(filter-out %.odb,$(ECO_FINAL)): $(ECO)/final/$(ECO_LEVEL).odb
$(ECO)/final/$(ECO_LEVEL).odb: private export FLOW_INPUT := $(ECO_REPAIRED).odb
$(ECO)/final/$(ECO_LEVEL).odb: private export FINAL_DIR := $(ECO)/final
$(ECO)/final/$(ECO_LEVEL).odb: private export FLOW_REPORTS := $(ECO)/reports/final
$(ECO)/final/$(ECO_LEVEL).odb: private export GDS_TECH := $(PLATFORM)/sg13g2.lyt
$(ECO)/final/$(ECO_LEVEL).odb: private export GDS_CELLS := $(TOP_GDS_CELLS)
$(ECO)/final/$(ECO_LEVEL).odb: private export SPARES_USED := $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED))
$(ECO)/final/$(ECO_LEVEL).odb: $(ECO)/stamps/final $(ECO_PROOF) $(if $(filter metal,$(ECO_CHANGE)),$(ECO_METAL_TIMING))
	$(call logged,SPARE_GROUPS=$$(grep -c -- '- spare_[0-9]*_tiehi ' $(ECO_START_DEF)) $(PLACE_AND_ROUTE) \
	    flow/dse_top/final.tcl,$(ECO)/logs/7_final.log)
	@cat $(ECO)/reports/final/route.txt; head -n 6 $(ECO)/reports/final/timing.txt

# FILL
# The metal fill is made again from the ECO's own routed layout with the level's settings, into the GDS that
# sign-off and the hand-off read.
$(ECO)/stamps/fill: $(ECO)/final/$(ECO_LEVEL)_unfilled.gds FORCE
	$(call content_stamp,$< flow/lib/fill.py,$(TOP_FILL))

$(ECO_GDS): $(ECO)/stamps/fill
	$(call logged,$(KLAYOUT_PYTHON) flow/lib/fill.py --gds $(ECO)/final/$(ECO_LEVEL)_unfilled.gds --top $(ECO_LEVEL) \
	    --out $@ --report $(ECO)/reports/final/fill.tsv $(TOP_FILL),$(ECO)/logs/8_fill.log)
	@cat $(ECO)/reports/final/fill.tsv

eco-final: $(ECO_FINAL) $(ECO_GDS)

# TIMING BY MODE
# Setup and hold of the start layout and of the ECO at every corner, in the functional and the scan shift mode,
# from the parasitics of each final layout, with the clock pins of the new flops.
eco-timing: $(ECO_TIMING)

ECO_TIMING_START := $(filter $(ECO)/reports/modes/start_%,$(ECO_TIMING))
ECO_TIMING_ECO := $(filter-out $(ECO_TIMING_START),$(ECO_TIMING))
$(ECO_TIMING_START): private export FLOW_INPUT := $(ECO_START)
$(ECO_TIMING_START): private export SPEF_DIR := $(ECO_START_SPEFS)
$(ECO_TIMING_START): $(ECO_START) flow/eco/timing.tcl
$(ECO_TIMING_ECO): private export FLOW_INPUT := $(ECO)/final/$(ECO_LEVEL).odb
$(ECO_TIMING_ECO): private export SPEF_DIR := $(ECO)/final/parasitics
$(ECO_TIMING_ECO): private export ECO_PLAN := $(ECO_PLAN)
$(ECO_TIMING_ECO): private export SPARES_USED := $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED))
$(ECO_TIMING_ECO): $(ECO)/final/$(ECO_LEVEL).odb flow/eco/timing.tcl
$(ECO_TIMING): private export SIGNOFF_MODE = $(lastword $(subst _, ,$(basename $(@F))))
$(ECO_TIMING): private export TIMING_REPORT = $@
$(ECO_TIMING):
	$(call logged,$(PLACE_AND_ROUTE) flow/eco/timing.tcl,$(ECO)/logs/timing_$(basename $(@F)).log)
	@cat $@

# CHANGED PATHS AT SIGN-OFF
# A metal-only ECO's used spares, their worst setup and hold slack on sign-off's extraction and constraints beside
# the flow's, once sign-off has run on the ECO level (ECO_SIGNOFF, its output folder).
ifeq ($(ECO_CHANGE),metal)
ECO_SIGNOFF ?= $(BUILD)/signoff/$(ECO_LEVEL)_$(ECO_NAME)
ECO_SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
ECO_SIGNOFF_PATHS := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_SIGNOFF_CORNERS),\
    $(ECO)/reports/signoff_paths/$(mode)_$(lastword $(subst :, ,$(corner))).tsv))
.PHONY: eco-signoff-paths
eco-signoff-paths: $(ECO)/reports/changed_paths.txt

$(ECO_SIGNOFF_PATHS): private export SIGNOFF_DIR := $(ECO_SIGNOFF)
$(ECO_SIGNOFF_PATHS): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(ECO_SIGNOFF_PATHS): private export SPARES_USED := $(ECO_SPARES_USED)
$(ECO_SIGNOFF_PATHS): private export PATH_REPORT = $@
$(ECO_SIGNOFF_PATHS): private export SIGNOFF_MODE = $(firstword $(subst _, ,$(basename $(@F))))
$(ECO_SIGNOFF_PATHS): private export SIGNOFF_CORNER = $(patsubst $(SIGNOFF_MODE)_%,%,$(basename $(@F)))
$(ECO_SIGNOFF_PATHS): private export CORNER_LIBS = $(TOP_LIBS_$(firstword $(subst _, ,$(SIGNOFF_CORNER))))
$(ECO_SIGNOFF_PATHS): $(ECO_SIGNOFF)/report.json $(ECO_SPARES_USED) flow/eco/signoff_paths.tcl
	@mkdir -p $(@D)
	$(call logged,$(PLACE_AND_ROUTE) flow/eco/signoff_paths.tcl,$(ECO)/logs/paths_$(basename $(@F)).log)

$(ECO)/reports/changed_paths.txt: $(ECO_SIGNOFF_PATHS) $(ECO_METAL_TIMING) scripts/eco/path_table.py
	python3 scripts/eco/path_table.py --flow $(ECO)/reports/timing/changed_paths.txt \
	    --signoff $(ECO_SIGNOFF_PATHS) --out $@
	@cat $@
endif

# CHECKS
# Every start cell must stand where it stood, with its own master. The comparison also counts the cells added
# and removed and the nets whose wires changed, and lists them for the picture and the ECO's frozen table.
ECO_COMPARE := $(ECO)/compare

eco-check: $(ECO_COMPARE)/added.txt

$(ECO_COMPARE)/added.txt: $(ECO)/final/$(ECO_LEVEL).def $(ECO_START_DEF) scripts/eco/compare_layouts.py
	python3 scripts/eco/compare_layouts.py $(ECO_START_DEF) $(ECO)/final/$(ECO_LEVEL).def --out $(ECO_COMPARE) \
	    $(if $(filter metal,$(ECO_CHANGE)),--metal-only) \
	    > $(ECO_COMPARE).log 2>&1 || { cat $(ECO_COMPARE).log; exit 1; }
	@cat $(ECO_COMPARE).log

# A copy of the final DEF in which the first placed start cell is shifted by ten sites must fail the comparison.
eco-check-selftest: $(ECO)/final/$(ECO_LEVEL).def $(ECO_START_DEF) scripts/eco/compare_layouts.py
	@mkdir -p $(ECO)/selftest
	@awk 'NR == FNR { if ($$1 == "-") start[$$2] = 1; next } \
	    !moved && $$1 == "-" && ($$2 in start) && $$3 !~ /^sg13g2_(fill|decap)_/ { \
	        for (i = 4; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 4800; moved = $$2; break } } \
	    { print } END { print "selftest: shifted " (moved ? moved : "no start cell") > "/dev/stderr"; exit !moved }' \
	    $(ECO_START_DEF) $(ECO)/final/$(ECO_LEVEL).def > $(ECO)/selftest/moved.def
	@if python3 scripts/eco/compare_layouts.py $(ECO_START_DEF) $(ECO)/selftest/moved.def \
	    --out $(ECO)/selftest/compare > $(ECO)/selftest/compare.log 2>&1; then \
	    echo "selftest: a moved start cell was not caught"; exit 1; \
	fi
	@grep '^FAIL' $(ECO)/selftest/compare.log
	@echo "selftest: the comparison fails on a moved start cell"
ifeq ($(ECO_CHANGE),metal)
	@for kind in fill decap; do \
	    sed -e "0,/^ *- FILLER_[0-9_]* sg13g2_$${kind}_[0-9]* .*;\$$/{//d}" $(ECO)/final/$(ECO_LEVEL).def \
	        > $(ECO)/selftest/no_$$kind.def; \
	    ! cmp -s $(ECO)/final/$(ECO_LEVEL).def $(ECO)/selftest/no_$$kind.def || \
	        { echo "selftest: no $$kind cell to take out"; exit 1; }; \
	    if python3 scripts/eco/compare_layouts.py $(ECO_START_DEF) $(ECO)/selftest/no_$$kind.def --metal-only \
	        --out $(ECO)/selftest/compare_$$kind > $(ECO)/selftest/compare_$$kind.log 2>&1; then \
	        echo "selftest: a missing $$kind cell was not caught"; exit 1; \
	    fi; \
	    grep '^FAIL: .*fillers and decaps differ' $(ECO)/selftest/compare_$$kind.log || \
	        { cat $(ECO)/selftest/compare_$$kind.log; echo "selftest: the $$kind cell was missed as fill"; exit 1; }; \
	done
	@echo "selftest: the metal-only comparison fails on a filler or a decap taken out"
endif

# A copy of a metal-only plan whose first gate of a master that a spare group holds once (mux2, a21oi, o21ai or
# xor2, in that order) is asked for twenty times more, each with its own output, must stop the edit with the plain
# message that no free spare of that master is left within reach. The gate reads no leaf that several routed nets
# stand for, since twenty more loads there stop the edit earlier, at the fanout limit.
ifeq ($(ECO_CHANGE),metal)
.PHONY: eco-spares-reach-selftest
eco-spares-reach-selftest: private export FLOW_INPUT := $(ECO_START)
eco-spares-reach-selftest: private export FLOW_OUTPUT := $(ECO)/selftest/reach/1_edit
eco-spares-reach-selftest: private export ECO_PLAN := $(ECO)/selftest/reach/metal.tcl
eco-spares-reach-selftest: private export SPARE_TABLE := $(ECO_SPARE_TABLE)
eco-spares-reach-selftest: private export SPARES_USED := $(ECO)/selftest/reach/spares_used.tsv
eco-spares-reach-selftest: $(ECO)/plan/metal.tcl $(ECO_START) $(ECO_EDIT_SCRIPT) flow/eco/metal_procs.tcl
	@rm -rf $(ECO)/selftest/reach
	@mkdir -p $(ECO)/selftest/reach
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    shared = set(re.findall(r"^    \{(\S+) net \{[^}]*\}(?: \{[^}]*\})+\}$$", text, re.M)); \
	    found = [g for m in ("mux2", "a21oi", "o21ai", "xor2") \
	             for g in re.finditer(r"^    \{(\S+) (sg13g2_" + m + r"_1) \{(.*) (X|Y) (\S+)\}\}$$", text, re.M) \
	             if not shared & set(g.group(3).split()[1::2])]; \
	    gate = found[0] if found else None; \
	    gate or sys.exit("selftest: no mux2, a21oi, o21ai or xor2 gate in the plan"); \
	    more = "".join(f"    {{{gate.group(1)}_more_{n} {gate.group(2)} {{{gate.group(3)} {gate.group(4)} {gate.group(5)}_more_{n}}}}}\n" for n in range(20)); \
	    open(sys.argv[2], "w").write(text.replace("set eco_gates {\n", "set eco_gates {\n" + more, 1)); \
	    print("selftest: " + gate.group(2) + " asked for 20 times more")' \
	    $(ECO)/plan/metal.tcl $(ECO)/selftest/reach/metal.tcl
	@if $(PLACE_AND_ROUTE) $(ECO_EDIT_SCRIPT) > $(ECO)/selftest/reach/edit.log 2>&1; then \
	    echo "selftest: the edit took 20 more spares of one master near one place"; exit 1; \
	fi
	@grep -E 'spares: the change needs another sg13g2_(mux2|a21oi|o21ai|xor2)_1 within' $(ECO)/selftest/reach/edit.log || \
	    { tail -n 5 $(ECO)/selftest/reach/edit.log; echo "selftest: the edit failed for another reason"; exit 1; }
	@echo "selftest: the edit stops when a master has no free spare within reach"
endif

# PICTURE
# The spine with the new cells highlighted, and the part of it around the new flops.
ECO_PICTURES := $(ECO)/pictures/$(ECO_LEVEL)_$(ECO_NAME)_spine.png $(ECO)/pictures/$(ECO_LEVEL)_$(ECO_NAME)_flops.png
ifeq ($(ECO_CHANGE),metal)
ECO_PICTURES += $(ECO)/pictures/$(ECO_LEVEL)_$(ECO_NAME)_window.png
endif
eco-picture: $(ECO_PICTURES)

$(filter-out $(firstword $(ECO_PICTURES)),$(ECO_PICTURES)): $(firstword $(ECO_PICTURES))
$(firstword $(ECO_PICTURES)): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(firstword $(ECO_PICTURES)): private export PICTURE_DEF := $(ECO)/final/$(ECO_LEVEL).def
$(firstword $(ECO_PICTURES)): private export ADDED_CELLS := $(ECO_COMPARE)/added.txt
$(firstword $(ECO_PICTURES)): private export ECO_PLAN := $(ECO_PLAN)
$(firstword $(ECO_PICTURES)): private export ECO_NAME := $(ECO_NAME)
$(firstword $(ECO_PICTURES)): private export SPARES_USED := $(if $(filter metal,$(ECO_CHANGE)),$(ECO_SPARES_USED))
$(firstword $(ECO_PICTURES)): private export CHANGED_NETS := $(ECO)/1_edit.nets
$(firstword $(ECO_PICTURES)): private export PICTURE_NAME := $(ECO_LEVEL)_$(ECO_NAME)
$(firstword $(ECO_PICTURES)): private export PICTURE_DIR := $(abspath $(ECO))/pictures
$(firstword $(ECO_PICTURES)): $(ECO_COMPARE)/added.txt $(ECO_PLAN) flow/eco/picture.tcl
	@mkdir -p $(ECO)/pictures
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/eco/picture.tcl,$(ECO)/logs/picture.log)

endif

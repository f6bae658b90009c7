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
ECO1_STAGES := $(ECO1)/1_edit.odb $(ECO1)/2_place.odb $(ECO1)/3_route.odb $(ECO1)/4_repair.odb $(ECO1)/final/dse_top.odb
ECO1_MODES := func shift
ECO1_TIMING := $(foreach level,dse_top dse_top_eco1,$(foreach mode,$(ECO1_MODES),$(ECO1)/reports/modes/$(level)_$(mode).txt))
ECO1_COMMON = $(TOP_LATE_COMMON) flow/dse_top_eco1/procs.tcl flow/dse_top_eco1/setup.tcl
$(ECO1_STAGES) $(ECO1_TIMING): private export DESIGN := dse_top
$(ECO1_STAGES) $(ECO1_TIMING): private export BLOCK_SETUP := $(TOP_SETUP)
$(ECO1_STAGES) $(ECO1_TIMING): private export SDC_FILE := $(TOP_SDC)
$(ECO1_STAGES) $(ECO1_TIMING): private export THREADS := $(TOP_THREADS)
$(ECO1_STAGES) $(ECO1_TIMING): private export TOP_LAYOUT_HOOKS := tools/top_layout.tcl
$(ECO1_STAGES) $(ECO1_TIMING): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(ECO1_STAGES) $(ECO1_TIMING): private export MACRO_SLOW_LIBS := $(TOP_LANE_VIEWS)/dse_lane_slow.lib
$(ECO1_STAGES) $(ECO1_TIMING): private export FLOW_CORNERS := $(TOP_CORNERS)
$(ECO1_STAGES) $(ECO1_TIMING): private export CORNER_LIBS_slow := $(TOP_LIBS_slow)
$(ECO1_STAGES) $(ECO1_TIMING): private export CORNER_LIBS_typ := $(TOP_LIBS_typ)
$(ECO1_STAGES) $(ECO1_TIMING): private export CORNER_LIBS_fast := $(TOP_LIBS_fast)

# The whole ECO: final layout, timing by mode, the check against the released layout and its picture.
.PHONY: eco1 eco1-plan eco1-edit eco1-place eco1-route eco1-repair eco1-final
eco1: eco1-final eco1-timing eco1-check eco1-picture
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

# EQUIVALENCE
# The repaired netlist must equal the synthesized patched copy, register by register, with the lanes compared at
# their pins and scan held off. The final layout waits for the proof.
ECO1_PROOF := $(ECO1)/eco_equivalence.pass

.PHONY: eco1-equivalence eco1-equivalence-selftest
eco1-equivalence: $(ECO1_PROOF)

$(ECO1)/4_repair.v $(ECO1)/4_repair.def: $(ECO1)/4_repair.odb
$(ECO1_PROOF): $(ECO1)/4_repair.v $(ECO1_SYNTH) tools/equivalence_eco.sh
	$(call logged,$(call prove_eco_equal,dse_top,$(ECO1_SYNTH),$(ECO1)/4_repair.v,$(ECO1)/equivalence,$(STDCELL_SLOW_LIB) $(TOP_LANE_VIEWS)/dse_lane_slow.lib,clk reg_clk,scan_out,scan_en test_mode),$(ECO1)/logs/6_equivalence.log)
	@tail -n 1 $(ECO1)/logs/6_equivalence.log
	@touch $@

# A copy of the ECO netlist in which the first copied sg13g2_nand2_1 becomes a sg13g2_nor2_1 must fail the proof.
eco1-equivalence-selftest: $(ECO1)/4_repair.v $(ECO1_SYNTH) tools/equivalence_eco.sh
	@mkdir -p $(ECO1)/selftest
	@sed -e '0,/^\( *\)sg13g2_nand2_1 \(eco1_cell_[0-9]*\) /s//\1sg13g2_nor2_1 \2 /' $(ECO1)/4_repair.v \
	    > $(ECO1)/selftest/spoiled.v
	@! cmp -s $(ECO1)/4_repair.v $(ECO1)/selftest/spoiled.v || { echo "selftest: no copied sg13g2_nand2_1 to spoil"; exit 1; }
	@diff $(ECO1)/4_repair.v $(ECO1)/selftest/spoiled.v | grep '^>' || true
	@if $(call prove_eco_equal,dse_top,$(ECO1_SYNTH),$(ECO1)/selftest/spoiled.v,$(ECO1)/selftest/equivalence,$(STDCELL_SLOW_LIB) $(TOP_LANE_VIEWS)/dse_lane_slow.lib,clk reg_clk,scan_out,scan_en test_mode) \
	    > $(ECO1)/selftest/equivalence.log 2>&1; then \
	    echo "selftest: the spoiled netlist was proved equal"; exit 1; \
	fi
	@grep -E 'suspect|Verdict' $(ECO1)/selftest/equivalence.log
	@echo "selftest: the proof fails on a spoiled copy of the ECO netlist"

# FINAL LAYOUT
# The release's final stage writes the database, DEF, netlists and GDS under the ECO's own folder, with the
# router's checks and the timing of the final layout at every corner.
ECO1_FINAL := $(ECO1)/final/dse_top.odb $(ECO1)/final/dse_top.def $(ECO1)/final/dse_top.gds $(ECO1)/final/dse_top.v \
    $(ECO1)/final/dse_top.pg.v

$(ECO1)/stamps/final: $(ECO1)/4_repair.odb $(TOP_LANE_GDS) FORCE
	$(call content_stamp,$< $(ECO1_COMMON) $(TOP_GDS_CELLS) flow/dse_top/final.tcl flow/lib/parasitics.tcl,$(TOOL_VERSIONS))

$(filter-out $(ECO1)/final/dse_top.odb,$(ECO1_FINAL)): $(ECO1)/final/dse_top.odb
$(ECO1)/final/dse_top.odb: private export FLOW_INPUT := $(ECO1)/4_repair.odb
$(ECO1)/final/dse_top.odb: private export FINAL_DIR := $(ECO1)/final
$(ECO1)/final/dse_top.odb: private export FLOW_REPORTS := $(ECO1)/reports/final
$(ECO1)/final/dse_top.odb: private export GDS_TECH := $(PLATFORM)/sg13g2.lyt
$(ECO1)/final/dse_top.odb: private export GDS_CELLS := $(TOP_GDS_CELLS)
$(ECO1)/final/dse_top.odb: $(ECO1)/stamps/final $(ECO1_PROOF)
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/final.tcl,$(ECO1)/logs/7_final.log)
	@cat $(ECO1)/reports/final/route.txt; head -n 6 $(ECO1)/reports/final/timing.txt

eco1-final: $(ECO1_FINAL)

# TIMING BY MODE
# Setup and hold of release 1.0 and of the ECO at every corner, in the functional and the scan shift mode, from
# the parasitics of each final layout.
.PHONY: eco1-timing
eco1-timing: $(ECO1_TIMING)

ECO1_TIMING_TOP := $(filter $(ECO1)/reports/modes/dse_top_f% $(ECO1)/reports/modes/dse_top_s%,$(ECO1_TIMING))
ECO1_TIMING_ECO := $(filter-out $(ECO1_TIMING_TOP),$(ECO1_TIMING))
$(ECO1_TIMING_TOP): private export FLOW_INPUT := $(TOP)/final/dse_top.odb
$(ECO1_TIMING_TOP): private export SPEF_DIR := $(TOP)/final/parasitics
$(ECO1_TIMING_TOP): $(TOP)/final/dse_top.odb flow/dse_top_eco1/timing.tcl
$(ECO1_TIMING_ECO): private export FLOW_INPUT := $(ECO1)/final/dse_top.odb
$(ECO1_TIMING_ECO): private export SPEF_DIR := $(ECO1)/final/parasitics
$(ECO1_TIMING_ECO): private export SINK_PATTERN := u_config.expr_disable_q*
$(ECO1_TIMING_ECO): $(ECO1)/final/dse_top.odb flow/dse_top_eco1/timing.tcl
$(ECO1_TIMING): private export SIGNOFF_MODE = $(lastword $(subst _, ,$(basename $(@F))))
$(ECO1_TIMING): private export TIMING_REPORT = $@
$(ECO1_TIMING):
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top_eco1/timing.tcl,$(ECO1)/logs/timing_$(basename $(@F)).log)
	@cat $@

# CHECKS
# Every cell of the released layout must stand where it stood, with its own master. The comparison also counts
# the cells added and removed and the nets whose wires changed, and lists them for the picture.
ECO1_COMPARE := $(ECO1)/compare
ECO1_SPOILED_CELL := u_merge.match_valid_q$$_DFFE_PP0P_

.PHONY: eco1-check eco1-check-selftest eco1-picture
eco1-check: $(ECO1_COMPARE)/added.txt

$(ECO1_COMPARE)/added.txt: $(ECO1)/final/dse_top.def $(TOP)/final/dse_top.def scripts/eco/compare_layouts.py
	python3 scripts/eco/compare_layouts.py $(TOP)/final/dse_top.def $(ECO1)/final/dse_top.def --out $(ECO1_COMPARE) \
	    > $(ECO1_COMPARE).log 2>&1 || { cat $(ECO1_COMPARE).log; exit 1; }
	@cat $(ECO1_COMPARE).log

# A copy of the final DEF with one released flop shifted must fail the comparison.
eco1-check-selftest: $(ECO1)/final/dse_top.def $(TOP)/final/dse_top.def scripts/eco/compare_layouts.py
	@mkdir -p $(ECO1)/selftest
	@sed -e '/^ *- $(subst .,\.,$(subst $$,\$$,$(ECO1_SPOILED_CELL))) /s/PLACED ( [0-9]* /PLACED ( 1000320 /' \
	    $(ECO1)/final/dse_top.def > $(ECO1)/selftest/moved.def
	@if python3 scripts/eco/compare_layouts.py $(TOP)/final/dse_top.def $(ECO1)/selftest/moved.def \
	    --out $(ECO1)/selftest/compare > $(ECO1)/selftest/compare.log 2>&1; then \
	    echo "selftest: a moved flop was not caught"; exit 1; \
	fi
	@grep '^FAIL' $(ECO1)/selftest/compare.log
	@echo "selftest: the comparison fails on a moved flop"

# PICTURE
# The spine with the new cells highlighted, and the part of it around the new flops.
ECO1_PICTURES := $(ECO1)/pictures/dse_top_eco1_spine.png $(ECO1)/pictures/dse_top_eco1_flops.png
eco1-picture: $(ECO1_PICTURES)

$(filter-out $(firstword $(ECO1_PICTURES)),$(ECO1_PICTURES)): $(firstword $(ECO1_PICTURES))
$(firstword $(ECO1_PICTURES)): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(firstword $(ECO1_PICTURES)): private export PICTURE_DEF := $(ECO1)/final/dse_top.def
$(firstword $(ECO1_PICTURES)): private export ADDED_CELLS := $(ECO1_COMPARE)/added.txt
$(firstword $(ECO1_PICTURES)): private export PICTURE_DIR := $(abspath $(ECO1))/pictures
$(firstword $(ECO1_PICTURES)): $(ECO1_COMPARE)/added.txt flow/dse_top_eco1/picture.tcl
	@mkdir -p $(ECO1)/pictures
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/dse_top_eco1/picture.tcl,$(ECO1)/logs/picture.log)

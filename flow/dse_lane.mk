# LANE
LANE := $(BUILD)/dse_lane
LANE_FILELIST ?= rtl/dse_lane.f
LANE_RTL = $(shell sed -e 's#//.*##' $(LANE_FILELIST) 2>/dev/null)
LANE_SDC := constraints/dse_lane.sdc
LANE_SETUP := flow/dse_lane/setup.tcl
# The rule count is the lane RTL's own default, so that the netlist and the RTL never differ.
RULES := $(shell sed -n 's/.*parameter int RULES = \([0-9]*\).*/\1/p' rtl/dse_lane.sv)
LANE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Every stage of the lane sees the lane's design, constraints and macros.
LANE_STAGES := $(LANE)/synth/dse_lane.v $(LANE)/2_floorplan.odb $(LANE)/3_place_global.odb \
    $(LANE)/4_place_detail.odb $(LANE)/dse_lane_placed.png $(LANE)/equivalence/pass $(LANE)/5_cts.odb \
    $(LANE)/6_groute.odb $(LANE)/7_route.odb $(LANE)/8_eco.odb $(LANE)/final/dse_lane.odb \
    $(LANE)/dse_lane_routed.png
$(LANE_STAGES): export DESIGN := dse_lane
$(LANE_STAGES): export BLOCK_SETUP := $(LANE_SETUP)
$(LANE_STAGES): export SDC_FILE := $(LANE_SDC)
LANE_MACRO_LEFS := $(foreach macro,$(LANE_MACROS),$(call macro_view,lef,$(macro).lef))
LANE_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(call macro_view,lib,$(macro)_slow_1p08V_125C.lib))
$(LANE_STAGES): export MACRO_LEFS := $(LANE_MACRO_LEFS)
$(LANE_STAGES): export MACRO_SLOW_LIBS := $(LANE_MACRO_LIBS)

# Stages after placement repair and report at every corner, each with its own cell and macro libraries.
LANE_CORNERS := slow typ fast
LANE_LIBS_slow := $(STDCELL_SLOW_LIB) $(LANE_MACRO_LIBS)
LANE_LIBS_typ := $(STDCELL_TYP_LIB) $(foreach macro,$(LANE_MACROS),$(call macro_view,lib,$(macro)_typ_1p20V_25C.lib))
LANE_LIBS_fast := $(STDCELL_FAST_LIB) $(foreach macro,$(LANE_MACROS),$(call macro_view,lib,$(macro)_fast_1p32V_m55C.lib))
LANE_CORNER_LIBS := $(foreach corner,$(LANE_CORNERS),$(LANE_LIBS_$(corner)))

LANE_VIEWS := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_SLOW_LIB) $(PLATFORM_RC) $(LANE_MACRO_LEFS) $(LANE_MACRO_LIBS)
FLOW_COMMON := $(LAYOUT_HOOKS) flow/lib/setup.tcl flow/lib/checks.tcl $(LANE_SETUP) $(LANE_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(LANE_VIEWS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-groute lane-route lane-eco lane-final ci-flow lane-equivalence check-floorplan check-floorplan-selftest
lane-synth: $(LANE)/synth/dse_lane.v $(LANE)/synth/counts.txt
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/4_place_detail.odb $(LANE)/dse_lane_placed.png
lane-cts: $(LANE)/5_cts.odb
lane-groute: $(LANE)/6_groute.odb
lane-route: $(LANE)/7_route.odb
lane-eco: $(LANE)/8_eco.odb
lane-final: $(LANE)/final/dse_lane.odb $(LANE)/final/dse_lane.gds $(LANE)/dse_lane_routed.png
ci-flow: $(LANE)/3_place_global.odb check-floorplan
lane-equivalence: $(LANE)/equivalence/pass
CI_TARGETS += ci-flow lane-equivalence check-floorplan-selftest

# SYNTHESIS
$(LANE)/stamps/synth: FORCE
	$(call content_stamp,$(LANE_FILELIST) $(LANE_RTL) $(SYNTH_SCRIPT) $(LANE_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(SYNTH_STDCELL_LIB) $(TECH_LEF) $(LANE_MACRO_LEFS) $(LANE_MACRO_LIBS),RULES=$(RULES) effort=$(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(LANE)/synth/dse_lane.v: private export SYNTH_DIR := $(LANE)/synth
$(LANE)/synth/dse_lane.v: private export SYNTH_FILELIST := $(LANE_FILELIST)
$(LANE)/synth/dse_lane.v: private export RULES := $(RULES)
$(LANE)/synth/dse_lane.v: $(LANE)/stamps/synth
	$(call logged,$(SYNTHESIZE),$(LANE)/logs/1_synth.log)

$(LANE)/synth/counts.txt: $(LANE)/synth/dse_lane.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< $(STDCELL_LEF) $(LANE_MACRO_LEFS) > $@
	@cat $@

# FLOORPLAN
# Outline, banks, blockages, pins, scan flops and the power grid.
$(LANE)/stamps/floorplan: $(LANE)/synth/dse_lane.v FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/dse_lane/floorplan.tcl flow/lib/floorplan.tcl flow/lib/macros.tcl flow/lib/pins.tcl views/dse_lane/pins/south.csv flow/lib/scan.tcl flow/lib/power.tcl,$(TOOL_VERSIONS))

$(LANE)/2_floorplan.odb: private export FLOW_NETLIST := $(LANE)/synth/dse_lane.v
$(LANE)/2_floorplan.odb: private export FLOW_OUTPUT := $(LANE)/2_floorplan
$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

# GLOBAL PLACEMENT
# Timing-driven placement, spare cells, scan chains stitched by location, placement again and design-rule repair.
$(LANE)/stamps/place_global: $(LANE)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/lib/place_global.tcl flow/lib/scan.tcl flow/lib/spares.tcl,$(TOOL_VERSIONS))

$(LANE)/3_place_global.odb: private export FLOW_INPUT := $(LANE)/2_floorplan.odb
$(LANE)/3_place_global.odb: private export FLOW_OUTPUT := $(LANE)/3_place_global
$(LANE)/3_place_global.odb: $(LANE)/stamps/place_global
	$(call logged,$(PLACE_AND_ROUTE) flow/lib/place_global.tcl,$(LANE)/logs/3_place_global.log)

# DETAILED PLACEMENT
$(LANE)/stamps/place_detail: $(LANE)/3_place_global.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/lib/place_detail.tcl flow/lib/spares.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(LANE)/4_place_detail.odb: private export FLOW_INPUT := $(LANE)/3_place_global.odb
$(LANE)/4_place_detail.odb: private export FLOW_OUTPUT := $(LANE)/4_place_detail
$(LANE)/4_place_detail.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/4_place_detail.odb: $(LANE)/stamps/place_detail
	$(call logged,$(PLACE_AND_ROUTE) flow/lib/place_detail.tcl,$(LANE)/logs/4_place_detail.log)
	@cat $(LANE)/reports/timing.txt | head -n 5

$(LANE)/dse_lane_placed.png: private export PICTURE_DEF := $(LANE)/4_place_detail.def
$(LANE)/dse_lane_placed.png: private export PICTURE_FILE := $(abspath $(LANE))/dse_lane_placed.png
$(LANE)/dse_lane_placed.png: $(LANE)/4_place_detail.odb flow/lib/picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl,$(LANE)/logs/picture.log)

# CLOCK TREE
# The tree, the capture bank's lead on its read registers, then repair on the tree at every corner.
LANE_MULTI_CORNER := FLOW_CORNERS="$(LANE_CORNERS)" CORNER_LIBS_slow="$(LANE_LIBS_slow)" \
    CORNER_LIBS_typ="$(LANE_LIBS_typ)" CORNER_LIBS_fast="$(LANE_LIBS_fast)"

$(LANE)/stamps/cts: $(LANE)/4_place_detail.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) $(LANE_CORNER_LIBS) flow/dse_lane/clock.tcl flow/lib/clocks.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(LANE)/5_cts.odb: private export FLOW_INPUT := $(LANE)/4_place_detail.odb
$(LANE)/5_cts.odb: private export FLOW_OUTPUT := $(LANE)/5_cts
$(LANE)/5_cts.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/5_cts.odb: $(LANE)/stamps/cts
	$(call logged,$(LANE_MULTI_CORNER) $(PLACE_AND_ROUTE) flow/dse_lane/clock.tcl,$(LANE)/logs/5_cts.log)
	@cat $(LANE)/reports/clock_tree.txt $(LANE)/reports/cts_timing.txt

# GLOBAL ROUTE
# Routes, repair on them and antenna diodes, judged before any detailed routing.
$(LANE)/stamps/groute: $(LANE)/5_cts.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) $(LANE_CORNER_LIBS) flow/lib/route_global.tcl flow/lib/clocks.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(LANE)/6_groute.odb: private export FLOW_INPUT := $(LANE)/5_cts.odb
$(LANE)/6_groute.odb: private export FLOW_OUTPUT := $(LANE)/6_groute
$(LANE)/6_groute.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/6_groute.odb: $(LANE)/stamps/groute
	$(call logged,$(LANE_MULTI_CORNER) $(PLACE_AND_ROUTE) flow/lib/route_global.tcl,$(LANE)/logs/6_groute.log)
	@cat $(LANE)/reports/groute_timing.txt

# DETAILED ROUTE
# Fillers, then the wires on the global routes.
$(LANE)/stamps/route: $(LANE)/6_groute.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) $(LANE_CORNER_LIBS) $(EXTRACTION_RULES) flow/lib/route_detail.tcl flow/lib/spares.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(LANE)/7_route.odb: private export FLOW_INPUT := $(LANE)/6_groute.odb
$(LANE)/7_route.odb: private export FLOW_OUTPUT := $(LANE)/7_route
$(LANE)/7_route.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/7_route.odb: $(LANE)/stamps/route
	$(call logged,$(LANE_MULTI_CORNER) $(PLACE_AND_ROUTE) flow/lib/route_detail.tcl,$(LANE)/logs/7_route.log)
	@grep -E '^route:' $(LANE)/logs/7_route.log

# ECO
# Routed timing at every corner on extracted wires, and a repair of whatever still fails there.
$(LANE)/stamps/eco: $(LANE)/7_route.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) $(LANE_CORNER_LIBS) $(EXTRACTION_RULES) flow/dse_lane/eco.tcl flow/lib/parasitics.tcl flow/lib/clocks.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(LANE)/8_eco.odb: private export FLOW_INPUT := $(LANE)/7_route.odb
$(LANE)/8_eco.odb: private export FLOW_OUTPUT := $(LANE)/8_eco
$(LANE)/8_eco.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/8_eco.odb: $(LANE)/stamps/eco
	$(call logged,$(LANE_MULTI_CORNER) $(PLACE_AND_ROUTE) flow/dse_lane/eco.tcl,$(LANE)/logs/8_eco.log)
	@grep -E '^eco:' $(LANE)/logs/8_eco.log
	@cat $(LANE)/reports/route_timing.txt

# FINAL LAYOUT
# Database, DEF, netlists and GDS of the lane as routed, then its parasitics at each corner for the views.
LANE_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(LANE_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
LANE_FINAL := $(LANE)/final/dse_lane.odb $(LANE)/final/dse_lane.def $(LANE)/final/dse_lane_unfilled.gds \
    $(foreach corner,$(LANE_CORNERS),$(LANE)/views/dse_lane_$(corner).spef)

$(LANE)/stamps/final: $(LANE)/8_eco.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) $(LANE_CORNER_LIBS) $(EXTRACTION_RULES) $(LANE_GDS_CELLS) $(PLATFORM)/sg13g2.lyt flow/lib/final.tcl flow/lib/spares.tcl flow/lib/parasitics.tcl flow/lib/clocks.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(filter-out $(LANE)/final/dse_lane.odb,$(LANE_FINAL)): $(LANE)/final/dse_lane.odb
$(LANE)/final/dse_lane.odb: private export FLOW_INPUT := $(LANE)/8_eco.odb
$(LANE)/final/dse_lane.odb: private export FINAL_DIR := $(LANE)/final
$(LANE)/final/dse_lane.odb: private export SPEF_DIR := $(LANE)/views
$(LANE)/final/dse_lane.odb: private export FLOW_REPORTS := $(LANE)/reports
$(LANE)/final/dse_lane.odb: private export GDS_TECH := $(PLATFORM)/sg13g2.lyt
$(LANE)/final/dse_lane.odb: private export GDS_CELLS := $(LANE_GDS_CELLS)
$(LANE)/final/dse_lane.odb: $(LANE)/stamps/final
	$(call logged,$(LANE_MULTI_CORNER) $(PLACE_AND_ROUTE) flow/lib/final.tcl,$(LANE)/logs/9_final.log)
	@cat $(LANE)/reports/final_route.txt $(LANE)/reports/final_timing.txt $(LANE)/reports/final_clock_tree.txt

# FILL
# Metal1 to Metal5 inside the outline, clear of the SRAMs on the layers that they block, into a copy of the final
# GDS, with each layer's density. The decaps in the rows carry the Activ, and the top fills TopMetal1 over the lane.
LANE_FILL := --layers Metal1,Metal2,Metal3,Metal4,Metal5 --measure Activ,GatPoly \
    --keep-out 'RM_IHPSG13_*:Metal1,Metal2,Metal3,Metal4'

$(LANE)/stamps/fill: $(LANE)/final/dse_lane_unfilled.gds FORCE
	$(call content_stamp,$< flow/lib/fill.py,$(LANE_FILL))

$(LANE)/final/dse_lane.gds: $(LANE)/stamps/fill
	$(call logged,$(KLAYOUT_PYTHON) flow/lib/fill.py --gds $(LANE)/final/dse_lane_unfilled.gds --top dse_lane \
	    --out $@ --report $(LANE)/reports/fill.tsv $(LANE_FILL),$(LANE)/logs/10_fill.log)
	@cat $(LANE)/reports/fill.tsv

$(LANE)/dse_lane_routed.png: private export PICTURE_DEF := $(LANE)/final/dse_lane.def
$(LANE)/dse_lane_routed.png: private export PICTURE_FILE := $(abspath $(LANE))/dse_lane_routed.png
$(LANE)/dse_lane_routed.png: $(LANE)/final/dse_lane.odb flow/lib/picture_routed.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture_routed.tcl,$(LANE)/logs/picture_routed.log)

# WIRE ESTIMATES
# The placement and global-route estimates of the worst routed paths against their extraction, at the slow corner.
.PHONY: lane-wires
lane-wires: private export DESIGN := dse_lane
lane-wires: private export BLOCK_SETUP := $(LANE_SETUP)
lane-wires: private export SDC_FILE := $(LANE_SDC)
lane-wires: private export MACRO_LEFS := $(LANE_MACRO_LEFS)
lane-wires: private export FLOW_INPUT := $(LANE)/7_route.odb
lane-wires: private export FLOW_REPORTS := $(LANE)/reports
lane-wires: $(LANE)/7_route.odb flow/dse_lane/wires.tcl
	$(call logged,FLOW_CORNERS=slow CORNER_LIBS_slow="$(LANE_LIBS_slow)" $(PLACE_AND_ROUTE) flow/dse_lane/wires.tcl,$(LANE)/logs/wires.log)
	@cat $(LANE)/reports/wire_estimates.txt

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with the scan outputs taken off and scan held off.
$(LANE)/equivalence/pass: $(LANE)/3_place_global.odb $(LANE_FILELIST) $(LANE_RTL)
	@rm -f $@
	$(call logged,$(call prove_equal,dse_lane,$(LANE_FILELIST),$(LANE)/3_place_global.v,$(LANE)/synth/stages,$(LANE)/equivalence,RULES=$(RULES),scan_out,scan_en test_mode),$(LANE)/logs/equivalence.log)
	@touch $@

# FLOORPLAN CHECK
# The placed lane and the flow's settings against the floorplan and scan targets, then the same check on copies
# spoiled one way each, every one of which must fail.
LANE_CHECKED_DEF := $(LANE)/3_place_global.def
check-floorplan check-floorplan-selftest: export MACRO_LEFS := $(LANE_MACRO_LEFS)

check-floorplan: private export CHECK_DEF := $(LANE_CHECKED_DEF)
check-floorplan: export BLOCK_SETUP := $(LANE_SETUP)
check-floorplan: $(LANE)/3_place_global.odb scripts/check_floorplan.tcl
	$(call logged,openroad -no_splash -no_init -exit scripts/check_floorplan.tcl,$(LANE)/logs/check_floorplan.log)
	@grep -E '^(ok|FAIL):|^floorplan check' $(LANE)/logs/check_floorplan.log

check-floorplan-selftest: $(LANE)/3_place_global.odb scripts/check_floorplan.tcl scripts/floorplan_faults.py
	@rm -rf $(LANE)/selftest
	@python3 scripts/floorplan_faults.py $(LANE_CHECKED_DEF) $(LANE_SETUP) $(LANE)/selftest
	@for case in $$(ls $(LANE)/selftest); do \
	    CHECK_DEF=$(LANE)/selftest/$$case/check.def BLOCK_SETUP=$(LANE)/selftest/$$case/setup.tcl \
	        openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(LANE)/selftest/$$case/check.log 2>&1; \
	    status=$$?; \
	    if [ $$case = good ]; then \
	        [ $$status -eq 0 ] || { echo "selftest: the good layout fails"; exit 1; }; \
	    elif [ $$status -eq 0 ] || ! grep -q '^FAIL:' $(LANE)/selftest/$$case/check.log; then \
	        echo "selftest: $$case was not caught"; exit 1; \
	    fi; \
	    echo "selftest: $$case $$(grep -m 1 '^FAIL:' $(LANE)/selftest/$$case/check.log || echo passes)"; \
	done

# VIEWS
# The abstract, netlist and timing views follow the last stage of the lane flow, so that the top can work
# with the lane as it stands.
LANE_VIEW_SOURCE := $(LANE)/final/dse_lane.odb
LANE_VIEW_CLOCK_TREE := 1
LANE_VIEW_SPEF_slow := $(LANE)/views/dse_lane_slow.spef
LANE_VIEW_SPEF_typ := $(LANE)/views/dse_lane_typ.spef
LANE_VIEW_SPEF_fast := $(LANE)/views/dse_lane_fast.spef
LANE_VIEW_DIR := $(LANE)/views
LANE_TIMING_VIEWS := $(foreach corner,$(LANE_CORNERS),$(LANE_VIEW_DIR)/dse_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEW_DIR)/dse_lane.lef $(LANE_VIEW_DIR)/dse_lane.v $(LANE_TIMING_VIEWS)

# Private, since the lane's stages are prerequisites of the views and would otherwise take the final database as
# their input.
$(LANE_VIEW_DIR)/dse_lane.lef $(LANE_VIEW_DIR)/dse_lane.v $(LANE_TIMING_VIEWS): private export DESIGN := dse_lane
$(LANE_VIEW_DIR)/dse_lane.lef $(LANE_VIEW_DIR)/dse_lane.v $(LANE_TIMING_VIEWS): private export BLOCK_SETUP := $(LANE_SETUP)
$(LANE_VIEW_DIR)/dse_lane.lef $(LANE_VIEW_DIR)/dse_lane.v $(LANE_TIMING_VIEWS): private export FLOW_INPUT := $(LANE_VIEW_SOURCE)

$(LANE)/stamps/abstract: $(LANE_VIEW_SOURCE) FORCE
	$(call content_stamp,$< $(LANE_SETUP) flow/lib/abstract.tcl,$(TOOL_VERSIONS))

$(LANE_VIEW_DIR)/dse_lane.v: $(LANE_VIEW_DIR)/dse_lane.lef
$(LANE_VIEW_DIR)/dse_lane.lef: private export VIEW_LEF := $(LANE_VIEW_DIR)/dse_lane.lef
$(LANE_VIEW_DIR)/dse_lane.lef: private export VIEW_NETLIST := $(LANE_VIEW_DIR)/dse_lane.v
$(LANE_VIEW_DIR)/dse_lane.lef: $(LANE)/stamps/abstract
	@mkdir -p $(@D)
	$(call logged,$(PLACE_AND_ROUTE) flow/lib/abstract.tcl,$(LANE)/logs/views_abstract.log)

# The views' constraints leave out the driving cells, which a timing model would count into every arc.
$(LANE_VIEW_DIR)/dse_lane.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@

# Each corner's view is written in a session of its own, with only that corner's libraries loaded.
$(LANE)/stamps/view_%: $(LANE_VIEW_SOURCE) $(LANE_VIEW_DIR)/dse_lane.sdc FORCE
	$(call content_stamp,$(LANE_VIEW_SOURCE) $(LANE_VIEW_DIR)/dse_lane.sdc $(LANE_LIBS_$*) $(LANE_VIEW_SPEF_$*) $(SIGNOFF_SDC_DIR)/sdc.tcl $(PLATFORM_RC) $(LANE_SETUP) flow/lib/timing_view.tcl,tree=$(LANE_VIEW_CLOCK_TREE) $(TOOL_VERSIONS))

$(LANE_TIMING_VIEWS): $(LANE_VIEW_DIR)/dse_lane_%.lib: $(LANE)/stamps/view_%
	@mkdir -p $(@D)
	$(call logged,VIEW_CORNER=$* VIEW_LIBS="$(LANE_LIBS_$*)" VIEW_SDC=$(LANE_VIEW_DIR)/dse_lane.sdc \
	    VIEW_SPEF="$(LANE_VIEW_SPEF_$*)" VIEW_CLOCK_TREE=$(LANE_VIEW_CLOCK_TREE) VIEW_FILE=$@ \
	    $(PLACE_AND_ROUTE) flow/lib/timing_view.tcl,$(LANE)/logs/views_$*.log)

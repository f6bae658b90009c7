# TOP
TOP := $(BUILD)/dse_top
TOP_FILELIST := rtl/dse_top.f
TOP_RTL = $(shell sed -e 's#//.*##' $(TOP_FILELIST) 2>/dev/null)
TOP_SDC := constraints/dse_top.sdc
TOP_SETUP := flow/dse_top/setup.tcl
TOP_THREADS := 6

# LANE VIEWS
# The hardened lane enters as the abstract, timing views and layout that the lane flow writes. Every layout stage
# names them as prerequisites, so make brings them up to date first.
TOP_LANE_VIEWS := $(BUILD)/dse_lane/views
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/dse_lane.lef
TOP_LANE_GDS := $(BUILD)/dse_lane/final/dse_lane.gds
TOP_CORNERS := slow typ fast
TOP_LANE_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_LANE_VIEWS)/dse_lane_$(corner).lib)

# Stages before the clock tree time the slow corner alone. Later stages read every corner, each with its own
# cell library and lane view.
TOP_LIBS_slow := $(STDCELL_SLOW_LIB) $(TOP_LANE_VIEWS)/dse_lane_slow.lib
TOP_LIBS_typ := $(STDCELL_TYP_LIB) $(TOP_LANE_VIEWS)/dse_lane_typ.lib
TOP_LIBS_fast := $(STDCELL_FAST_LIB) $(TOP_LANE_VIEWS)/dse_lane_fast.lib
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(TOP_LANE_GDS)
TOP_KIT_FILES := $(EXTRACTION_RULES) $(PLATFORM)/sg13g2.lyt

TOP_PLACE := $(TOP)/2_floorplan.odb $(TOP)/3_place_global.odb $(TOP)/4_place_detail.odb $(TOP)/dse_top_placed.png
TOP_LATE := $(TOP)/5_cts.odb $(TOP)/6_global_route.odb $(TOP)/7_route.odb $(TOP)/8_eco.odb \
    $(TOP)/final/dse_top.odb $(TOP)/dse_top_routed.png
TOP_FINAL := $(TOP)/final/dse_top.odb $(TOP)/final/dse_top.def $(TOP)/final/dse_top_unfilled.gds
TOP_STAGES := $(TOP)/synth/dse_top.v $(TOP_PLACE) $(TOP_LATE)
$(TOP_STAGES): private export DESIGN := dse_top
$(TOP_STAGES): private export BLOCK_SETUP := $(TOP_SETUP)
$(TOP_STAGES): private export SDC_FILE := $(TOP_SDC)
$(TOP_STAGES): private export THREADS := $(TOP_THREADS)
$(TOP_STAGES): private export TOP_LAYOUT_HOOKS := tools/top_layout.tcl
$(TOP)/synth/dse_top.v: export MACRO_LEFS :=
$(TOP)/synth/dse_top.v: export MACRO_SLOW_LIBS :=
$(TOP_PLACE) $(TOP_LATE): private export MACRO_LEFS := $(TOP_LANE_LEF)
$(TOP_PLACE) $(TOP_LATE): private export MACRO_SLOW_LIBS := $(TOP_LANE_VIEWS)/dse_lane_slow.lib
$(TOP_LATE): private export FLOW_CORNERS := $(TOP_CORNERS)
$(TOP_LATE): private export CORNER_LIBS_slow := $(TOP_LIBS_slow)
$(TOP_LATE): private export CORNER_LIBS_typ := $(TOP_LIBS_typ)
$(TOP_LATE): private export CORNER_LIBS_fast := $(TOP_LIBS_fast)

TOP_COMMON = flow/lib/setup.tcl flow/lib/checks.tcl flow/dse_top/procs.tcl $(TOP_SETUP) $(TOP_SDC) \
    $(SIGNOFF_SDC_DIR)/sdc.tcl $(TOP_LANE_LEF) $(TOP_LANE_VIEWS)/dse_lane_slow.lib
TOP_LATE_COMMON = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/clocks.tcl flow/lib/reports.tcl flow/dse_top/procs.tcl \
    flow/dse_top/reports.tcl $(TOP_SETUP) $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(LAYOUT_HOOKS) $(TOP_LANE_LEF) \
    tools/top_layout.tcl $(TOP_LANE_LIBS) $(TOP_LIBS_slow) $(TOP_LIBS_typ) $(TOP_LIBS_fast) $(TOP_KIT_FILES)

.PHONY: top-synth top-floorplan top-place top-cts top-route
top-synth: $(TOP)/synth/dse_top.v $(TOP)/synth/counts.txt
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/4_place_detail.odb $(TOP)/dse_top_placed.png
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP_FINAL) $(TOP)/final/dse_top.gds $(TOP)/dse_top_routed.png

# SYNTHESIS
# Each lane stays an instance of the hardened partition. Synthesis reads none of the lane's views, so that it
# runs before the lane flow has written them.
$(TOP)/stamps/synth: FORCE
	$(call content_stamp,$(TOP_FILELIST) $(TOP_RTL) tools/top_synth.tcl $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,effort=$(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(TOP)/synth/dse_top.v: SYNTH_SCRIPT := tools/top_synth.tcl
$(TOP)/synth/dse_top.v: private export SYNTH_DIR := $(TOP)/synth
$(TOP)/synth/dse_top.v: private export SYNTH_FILELIST := $(TOP_FILELIST)
$(TOP)/synth/dse_top.v: private export BLACKBOXES := dse_lane
$(TOP)/synth/dse_top.v: $(TOP)/stamps/synth
	$(call logged,$(SYNTHESIZE),$(TOP)/logs/1_synth.log)

$(TOP)/synth/counts.txt: $(TOP)/synth/dse_top.v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< $(STDCELL_LEF) > $@
	@cat $@

# FLOORPLAN
# Outline from the lane's abstract, lanes, rows, pins, scan flops, the power grid and its taps.
$(TOP)/stamps/floorplan: $(TOP)/synth/dse_top.v $(TOP_COMMON) FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/floorplan.tcl flow/dse_top/power.tcl views/dse_top/pins/west.csv views/dse_top/pins/east.csv flow/lib/floorplan.tcl flow/lib/macros.tcl flow/lib/scan.tcl,$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb: private export FLOW_NETLIST := $(TOP)/synth/dse_top.v
$(TOP)/2_floorplan.odb: private export FLOW_OUTPUT := $(TOP)/2_floorplan
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# GLOBAL PLACEMENT
# Timing-driven placement, spare cells, the top's own chains stitched by location, placement again and repair.
$(TOP)/stamps/place_global: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/place_global.tcl flow/dse_top/scan.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(LAYOUT_HOOKS) tools/top_layout.tcl,$(TOOL_VERSIONS))

$(TOP)/3_place_global.odb: private export FLOW_INPUT := $(TOP)/2_floorplan.odb
$(TOP)/3_place_global.odb: private export FLOW_OUTPUT := $(TOP)/3_place_global
$(TOP)/3_place_global.odb: $(TOP)/stamps/place_global
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/place_global.tcl,$(TOP)/logs/3_place_global.log)

# DETAILED PLACEMENT
$(TOP)/stamps/place_detail: $(TOP)/3_place_global.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/place_detail.tcl flow/lib/spares.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(TOP)/4_place_detail.odb: private export FLOW_INPUT := $(TOP)/3_place_global.odb
$(TOP)/4_place_detail.odb: private export FLOW_OUTPUT := $(TOP)/4_place_detail
$(TOP)/4_place_detail.odb: private export FLOW_REPORTS := $(TOP)/reports/place
$(TOP)/4_place_detail.odb: $(TOP)/stamps/place_detail
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/place_detail.tcl,$(TOP)/logs/4_place_detail.log)
	@head -n 4 $(TOP)/reports/place/timing.txt

$(TOP)/dse_top_placed.png: private export PICTURE_DEF := $(TOP)/4_place_detail.def
$(TOP)/dse_top_placed.png: private export PICTURE_FILE := $(abspath $(TOP))/dse_top_placed.png
$(TOP)/dse_top_placed.png: $(TOP)/4_place_detail.odb flow/dse_top/picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/dse_top/picture.tcl,$(TOP)/logs/picture.log)

# CLOCK TREE
# Trees of both clocks, the scan enable's buffer tree, the port budgets read again against the tree, then repair
# at the slow and fast corners.
$(TOP)/stamps/cts: $(TOP)/4_place_detail.odb $(TOP_LANE_LIBS) FORCE
	$(call content_stamp,$< $(TOP_LATE_COMMON) flow/dse_top/clock.tcl,$(TOOL_VERSIONS))

$(TOP)/5_cts.odb: private export FLOW_INPUT := $(TOP)/4_place_detail.odb
$(TOP)/5_cts.odb: private export FLOW_OUTPUT := $(TOP)/5_cts
$(TOP)/5_cts.odb: private export FLOW_REPORTS := $(TOP)/reports/cts
$(TOP)/5_cts.odb: $(TOP)/stamps/cts
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/clock.tcl,$(TOP)/logs/5_cts.log)
	@cat $(TOP)/reports/cts/clock_tree.txt; head -n 6 $(TOP)/reports/cts/timing.txt

# GLOBAL ROUTE
# Antenna cells at the lanes' edges, the global route judged for overflow, repair on its wires and antennas.
$(TOP)/stamps/global_route: $(TOP)/5_cts.odb FORCE
	$(call content_stamp,$< $(TOP_LATE_COMMON) flow/dse_top/route_global.tcl,$(TOOL_VERSIONS))

$(TOP)/6_global_route.odb: private export FLOW_INPUT := $(TOP)/5_cts.odb
$(TOP)/6_global_route.odb: private export FLOW_OUTPUT := $(TOP)/6_global_route
$(TOP)/6_global_route.odb: private export FLOW_REPORTS := $(TOP)/reports/global_route
$(TOP)/6_global_route.odb: $(TOP)/stamps/global_route
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/route_global.tcl,$(TOP)/logs/6_global_route.log)
	@head -n 6 $(TOP)/reports/global_route/timing.txt

# DETAILED ROUTE
# Fill, then the wires on the global routes; the database and DEF are written before any extraction.
$(TOP)/stamps/route: $(TOP)/6_global_route.odb FORCE
	$(call content_stamp,$< $(TOP_LATE_COMMON) flow/dse_top/route_detail.tcl flow/lib/spares.tcl,$(TOOL_VERSIONS))

$(TOP)/7_route.odb: private export FLOW_INPUT := $(TOP)/6_global_route.odb
$(TOP)/7_route.odb: private export FLOW_OUTPUT := $(TOP)/7_route
$(TOP)/7_route.odb: private export FLOW_REPORTS := $(TOP)/reports/route
$(TOP)/7_route.odb: $(TOP)/stamps/route
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/route_detail.tcl,$(TOP)/logs/7_route.log)
	@grep -E '^route:' $(TOP)/logs/7_route.log

# ECO
# Routed timing at every corner on extracted wires, and a repair of what still fails there.
$(TOP)/stamps/eco: $(TOP)/7_route.odb FORCE
	$(call content_stamp,$< $(TOP_LATE_COMMON) flow/dse_top/eco.tcl flow/lib/parasitics.tcl,$(TOOL_VERSIONS))

$(TOP)/8_eco.odb: private export FLOW_INPUT := $(TOP)/7_route.odb
$(TOP)/8_eco.odb: private export FLOW_OUTPUT := $(TOP)/8_eco
$(TOP)/8_eco.odb: private export FLOW_REPORTS := $(TOP)/reports/eco
$(TOP)/8_eco.odb: $(TOP)/stamps/eco
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/eco.tcl,$(TOP)/logs/8_eco.log)
	@grep -E '^eco:' $(TOP)/logs/8_eco.log

# FINAL LAYOUT
# Database, DEF, netlists and one GDS with the cells' and the lane's own layouts, the router's checks, and the
# timing of the final layout at every corner.
$(TOP)/stamps/final: $(TOP)/8_eco.odb $(TOP_LANE_GDS) FORCE
	$(call content_stamp,$< $(TOP_LATE_COMMON) $(TOP_GDS_CELLS) flow/dse_top/final.tcl flow/lib/spares.tcl flow/lib/parasitics.tcl,$(TOOL_VERSIONS))

$(filter-out $(TOP)/final/dse_top.odb,$(TOP_FINAL)): $(TOP)/final/dse_top.odb
$(TOP)/final/dse_top.odb: private export FLOW_INPUT := $(TOP)/8_eco.odb
$(TOP)/final/dse_top.odb: private export FINAL_DIR := $(TOP)/final
$(TOP)/final/dse_top.odb: private export FLOW_REPORTS := $(TOP)/reports/final
$(TOP)/final/dse_top.odb: private export GDS_TECH := $(PLATFORM)/sg13g2.lyt
$(TOP)/final/dse_top.odb: private export GDS_CELLS := $(TOP_GDS_CELLS)
$(TOP)/final/dse_top.odb: $(TOP)/stamps/final
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/final.tcl,$(TOP)/logs/9_final.log)
	@cat $(TOP)/reports/final/route.txt; head -n 6 $(TOP)/reports/final/timing.txt

# FILL
# Metal1 to Metal5 outside the lanes and TopMetal1 over the whole die, into a copy of the final GDS, with each
# layer's density over the block, lanes included.
TOP_FILL := --layers Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 --measure Activ,GatPoly,TopMetal2 \
    --keep-out 'dse_lane:Metal1,Metal2,Metal3,Metal4,Metal5'

$(TOP)/stamps/fill: $(TOP)/final/dse_top_unfilled.gds FORCE
	$(call content_stamp,$< flow/lib/fill.py,$(TOP_FILL))

$(TOP)/final/dse_top.gds: $(TOP)/stamps/fill
	$(call logged,$(KLAYOUT_PYTHON) flow/lib/fill.py --gds $(TOP)/final/dse_top_unfilled.gds --top dse_top \
	    --out $@ --report $(TOP)/reports/final/fill.tsv $(TOP_FILL),$(TOP)/logs/10_fill.log)
	@cat $(TOP)/reports/final/fill.tsv

$(TOP)/dse_top_routed.png: private export PICTURE_DEF := $(TOP)/final/dse_top.def
$(TOP)/dse_top_routed.png: private export PICTURE_FILE := $(abspath $(TOP))/dse_top_routed.png
$(TOP)/dse_top_routed.png: $(TOP)/final/dse_top.def flow/lib/picture_routed.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture_routed.tcl,$(TOP)/logs/picture_routed.log)

# TOP
TOP := $(BUILD)/dse_top
TOP_FILELIST := rtl/dse_top.f
TOP_RTL = $(shell sed -e 's#//.*##' $(TOP_FILELIST) 2>/dev/null)
TOP_SDC := constraints/dse_top.sdc
TOP_SETUP := flow/dse_top/setup.tcl
TOP_THREADS := 4

# The hardened lane enters as its abstract and, once its flow writes one, its slow timing view. Without a view the
# lanes have no arcs and the paths through them are not timed.
LANE_VIEWS := $(BUILD)/dse_lane/views
LANE_LEF ?= $(LANE_VIEWS)/dse_lane.lef
LANE_SLOW_LIB ?= $(LANE_VIEWS)/dse_lane_slow.lib
TOP_LANE_LIBS = $(wildcard $(LANE_SLOW_LIB))
TOP_LANE_VIEWS = $(wildcard $(LANE_LEF)) $(TOP_LANE_LIBS)

# Synthesis needs none of the lane's views, so it also runs before the lane flow has written them. Layout needs
# the abstract.
TOP_LAYOUT := $(TOP)/2_floorplan.odb $(TOP)/3_place_global.odb $(TOP)/4_place_detail.odb $(TOP)/dse_top_placed.png
TOP_STAGES := $(TOP)/synth/dse_top.v $(TOP_LAYOUT)
$(TOP_STAGES): export DESIGN := dse_top
$(TOP_STAGES): export BLOCK_SETUP := $(TOP_SETUP)
$(TOP_STAGES): export SDC_FILE := $(TOP_SDC)
$(TOP_STAGES): export MACRO_SLOW_LIBS = $(TOP_LANE_LIBS)
$(TOP_STAGES): export THREADS := $(TOP_THREADS)
$(TOP)/synth/dse_top.v: export MACRO_LEFS = $(wildcard $(LANE_LEF))
$(TOP_LAYOUT): export MACRO_LEFS := $(LANE_LEF)

TOP_COMMON = flow/lib/setup.tcl flow/lib/checks.tcl flow/dse_top/procs.tcl $(TOP_SETUP) $(TOP_SDC) \
    $(SIGNOFF_SDC_DIR)/sdc.tcl $(LANE_LEF) $(TOP_LANE_LIBS)

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP)/synth/dse_top.v $(TOP)/synth/counts.txt
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/4_place_detail.odb $(TOP)/dse_top_placed.png

# SYNTHESIS
# Each lane stays an instance of the hardened partition.
$(TOP)/stamps/synth: FORCE
	$(call content_stamp,$(TOP_FILELIST) $(TOP_RTL) tools/top_synth.tcl $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(TOP_LANE_VIEWS),effort=$(SYNTH_EFFORT) $(TOOL_VERSIONS))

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
$(TOP)/stamps/floorplan: $(TOP)/synth/dse_top.v $(LANE_LEF) FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/floorplan.tcl flow/dse_top/power.tcl flow/lib/floorplan.tcl flow/lib/macros.tcl flow/lib/scan.tcl,$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb: private export FLOW_NETLIST := $(TOP)/synth/dse_top.v
$(TOP)/2_floorplan.odb: private export FLOW_OUTPUT := $(TOP)/2_floorplan
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# GLOBAL PLACEMENT
# Timing-driven placement, the top's own chains stitched by location, placement again and design-rule repair.
$(TOP)/stamps/place_global: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/place_global.tcl flow/dse_top/scan.tcl flow/lib/scan.tcl,$(TOOL_VERSIONS))

$(TOP)/3_place_global.odb: private export FLOW_INPUT := $(TOP)/2_floorplan.odb
$(TOP)/3_place_global.odb: private export FLOW_OUTPUT := $(TOP)/3_place_global
$(TOP)/3_place_global.odb: $(TOP)/stamps/place_global
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/place_global.tcl,$(TOP)/logs/3_place_global.log)

# DETAILED PLACEMENT
$(TOP)/stamps/place_detail: $(TOP)/3_place_global.odb FORCE
	$(call content_stamp,$< $(TOP_COMMON) flow/dse_top/place_detail.tcl flow/lib/reports.tcl,$(TOOL_VERSIONS))

$(TOP)/4_place_detail.odb: private export FLOW_INPUT := $(TOP)/3_place_global.odb
$(TOP)/4_place_detail.odb: private export FLOW_OUTPUT := $(TOP)/4_place_detail
$(TOP)/4_place_detail.odb: private export FLOW_REPORTS := $(TOP)/reports
$(TOP)/4_place_detail.odb: $(TOP)/stamps/place_detail
	$(call logged,$(PLACE_AND_ROUTE) flow/dse_top/place_detail.tcl,$(TOP)/logs/4_place_detail.log)
	@head -n 4 $(TOP)/reports/timing.txt

$(TOP)/dse_top_placed.png: private export PICTURE_DEF := $(TOP)/4_place_detail.def
$(TOP)/dse_top_placed.png: private export PICTURE_FILE := $(abspath $(TOP))/dse_top_placed.png
$(TOP)/dse_top_placed.png: $(TOP)/4_place_detail.odb flow/dse_top/picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/dse_top/picture.tcl,$(TOP)/logs/picture.log)

# POWER INTEGRITY
# Static drop per rail and level, current density per layer and via class, tap currents and the top's drop maps,
# all from the sign-off runs' power, activity and grid solutions and from their layouts. Each level of the block
# has its own results in build/power/LEVEL, over the same lanes.
POWER_LEVELS ?= dse_top
POWER_LEVEL ?= dse_top
POWER := $(BUILD)/power/$(POWER_LEVEL)
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff/dse_lane
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/$(POWER_LEVEL)
POWER_LANE_LEF ?= $(BUILD)/dse_lane/views/dse_lane.lef
# The block's drop maps are the committed pictures. Those of another level stay beside its results.
POWER_IMAGES_dse_top := doc/images
POWER_IMAGES = $(or $(POWER_IMAGES_$(POWER_LEVEL)),$(POWER)/maps)
# A level's workload runs on its own RTL and testbench. An ECO's level names its patched copy in
# POWER_FILELIST_LEVEL and POWER_BENCH_LEVEL, and the target that makes that copy in POWER_SOURCES_LEVEL.
POWER_FILELIST_dse_top := rtl/dse_top.f
POWER_BENCH_dse_top := tb/dse_tb.sv
POWER_SCALE := 1.25
POWER_SHARE := 0.7
POWER_LANE_PCT := 0.4
POWER_TOP_PCT := 1.2
POWER_TARGET_PCT := 2.0
POWER_VOLTS := 1.2
POWER_MAP_UM := 10
POWER_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
POWER_DIE := 4018.08 2509.92
POWER_TIMEOUT := 900
POWER_THREADS ?= 4

POWER_LANE_INPUTS = $(POWER_LANE_SIGNOFF)/report.json $(POWER_LANE_SIGNOFF)/layout/final.def \
    $(POWER_LANE_SIGNOFF)/ir/VDD.current.csv $(POWER_LANE_SIGNOFF)/ir/VSS.current.csv \
    $(POWER_LANE_SIGNOFF)/activity/activity.tcl $(POWER_LANE_SIGNOFF)/activity/run.log
POWER_TOP_INPUTS = $(POWER_TOP_SIGNOFF)/report.json $(POWER_TOP_SIGNOFF)/layout/final.def \
    $(POWER_TOP_SIGNOFF)/power/instances.tsv $(POWER_TOP_SIGNOFF)/ir/VDD.log \
    $(POWER_TOP_SIGNOFF)/ir/VDD.current.csv $(POWER_TOP_SIGNOFF)/ir/VSS.current.csv \
    $(POWER_TOP_SIGNOFF)/activity/activity.tcl $(POWER_TOP_SIGNOFF)/activity/run.log $(POWER_LANE_LEF)
POWER_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(CHECK_MACRO_LEFS)

.PHONY: power-results power-level power-inputs power-current power-current-lane power-current-top power-solve \
    power-ir power-maps power-activity

# Every level runs, and the target fails if one of them does.
power-results:
	@status=0; for level in $(POWER_LEVELS); do \
	    echo "power: $$level"; \
	    $(MAKE) --no-print-directory power-level POWER_LEVEL=$$level || status=1; \
	done; exit $$status

power-level: power-inputs
	@rm -f $(POWER)/summary.txt
	@$(MAKE) --no-print-directory power-current power-ir power-maps power-activity
	@for step in current/lane current/top ir activity; do \
	    cat $(POWER)/$$step/verdict.txt 2>/dev/null || echo "FAIL: $$step left no verdict"; \
	done > $(POWER)/summary.txt
	@cat $(POWER)/summary.txt
	@! grep -q '^FAIL' $(POWER)/summary.txt

power-inputs:
	@mkdir -p $(POWER)
	@missing=0; for file in $(POWER_LANE_INPUTS) $(POWER_TOP_INPUTS); do \
	    [ -s $$file ] || { echo "FAIL: missing input $$file"; missing=1; }; \
	done; exit $$missing

# CURRENT DENSITY
# The supply shapes come from the project's own geometry script, the currents from each level's sign-off solve.
# $(call power_current,LEVEL,FOLDER,EXTRA_LEFS)
power_current = mkdir -p $(POWER)/current/$(1); \
    GEOMETRY_LEFS="$(POWER_LEFS) $(3)" GEOMETRY_DEF=$(2)/layout/final.def GEOMETRY_OUT=$(POWER)/current/$(1)/supply.tsv \
        openroad -no_splash -threads $(POWER_THREADS) -exit scripts/signoff/supply_geometry.tcl > $(POWER)/current/$(1)/supply.log 2>&1 || \
        { echo "FAIL: the supply shapes of $(2)/layout/final.def could not be read"; exit 1; }; \
    python3 scripts/power/current_table.py --level $(1) --lef $(TECH_LEF) --geometry $(POWER)/current/$(1)/supply.tsv \
        --currents $(2)/ir --scale $(POWER_SCALE) --share $(POWER_SHARE) --out $(POWER)/current/$(1)

power-current: power-current-lane power-current-top

power-current-lane:
	@$(call power_current,lane,$(POWER_LANE_SIGNOFF),)

power-current-top:
	@$(call power_current,top,$(POWER_TOP_SIGNOFF),$(POWER_LANE_LEF))

# STATIC DROP
# The top's grid is solved again with the sign-off run's cell power, so that the drop can be read at the lane pins
# and mapped. The maps need the GUI, which runs without a display.
power-solve:
	@rm -rf $(POWER)/solve
	@mkdir -p $(POWER)/solve
	@POWER_LEFS="$(POWER_LEFS) $(POWER_LANE_LEF)" POWER_DEF=$(POWER_TOP_SIGNOFF)/layout/final.def \
	    POWER_INSTANCES=$(POWER_TOP_SIGNOFF)/power/instances.tsv POWER_BLOCK=dse_lane \
	    POWER_BLOCK_REPORT=$(POWER_LANE_SIGNOFF)/report.json POWER_OUT=$(POWER)/solve POWER_NETS="VDD VSS" \
	    POWER_VOLTS=$(POWER_VOLTS) POWER_GRID_UM=$(POWER_MAP_UM) POWER_LAYERS="$(POWER_LAYERS)" QT_QPA_PLATFORM=offscreen \
	    timeout $(POWER_TIMEOUT) openroad -gui -no_splash -threads $(POWER_THREADS) scripts/power/top_ir.tcl > $(POWER)/solve/ir.log 2>&1 || \
	    { tail -n 5 $(POWER)/solve/ir.log; echo "FAIL: the top's grid solve stopped, see $(POWER)/solve/ir.log"; exit 1; }

power-ir: power-solve
	@python3 scripts/power/ir_results.py --lane-report $(POWER_LANE_SIGNOFF)/report.json \
	    --top-report $(POWER_TOP_SIGNOFF)/report.json --top-ir $(POWER_TOP_SIGNOFF)/ir --solve $(POWER)/solve \
	    --pin-layer TopMetal1 --scale $(POWER_SCALE) --lane-share $(POWER_LANE_PCT) --top-share $(POWER_TOP_PCT) \
	    --target $(POWER_TARGET_PCT) --out $(POWER)/ir

# The pictures are committed, and this target makes them.
power-maps: power-solve
	@mkdir -p $(POWER_IMAGES)
	@for net in VDD VSS; do \
	    lower=$$(echo $$net | tr A-Z a-z); \
	    python3 scripts/power/ir_map.py --maps $(foreach layer,$(POWER_LAYERS),$(POWER)/solve/$${net}_$(layer).csv) \
	        --places $(POWER)/solve/places.tsv --net $$net --die $(POWER_DIE) \
	        --out $(POWER_IMAGES)/dse_top_ir_$$lower.png || exit 1; \
	done

# ACTIVITY
# The workload run is repeated with a probe that counts the peak-load activity in its steady-state window.
POWER_PROBE_SOURCES = $(shell cat $(POWER_FILELIST_$(POWER_LEVEL))) $(POWER_BENCH_$(POWER_LEVEL)) \
    scripts/power/activity_probe.sv $(addprefix -v ,$(CHECK_MODELS))

power-activity: $(POWER_SOURCES_$(POWER_LEVEL))
	@mkdir -p $(POWER)/activity
	@SIM_THREADS=$(POWER_THREADS) $(SIGNOFF_SIMULATE) dse_tb $(POWER)/activity/workload.log --top activity_probe $(POWER_PROBE_SOURCES) \
	    +test=workload +period_ns=7.5 +cases=tests/cases || \
	    { tail -n 5 $(POWER)/activity/workload.log; echo "FAIL: the workload run failed"; exit 1; }
	@python3 scripts/power/activity_summary.py --probe $(POWER)/activity/workload.log \
	    --lane-activity $(POWER_LANE_SIGNOFF)/activity/activity.tcl --lane-run $(POWER_LANE_SIGNOFF)/activity/run.log \
	    --top-activity $(POWER_TOP_SIGNOFF)/activity/activity.tcl --top-run $(POWER_TOP_SIGNOFF)/activity/run.log \
	    --out $(POWER)/activity

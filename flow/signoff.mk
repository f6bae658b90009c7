# SIGN-OFF
# Both levels are built to GDS by their own flows, the sign-off command judges the lane and the top in turn, and
# the project's own checks cover what it leaves out. Every step leaves a verdict, and the summary fails unless all
# pass.
include tools/sim_signoff.mk

SIGNED := $(BUILD)/signoff
OWN := $(BUILD)/owncheck
SIGNOFF_SUMMARY := $(SIGNED)/summary.txt
SIGNOFF_JOBS ?= $(THREADS)
# The levels run one after the other. A whole run on 8 cores held at most 13.6 GB at once (record fill_workers).
# A release run is a whole run with the release bars, so that nothing may stand open. SIGNOFF_FLAGS= gives a
# plain whole run.
SIGNOFF_FLAGS ?= --release
SIGNOFF_THREADS ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: signoff signoff-layouts signoff-lane signoff-top signoff-checks signoff-summary signoff-selftest \
    signoff-scan signoff-scan-lane signoff-scan-top signoff-unknown signoff-unknown-lane signoff-unknown-top \
    signoff-timing-lane signoff-timing-top signoff-flat-timing signoff-clock-slew \
    signoff-current-density signoff-current-density-lane signoff-current-density-top \
    signoff-wide-metal signoff-pass-through signoff-floorplan signoff-pin-order handoff-model-check clock-report

signoff:
	@rm -f $(SIGNOFF_SUMMARY)
	@find $(OWN) -name verdict.txt -not -path '*/selftest/*' -delete 2>/dev/null || true
	@rm -f $(OWN)/levels/*.log $(HANDOFF_CHECK)/verdict.txt
	-$(MAKE) --no-print-directory signoff-layouts
	-$(MAKE) --no-print-directory signoff-lane
	-$(MAKE) --no-print-directory signoff-top
	-$(MAKE) --no-print-directory -k signoff-checks
	$(MAKE) --no-print-directory signoff-summary

signoff-checks: signoff-scan signoff-unknown signoff-flat-timing signoff-clock-slew signoff-current-density \
    signoff-wide-metal signoff-pass-through signoff-floorplan signoff-pin-order handoff-model-check clock-report

# INPUTS
# What the flows leave in build/ and what the sign-off runs write beside their reports.
SIGNOFF_LAYOUTS ?= $(BUILD)/dse_lane/synth/dse_lane.v $(BUILD)/dse_lane/final/dse_lane.def \
    $(BUILD)/dse_lane/final/dse_lane.gds $(BUILD)/dse_lane/views/dse_lane.lef \
    $(BUILD)/dse_lane/views/dse_lane_slow.lib $(BUILD)/dse_lane/views/dse_lane_typ.lib \
    $(BUILD)/dse_lane/views/dse_lane_fast.lib $(BUILD)/dse_top/synth/dse_top.v \
    $(BUILD)/dse_top/final/dse_top.def $(BUILD)/dse_top/final/dse_top.gds \
    $(HANDOFF_LANE)/manifest.tsv $(HANDOFF_TOP)/manifest.tsv
CHECK_LANE_NETLIST ?= $(SIGNED)/dse_lane/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNED)/dse_top/layout/final.v
CHECK_LANE_DEF ?= $(BUILD)/dse_lane/final/dse_lane.def
CHECK_TOP_DEF ?= $(BUILD)/dse_top/final/dse_top.def
CHECK_LANE_START_DEF ?= $(BUILD)/dse_lane/2_floorplan.def
CHECK_TOP_GDS ?= $(BUILD)/dse_top/final/dse_top.gds
CHECK_LANE_LEF ?= $(BUILD)/dse_lane/views/dse_lane.lef
CHECK_LANE_SPEF_DIR ?= $(SIGNED)/dse_lane/parasitics
CHECK_TOP_SPEF_DIR ?= $(SIGNED)/dse_top/parasitics
CHECK_LANE_IR ?= $(SIGNED)/dse_lane/ir
CHECK_TOP_IR ?= $(SIGNED)/dse_top/ir
CHECK_LANE_IR_DEF ?= $(SIGNED)/dse_lane/layout/final.def
CHECK_TOP_IR_DEF ?= $(SIGNED)/dse_top/layout/final.def
CHECK_LANE_SDC ?= constraints/dse_lane.sdc
CHECK_TOP_SDC ?= constraints/dse_top.sdc
CHECK_TOP_FILELIST ?= $(TOP_FILELIST)

# KIT VIEWS
CHECK_MACRO_LEFS = $(foreach macro,$(LANE_MACROS),$(call macro_view,lef,$(macro).lef))
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_KIT)/verilog
CHECK_MODELS := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
netlist_facts = --liberty $(STDCELL_SLOW_LIB) $(addprefix --lef ,$(STDCELL_LEF) $(CHECK_MACRO_LEFS))

# LEVELS
signoff-layouts:
	@mkdir -p $(OWN)/layouts
	@rm -f $(OWN)/layouts/verdict.txt
	@if $(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) > $(OWN)/layouts/build.log 2>&1; then \
	    echo "PASS: both levels built to GDS, with their hand-off views" > $(OWN)/layouts/verdict.txt; \
	else \
	    echo "FAIL: the build stopped at: $$(grep -m 1 -E 'Error|No rule|failed' $(OWN)/layouts/build.log)" > $(OWN)/layouts/verdict.txt; \
	fi
	@cat $(OWN)/layouts/verdict.txt
	@grep -q '^PASS' $(OWN)/layouts/verdict.txt

# A run empties its folder first, so its log is kept beside the project's own verdicts.
SIGNOFF_LEVEL_lane := dse_lane
SIGNOFF_LEVEL_top := dse_top

signoff-lane signoff-top: signoff-%:
	@mkdir -p $(OWN)/levels
	signoff run signoff/$(SIGNOFF_LEVEL_$*).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNED)/$(SIGNOFF_LEVEL_$*) \
	    > $(OWN)/levels/$(SIGNOFF_LEVEL_$*).log 2>&1 || true
	@tail -n 1 $(OWN)/levels/$(SIGNOFF_LEVEL_$*).log
	@grep -q '^SIGNOFF PASS' $(OWN)/levels/$(SIGNOFF_LEVEL_$*).log

# SCAN SHIFT
# A pattern is shifted through every chain of the final netlists, lane chains through the lane netlist at the top.
LANE_CHAINS := 4
TOP_CHAINS := 19

signoff-scan: signoff-scan-lane signoff-scan-top

signoff-scan-lane:
	python3 scripts/signoff/scan_check.py --top dse_lane --chains $(LANE_CHAINS) --netlist $(CHECK_LANE_NETLIST) \
	    $(netlist_facts) $(addprefix --model ,$(CHECK_MODELS)) --bench scripts/signoff/scan_shift_driver.sv \
	    --bench scripts/signoff/scan_lane_tb.sv --bench-top scan_lane_tb --simulate $(SIGNOFF_SIMULATE) \
	    --out $(OWN)/scan_shift/lane

signoff-scan-top:
	python3 scripts/signoff/scan_check.py --top dse_top --chains $(TOP_CHAINS) --block dse_lane:$(LANE_CHAINS) \
	    --netlist $(CHECK_LANE_NETLIST) --netlist $(CHECK_TOP_NETLIST) $(netlist_facts) \
	    $(addprefix --model ,$(CHECK_MODELS)) --bench scripts/signoff/scan_shift_driver.sv \
	    --bench scripts/signoff/scan_top_tb.sv --bench-top scan_top_tb --simulate $(SIGNOFF_SIMULATE) \
	    --out $(OWN)/scan_shift/top

# UNKNOWN OUTPUTS
# Four-state runs from an unknown start, on the RTL and on the final netlists.
unknown_run = python3 scripts/signoff/unknown_check.py $(1) $(addprefix --source ,$(CHECK_MODELS)) \
    --source scripts/signoff/unknown_$(2)_tb.sv --bench-top unknown_$(2)_tb --simulate $(SIGNOFF_SIMULATE) --out $(3)

signoff-unknown: signoff-unknown-lane signoff-unknown-top

signoff-unknown-lane:
	@status=0; \
	$(call unknown_run,--filelist rtl/dse_lane.f,lane,$(OWN)/unknown_outputs/rtl_lane) || status=1; \
	$(call unknown_run,--source $(CHECK_LANE_NETLIST),lane,$(OWN)/unknown_outputs/netlist_lane) || status=1; \
	exit $$status

signoff-unknown-top:
	@status=0; \
	$(call unknown_run,--filelist $(CHECK_TOP_FILELIST),top,$(OWN)/unknown_outputs/rtl_top) || status=1; \
	$(call unknown_run,--source $(CHECK_LANE_NETLIST) --source $(CHECK_TOP_NETLIST),top,$(OWN)/unknown_outputs/netlist_top) || status=1; \
	exit $$status

# FLAT TIMING AND CLOCK SLEW
# One session for each level, mode and corner. The top's sessions read the lane netlist under every lane instance,
# each with the lane's own parasitics.
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_LIBS_slow = $(STDCELL_SLOW_LIB) $(foreach macro,$(LANE_MACROS),$(call macro_view,lib,$(macro)_slow_1p08V_125C.lib))
CHECK_LIBS_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(LANE_MACROS),$(call macro_view,lib,$(macro)_fast_1p32V_m55C.lib))
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
TIMING = $(OWN)/timing

lane_spef = $(CHECK_LANE_SPEF_DIR)/$(CHECK_CORNER_$(1)).spef
top_spef = $(CHECK_TOP_SPEF_DIR)/$(CHECK_CORNER_$(1)).spef
is_top = $(filter top,$(1))

# $(call timing_run,LEVEL,MODE,CORNER)
timing_run = FLAT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CHECK_MACRO_LEFS)" FLAT_LIBS="$(CHECK_LIBS_$(3))" \
    FLAT_NETLISTS="$(CHECK_LANE_NETLIST) $(if $(call is_top,$(1)),$(CHECK_TOP_NETLIST))" FLAT_TOP=dse_$(1) \
    FLAT_BLOCK_SPEFS="$(if $(call is_top,$(1)),$(foreach instance,$(LANE_INSTANCES),$(instance) $(call lane_spef,$(3))))" \
    FLAT_TOP_SPEF="$(if $(call is_top,$(1)),$(call top_spef,$(3)),$(call lane_spef,$(3)))" \
    FLAT_SDC=$(if $(call is_top,$(1)),$(CHECK_TOP_SDC),$(CHECK_LANE_SDC)) SIGNOFF_MODE=$(2) \
    FLAT_FIGURES=$(TIMING)/$(1)_$(2)_$(3).tsv FLAT_REPORT=$(TIMING)/$(1)_$(2)_$(3).rpt \
    $(SIGNOFF_TIMER) scripts/signoff/flat_timing.tcl > $(TIMING)/$(1)_$(2)_$(3).log 2>&1 || true;
timing_runs = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call timing_run,$(1),$(mode),$(corner))))
timing_figures = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),--run $(1):$(mode):$(corner):$(TIMING)/$(1)_$(mode)_$(corner).tsv))

signoff-timing-lane signoff-timing-top: signoff-timing-%:
	@mkdir -p $(TIMING)
	@rm -f $(TIMING)/$*_*.tsv
	@echo "timing: $* in $(CHECK_MODES) at $(CHECK_CORNERS)"
	@$(call timing_runs,$*)

signoff-flat-timing: signoff-timing-top
	python3 scripts/signoff/timing_judge.py flat $(call timing_figures,top) --out $(OWN)/flat_timing

signoff-clock-slew: signoff-timing-lane signoff-timing-top
	python3 scripts/signoff/timing_judge.py slew $(call timing_figures,lane) $(call timing_figures,top) \
	    --constraints lane:$(CHECK_LANE_SDC) --constraints top:$(CHECK_TOP_SDC) --out $(OWN)/clock_slew

# CURRENT DENSITY
# The sign-off run's currents in each supply strap and via, at 1.25 times peak power, against 70% of the
# technology LEF's DC limits.
CURRENT_SCALE := 1.25
CURRENT_SHARE := 0.7

# $(call current_check,LEVEL,DEF,CURRENTS,EXTRA_LEFS)
current_check = folder=$(OWN)/current_density/$(1); mkdir -p $$folder; rm -f $$folder/verdict.txt; \
    if [ ! -f $(2) ]; then echo "FAIL: missing input $(2)" | tee $$folder/verdict.txt; exit 1; fi; \
    GEOMETRY_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CHECK_MACRO_LEFS) $(4)" GEOMETRY_DEF=$(2) GEOMETRY_OUT=$$folder/supply.tsv \
        openroad -no_splash -exit scripts/signoff/supply_geometry.tcl > $$folder/supply.log 2>&1 || \
        { echo "FAIL: the supply shapes of $(2) could not be read, see $$folder/supply.log" | tee $$folder/verdict.txt; exit 1; }; \
    python3 scripts/signoff/current_density.py --lef $(TECH_LEF) --geometry $$folder/supply.tsv --currents $(3) \
        --scale $(CURRENT_SCALE) --share $(CURRENT_SHARE) --out $$folder

signoff-current-density: signoff-current-density-lane signoff-current-density-top

signoff-current-density-lane:
	@$(call current_check,lane,$(CHECK_LANE_IR_DEF),$(CHECK_LANE_IR),)

signoff-current-density-top:
	@$(call current_check,top,$(CHECK_TOP_IR_DEF),$(CHECK_TOP_IR),$(CHECK_LANE_LEF))

# TOPMETAL2 WIDE SPACING
# The kit's recommended rule TM2.bR on the final GDS, supply straps and rings included, with the kit's values.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

signoff-wide-metal:
	$(KLAYOUT_PYTHON) scripts/signoff/wide_metal.py --gds $(CHECK_TOP_GDS) --top dse_top --layer TopMetal2 \
	    --map $(KIT_KLAYOUT)/sg13g2.map --rules $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json \
	    --rule TM2_bR --out $(OWN)/wide_metal

# PASS-THROUGH BUS
PASS_WIDTH := 144

signoff-pass-through:
	python3 scripts/signoff/pass_through.py --netlist $(CHECK_LANE_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	    --top dse_top $(netlist_facts) --width $(PASS_WIDTH) --clock clk --out $(OWN)/pass_through

# FLOORPLAN
# The lane core's utilization is reported against its start, and both levels' final utilization with and without
# the spare cells. The channels and the outline are judged.
START_UTILIZATION := 52
CHANNEL_LIMIT := 40
OUTLINE_RATIO := 1.6
SPARE_NAMES := ^spare_[0-9]+_

signoff-floorplan:
	python3 scripts/signoff/floorplan_figures.py --top-def $(CHECK_TOP_DEF) --block dse_lane \
	    --block-lef $(CHECK_LANE_LEF) --block-def $(CHECK_LANE_DEF) --block-start-def $(CHECK_LANE_START_DEF) \
	    --lef $(STDCELL_LEF) $(addprefix --lef ,$(CHECK_MACRO_LEFS)) --channel $(CHANNEL_LIMIT) \
	    --ratio $(OUTLINE_RATIO) --start $(START_UTILIZATION) --spares '$(SPARE_NAMES)' --out $(OWN)/floorplan

# PIN ORDER
# The committed pin tables against the final layouts.
signoff-pin-order:
	$(MAKE) --no-print-directory pin-order-check PINS_TOP_DEF=$(CHECK_TOP_DEF) PINS_LANE_DEF=$(CHECK_LANE_DEF) \
	    PINS=$(OWN)/pin_order

# SUMMARY
SIGNOFF_ROWS = build=$(OWN)/layouts/verdict.txt \
    signoff_dse_lane=$(OWN)/levels/dse_lane.log signoff_dse_top=$(OWN)/levels/dse_top.log \
    scan_shift/lane=$(OWN)/scan_shift/lane/verdict.txt scan_shift/top=$(OWN)/scan_shift/top/verdict.txt \
    $(foreach run,rtl_lane netlist_lane rtl_top netlist_top,unknown_outputs/$(run)=$(OWN)/unknown_outputs/$(run)/verdict.txt) \
    flat_timing=$(OWN)/flat_timing/verdict.txt clock_slew=$(OWN)/clock_slew/verdict.txt \
    current_density/lane=$(OWN)/current_density/lane/verdict.txt \
    current_density/top=$(OWN)/current_density/top/verdict.txt \
    wide_metal=$(OWN)/wide_metal/verdict.txt pass_through=$(OWN)/pass_through/verdict.txt \
    floorplan=$(OWN)/floorplan/verdict.txt pin_order=$(OWN)/pin_order/check/verdict.txt \
    handoff_models=$(HANDOFF_CHECK)/verdict.txt

signoff-summary:
	@python3 scripts/signoff/summary.py $(addprefix --row ,$(SIGNOFF_ROWS)) --pending signoff/pending \
	    --out $(SIGNOFF_SUMMARY)

# SELF-TEST
# Each check runs on a copy of its real input spoiled one way, and must fail for that reason. The ECO stages'
# checks run on a small metal-only ECO of the released top, which is a test input and no change to the block.
ECO_SELFTEST := ECO_NAME=eco_selftest ECO_SOURCE=tests/cases/eco_selftest
SELFTEST = $(OWN)/selftest
fault = $(KLAYOUT_PYTHON) scripts/signoff/faults.py $(1) --folder $(SELFTEST)/$(1) --lane-netlist $(CHECK_LANE_NETLIST) \
    --top-netlist $(CHECK_TOP_NETLIST) --top-sdc $(CHECK_TOP_SDC) --lane-sdc $(CHECK_LANE_SDC) --currents $(CHECK_LANE_IR) \
    --gds $(CHECK_TOP_GDS) --gds-top dse_top --map $(KIT_KLAYOUT)/sg13g2.map --top-def $(CHECK_TOP_DEF) --block dse_lane

# FILL STAGE
# The fill stage runs on a small layout of its own, once whole and once with each pass's worker killed, and must
# end with a non-zero exit and the layer's name in the second and third runs.
FILL_SELFTEST := $(BUILD)/fill_selftest
CI_TARGETS += fill-selftest

.PHONY: fill-selftest
fill-selftest: flow/lib/fill.py scripts/fill_selftest.py
	@rm -rf $(FILL_SELFTEST)
	$(KLAYOUT_PYTHON) scripts/fill_selftest.py --fill flow/lib/fill.py --out $(FILL_SELFTEST)

# $(call expect_failure,CASE,TARGET,REASON,SETTINGS)
define expect_failure
	@$(call fault,$(1))
	@if $(MAKE) --no-print-directory $(2) OWN=$(SELFTEST)/$(1) $(4) > $(SELFTEST)/$(1)/check.log 2>&1; then \
	    echo "selftest: $(1) was not caught"; exit 1; \
	fi
	@grep -rq --include=verdict.txt -- '$(3)' $(SELFTEST)/$(1) || \
	    { echo "selftest: $(1) failed for another reason"; tail -n 5 $(SELFTEST)/$(1)/check.log; exit 1; }
	@echo "selftest: $(1) caught: $$(grep -rh --include=verdict.txt '^FAIL' $(SELFTEST)/$(1) | head -n 1)"
endef

signoff-selftest:
	@rm -rf $(SELFTEST)
	$(call expect_failure,chain_cut,signoff-scan-lane,chain structure,CHECK_LANE_NETLIST=$(SELFTEST)/chain_cut/lane.v)
	$(call expect_failure,enable_tied,signoff-scan-lane,shows,CHECK_LANE_NETLIST=$(SELFTEST)/enable_tied/lane.v)
	$(call expect_failure,lane_output_undriven,signoff-unknown-lane,unknown samples,CHECK_LANE_NETLIST=$(SELFTEST)/lane_output_undriven/lane.v)
	$(call expect_failure,top_output_undriven,signoff-unknown-top,unknown samples,CHECK_TOP_NETLIST=$(SELFTEST)/top_output_undriven/top.v)
	$(call expect_failure,bits_swapped,signoff-pass-through,comes from port,CHECK_TOP_NETLIST=$(SELFTEST)/bits_swapped/top.v)
	$(call expect_failure,tight_clock,signoff-flat-timing,setup WNS,CHECK_TOP_SDC=$(SELFTEST)/tight_clock/top.sdc CHECK_MODES=func CHECK_CORNERS=slow)
	$(call expect_failure,slew_limit,signoff-clock-slew,over the limit,CHECK_TOP_SDC=$(SELFTEST)/slew_limit/top.sdc CHECK_LANE_SDC=$(SELFTEST)/slew_limit/lane.sdc CHECK_MODES=func CHECK_CORNERS=slow)
	$(call expect_failure,current_spike,signoff-current-density-lane,of the LEF limit,CHECK_LANE_IR=$(SELFTEST)/current_spike/ir)
	$(call expect_failure,strap_crowded,signoff-wide-metal,edge pairs where,CHECK_TOP_GDS=$(SELFTEST)/strap_crowded/top.gds)
	$(call expect_failure,lane_moved,signoff-floorplan,channel between,CHECK_TOP_DEF=$(SELFTEST)/lane_moved/top.def)
	$(MAKE) --no-print-directory pin-order-selftest PINS=$(SELFTEST)/pin_order
	$(MAKE) --no-print-directory handoff-selftest
	$(MAKE) --no-print-directory spares-check-selftest
	$(MAKE) --no-print-directory fill-selftest
	$(MAKE) --no-print-directory eco-check-selftest eco-equivalence-selftest eco-spares-reach-selftest $(ECO_SELFTEST)

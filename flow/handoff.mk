# HAND-OFF
# The views that chip integration takes of each level, made from the final routed databases into
# build/handoff/LEVEL with a manifest of every file. The small text views are kept in views/ as well.
HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/dse_lane
HANDOFF_TOP := $(HANDOFF)/dse_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

handoff_views = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(call handoff_views,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)

.PHONY: handoff handoff-commit-views handoff-model-check handoff-selftest
handoff: $(HANDOFF_LANE)/manifest.tsv $(HANDOFF_TOP)/manifest.tsv

# Files that the views are made from are kept for reading.
.SECONDARY: $(foreach level,dse_lane dse_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(level)_$(mode).sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dse_top/dse_top_$(corner).lib)

# The final stages write these beside their databases.
$(LANE)/final/dse_lane.v $(LANE)/final/dse_lane.pg.v: $(LANE)/final/dse_lane.odb
TOP_FINAL_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/parasitics/dse_top_$(corner).spef)
$(TOP)/final/dse_top.v $(TOP)/final/dse_top.pg.v $(TOP_FINAL_SPEFS): $(TOP)/final/dse_top.odb

# LANE LAYOUT, NETLISTS AND PARASITICS
$(HANDOFF_LANE)/dse_lane.gds $(HANDOFF_LANE)/dse_lane.v $(HANDOFF_LANE)/dse_lane.pg.v: $(HANDOFF_LANE)/%: $(LANE)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/dse_lane_%.spef: $(LANE)/views/dse_lane_%.spef
	@mkdir -p $(@D)
	cp $< $@

# LANE ABSTRACT AND TIMING MODELS
# The lane flow's own views, which the top is built with. They lose the writer's header line.
$(HANDOFF_LANE)/dse_lane.lef: $(LANE_VIEW_DIR)/dse_lane.lef scripts/handoff/clean_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@

$(HANDOFF_LANE)/dse_lane_%.lib: $(LANE_VIEW_DIR)/dse_lane_%.lib scripts/handoff/clean_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@

# LANE CONSTRAINTS
# Each mode is read with every corner loaded and written out whole, then read again in a fresh session with the
# netlist and the fast corner alone, which must find the same slack.
# $(call sdc_check,LIBS,NETLIST,TOP,SPEF,SDC,SLACK)
sdc_check = CHECK_LIBS="$(1)" CHECK_NETLIST=$(2) CHECK_TOP=$(3) CHECK_SPEF=$(4) CHECK_SDC=$(5) CHECK_SLACK=$(6)

$(HANDOFF_WORK)/dse_lane/dse_lane_%.sdc: $(LANE)/final/dse_lane.odb $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEW_SPEF_$(corner))) \
    $(LANE_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/handoff/write_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_DATABASE=$< SDC_CONSTRAINTS=$(LANE_SDC) SDC_MODE=$* \
	    SDC_LIBS_slow="$(LANE_LIBS_slow)" SDC_LIBS_typ="$(LANE_LIBS_typ)" SDC_LIBS_fast="$(LANE_LIBS_fast)" \
	    SDC_SPEF_slow=$(LANE_VIEW_SPEF_slow) SDC_SPEF_typ=$(LANE_VIEW_SPEF_typ) SDC_SPEF_fast=$(LANE_VIEW_SPEF_fast) \
	    SDC_FILE=$@ SDC_SLACK=$(@:.sdc=.slack) $(PLACE_AND_ROUTE) flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/logs/dse_lane_$*_sdc.log)

$(HANDOFF_LANE)/dse_lane_%.sdc: $(HANDOFF_WORK)/dse_lane/dse_lane_%.sdc $(HANDOFF_LANE)/dse_lane.v \
    $(HANDOFF_LANE)/dse_lane_fast.spef scripts/handoff/clean_view.py flow/handoff/check_sdc.tcl
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@
	$(call logged,$(call sdc_check,$(LANE_LIBS_fast),$(HANDOFF_LANE)/dse_lane.v,dse_lane,$(HANDOFF_LANE)/dse_lane_fast.spef,$@,$(<:.sdc=.slack)) \
	    $(PLACE_AND_ROUTE) flow/handoff/check_sdc.tcl,$(HANDOFF_WORK)/logs/dse_lane_$*_sdc_check.log)
	@grep '^sdc check:' $(HANDOFF_WORK)/logs/dse_lane_$*_sdc_check.log

# TOP LAYOUT, NETLISTS AND PARASITICS
$(HANDOFF_TOP)/dse_top.gds $(HANDOFF_TOP)/dse_top.v $(HANDOFF_TOP)/dse_top.pg.v: $(HANDOFF_TOP)/%: $(TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/dse_top_%.spef: $(TOP)/final/parasitics/dse_top_%.spef
	@mkdir -p $(@D)
	cp $< $@

# TOP ABSTRACT
# The lane flow's abstract script, with the top's TopMetal2 as the layer kept exact. The supply pins at the taps
# come from the database.
$(HANDOFF_WORK)/dse_top/dse_top.lef: $(TOP)/final/dse_top.odb flow/lib/abstract.tcl flow/handoff/top_abstract.tcl $(TOP_SETUP)
	@mkdir -p $(@D)
	$(call logged,BLOCK_SETUP=flow/handoff/top_abstract.tcl FLOW_INPUT=$< VIEW_LEF=$@ VIEW_NETLIST=$(@D)/dse_top.v \
	    $(PLACE_AND_ROUTE) flow/lib/abstract.tcl,$(HANDOFF_WORK)/logs/dse_top_abstract.log)

$(HANDOFF_TOP)/dse_top.lef: $(HANDOFF_WORK)/dse_top/dse_top.lef scripts/handoff/clean_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@
	@$(call supply_pins,$@)

# $(call supply_pins,LEF): each rail has a pin on TopMetal2.
supply_pins = for rail in VDD VSS; do \
    grep -A 5 "^  PIN $$rail$$" $(1) | grep -q 'LAYER TopMetal2' || { echo "handoff: $(1) has no TopMetal2 pin of $$rail"; exit 1; }; \
    done

# TOP TIMING MODELS
# As the lane's: one session a corner with only that corner's libraries, from constraints without driving cells.
$(HANDOFF_WORK)/dse_top/dse_top_view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF_WORK)/dse_top/dse_top_%.lib: $(TOP)/final/dse_top.odb $(TOP)/final/parasitics/dse_top_%.spef \
    $(HANDOFF_WORK)/dse_top/dse_top_view.sdc $(TOP_LANE_LIBS) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/lib/timing_view.tcl
	@mkdir -p $(@D)
	$(call logged,BLOCK_SETUP=$(TOP_SETUP) FLOW_INPUT=$< VIEW_CORNER=$* VIEW_LIBS="$(TOP_LIBS_$*)" \
	    VIEW_SDC=$(HANDOFF_WORK)/dse_top/dse_top_view.sdc VIEW_SPEF=$(TOP)/final/parasitics/dse_top_$*.spef \
	    VIEW_CLOCK_TREE=1 VIEW_FILE=$@ $(PLACE_AND_ROUTE) flow/lib/timing_view.tcl,$(HANDOFF_WORK)/logs/dse_top_$*_model.log)

$(HANDOFF_TOP)/dse_top_%.lib: $(HANDOFF_WORK)/dse_top/dse_top_%.lib scripts/handoff/clean_view.py
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@

# TOP CONSTRAINTS
# The lanes stand as their timing models, as they do in the top's own flow.
$(HANDOFF_WORK)/dse_top/dse_top_%.sdc: $(TOP)/final/dse_top.odb $(TOP_FINAL_SPEFS) $(TOP_LANE_LIBS) $(TOP_SDC) \
    $(SIGNOFF_SDC_DIR)/sdc.tcl flow/handoff/write_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_DATABASE=$< SDC_CONSTRAINTS=$(TOP_SDC) SDC_MODE=$* \
	    SDC_LIBS_slow="$(TOP_LIBS_slow)" SDC_LIBS_typ="$(TOP_LIBS_typ)" SDC_LIBS_fast="$(TOP_LIBS_fast)" \
	    $(foreach corner,$(HANDOFF_CORNERS),SDC_SPEF_$(corner)=$(TOP)/final/parasitics/dse_top_$(corner).spef) \
	    SDC_FILE=$@ SDC_SLACK=$(@:.sdc=.slack) $(PLACE_AND_ROUTE) flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/logs/dse_top_$*_sdc.log)

$(HANDOFF_TOP)/dse_top_%.sdc: $(HANDOFF_WORK)/dse_top/dse_top_%.sdc $(HANDOFF_TOP)/dse_top.v $(HANDOFF_TOP)/dse_top_fast.spef \
    $(HANDOFF_LANE)/dse_lane_fast.lib scripts/handoff/clean_view.py flow/handoff/check_sdc.tcl
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@
	$(call logged,$(call sdc_check,$(STDCELL_FAST_LIB) $(HANDOFF_LANE)/dse_lane_fast.lib,$(HANDOFF_TOP)/dse_top.v,dse_top,$(HANDOFF_TOP)/dse_top_fast.spef,$@,$(<:.sdc=.slack)) \
	    $(PLACE_AND_ROUTE) flow/handoff/check_sdc.tcl,$(HANDOFF_WORK)/logs/dse_top_$*_sdc_check.log)
	@grep '^sdc check:' $(HANDOFF_WORK)/logs/dse_top_$*_sdc_check.log

# MANIFEST
# Every file of a level with its size and digest, and the commit and database that it was made from.
$(HANDOFF)/%/manifest.tsv: scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --folder $(@D) --database $(HANDOFF_DATABASE_$*) \
	    $(addprefix --file ,$(notdir $(call handoff_files,$*)))

HANDOFF_DATABASE_dse_lane := $(LANE)/final/dse_lane.odb
HANDOFF_DATABASE_dse_top := $(TOP)/final/dse_top.odb
$(HANDOFF_LANE)/manifest.tsv: $(call handoff_files,dse_lane) $(HANDOFF_DATABASE_dse_lane)
$(HANDOFF_TOP)/manifest.tsv: $(call handoff_files,dse_top) $(HANDOFF_DATABASE_dse_top)

# COMMITTED VIEWS
# The abstracts, timing models and constraints are copied into views/, where sign-off holds them to a fresh build.
handoff-commit-views: handoff
	@for level in dse_lane dse_top; do \
	    mkdir -p views/$$level; \
	    for file in $$level.lef $(foreach corner,$(HANDOFF_CORNERS),$${level}_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$${level}_$(mode).sdc); do \
	        cp $(HANDOFF)/$$level/$$file views/$$level/$$file || exit 1; \
	    done; \
	    commit=$$(sed -n 's/^# commit //p' $(HANDOFF)/$$level/manifest.tsv); \
	    echo "Generated by make handoff-commit-views from the final layouts of commit $$commit; never edited by hand." > views/$$level/README.rst; \
	    echo "views/$$level: layouts of commit $$commit"; \
	done

# MODEL CHECK
# Each level's timing model under a wrapper, against the routed netlist with its parasitics, in the same port
# constraints, at the slow and fast corners. Worst slacks by port group must agree within the tolerance.
HANDOFF_CHECK := $(HANDOFF)/model_check
HANDOFF_CHECK_CORNERS := slow fast
MODEL_TOLERANCE := 0.020
# A model gives each input one lumped capacitance, so the driving cell at a pass-through input sees the whole bus
# wire to the spine instead of the resistive net. Its delay then reads up to 54 ps longer than in the flat session,
# which lowers the model's setup slack there. The allowance applies to that pessimistic side alone.
MODEL_ALLOWANCES := dse_top:pass:in:0.060
HANDOFF_GROUPS_dse_lane := capture {cap_*} record {rec_*} configuration {cfg_*}
HANDOFF_GROUPS_dse_top := memory {mem_*} match {match_*} pass {pass_*} \
    register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
LANE_COPIES := u_lane0 u_lane1 u_lane2 u_lane3

$(HANDOFF_CHECK)/dse_lane_ports.sdc: $(HANDOFF_LANE)/dse_lane_func.sdc
$(HANDOFF_CHECK)/dse_top_ports.sdc: $(HANDOFF_TOP)/dse_top_func.sdc
$(HANDOFF_CHECK)/%_ports.sdc: scripts/handoff/port_constraints.py
	@mkdir -p $(@D)
	python3 scripts/handoff/port_constraints.py $(filter %_func.sdc,$^) $@

$(HANDOFF_CHECK)/dse_lane_wrapper.v: $(HANDOFF_LANE)/dse_lane.v
$(HANDOFF_CHECK)/dse_top_wrapper.v: $(HANDOFF_TOP)/dse_top.v
$(HANDOFF_CHECK)/%_wrapper.v: scripts/handoff/wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff/wrapper.py --netlist $(filter %.v,$^) --block $* --out $@

# $(call port_timing,LEVEL,NETLISTS,TOP,LIBS,SPEFS,BLOCK_SPEFS,SDC,FIGURES)
port_timing = TIMING_GROUPS="$(HANDOFF_GROUPS_$(1))" TIMING_NETLISTS="$(2)" TIMING_TOP=$(3) TIMING_LIBS="$(4)" \
    TIMING_SPEFS="$(5)" TIMING_BLOCK_SPEFS="$(6)" TIMING_SDC=$(7) TIMING_FIGURES=$(8) \
    $(PLACE_AND_ROUTE) flow/handoff/port_timing.tcl > $(8:.tsv=.log) 2>&1 || true;

lane_flat = $(call port_timing,dse_lane,$(HANDOFF_LANE)/dse_lane.v,dse_lane,$(LANE_LIBS_$(1)),$(HANDOFF_LANE)/dse_lane_$(1).spef,,$(2),$(3))
top_flat = $(call port_timing,dse_top,$(HANDOFF_LANE)/dse_lane.v $(HANDOFF_TOP)/dse_top.v,dse_top,$(LANE_LIBS_$(1)),$(HANDOFF_TOP)/dse_top_$(1).spef,$(foreach copy,$(LANE_COPIES),$(copy) $(HANDOFF_LANE)/dse_lane_$(1).spef),$(2),$(3))
model_timing = $(call port_timing,$(1),$(HANDOFF_CHECK)/$(1)_wrapper.v,$(1)_wrapper,$(HANDOFF_CELLS_$(2)) $(3),,,$(4),$(5))
HANDOFF_CELLS_slow := $(STDCELL_SLOW_LIB)
HANDOFF_CELLS_fast := $(STDCELL_FAST_LIB)

HANDOFF_CHECK_INPUTS := $(call handoff_files,dse_lane) $(call handoff_files,dse_top) \
    $(foreach level,dse_lane dse_top,$(HANDOFF_CHECK)/$(level)_ports.sdc $(HANDOFF_CHECK)/$(level)_wrapper.v) \
    flow/handoff/port_timing.tcl scripts/handoff/model_check.py

model_pairs = $(foreach level,dse_lane dse_top,$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    --pair $(level):$(corner):$(1)/$(level)_flat_$(corner).tsv:$(1)/$(level)_model_$(corner).tsv))

handoff-model-check: $(HANDOFF_CHECK_INPUTS)
	@rm -f $(HANDOFF_CHECK)/*.tsv
	@$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	    $(call lane_flat,$(corner),$(HANDOFF_CHECK)/dse_lane_ports.sdc,$(HANDOFF_CHECK)/dse_lane_flat_$(corner).tsv) \
	    $(call top_flat,$(corner),$(HANDOFF_CHECK)/dse_top_ports.sdc,$(HANDOFF_CHECK)/dse_top_flat_$(corner).tsv) \
	    $(foreach level,dse_lane dse_top,$(call model_timing,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib,$(HANDOFF_CHECK)/$(level)_ports.sdc,$(HANDOFF_CHECK)/$(level)_model_$(corner).tsv)))
	@python3 scripts/handoff/model_check.py $(call model_pairs,$(HANDOFF_CHECK)) --tolerance $(MODEL_TOLERANCE) \
	    $(addprefix --allow ,$(MODEL_ALLOWANCES)) --out $(HANDOFF_CHECK)

# SELF-TEST
# The model check on a lane model made from parasitics with twice their capacitance, on a top model timed with the
# memory stream's input budget 0.1 ns longer than the netlist's, and on a top model whose pass-through hold reads
# 30 ps more slack than the netlist's, which the allowance must not cover. The constraint check on a file that
# sources another, the supply pin check on an abstract without its VDD pins, and the manifest on a folder with a
# stray file. Each must fail for its own reason.
HANDOFF_SELFTEST := $(HANDOFF)/selftest

# $(call expect_model_fault,CASE,PAIR)
define expect_model_fault
	@if python3 scripts/handoff/model_check.py --pair $(2) --tolerance $(MODEL_TOLERANCE) \
	    $(addprefix --allow ,$(MODEL_ALLOWANCES)) --out $(HANDOFF_SELFTEST)/$(1) > $(HANDOFF_SELFTEST)/$(1)/check.log 2>&1; then \
	    echo "selftest: $(1) was not caught"; exit 1; \
	fi
	@grep -q '^FAIL: .* differ' $(HANDOFF_SELFTEST)/$(1)/verdict.txt || \
	    { echo "selftest: $(1) failed for another reason"; cat $(HANDOFF_SELFTEST)/$(1)/check.log; exit 1; }
	@echo "selftest: $(1) caught: $$(cat $(HANDOFF_SELFTEST)/$(1)/verdict.txt)"
endef

handoff-selftest: $(HANDOFF_CHECK_INPUTS) scripts/handoff/faults.py flow/lib/timing_view.tcl
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(addprefix $(HANDOFF_SELFTEST)/,parasitics_doubled budget_moved sdc_sources supply_pin_lost stray_file)
	python3 scripts/handoff/faults.py capacitance --scale 2 $(LANE_VIEW_SPEF_slow) $(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.spef
	$(call logged,BLOCK_SETUP=$(LANE_SETUP) FLOW_INPUT=$(LANE)/final/dse_lane.odb VIEW_CORNER=slow VIEW_LIBS="$(LANE_LIBS_slow)" \
	    VIEW_SDC=$(LANE_VIEW_DIR)/dse_lane.sdc VIEW_SPEF=$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.spef \
	    VIEW_CLOCK_TREE=1 VIEW_FILE=$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.lib \
	    $(PLACE_AND_ROUTE) flow/lib/timing_view.tcl,$(HANDOFF_SELFTEST)/parasitics_doubled/model.log)
	@$(call lane_flat,slow,$(HANDOFF_CHECK)/dse_lane_ports.sdc,$(HANDOFF_SELFTEST)/parasitics_doubled/flat.tsv)
	@$(call model_timing,dse_lane,slow,$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.lib,$(HANDOFF_CHECK)/dse_lane_ports.sdc,$(HANDOFF_SELFTEST)/parasitics_doubled/model.tsv)
	$(call expect_model_fault,parasitics_doubled,dse_lane:slow:$(HANDOFF_SELFTEST)/parasitics_doubled/flat.tsv:$(HANDOFF_SELFTEST)/parasitics_doubled/model.tsv)
	python3 scripts/handoff/faults.py budget --ports 'mem_' --add 0.1 $(HANDOFF_CHECK)/dse_top_ports.sdc $(HANDOFF_SELFTEST)/budget_moved/ports.sdc
	@$(call top_flat,slow,$(HANDOFF_CHECK)/dse_top_ports.sdc,$(HANDOFF_SELFTEST)/budget_moved/flat.tsv)
	@$(call model_timing,dse_top,slow,$(HANDOFF_TOP)/dse_top_slow.lib,$(HANDOFF_SELFTEST)/budget_moved/ports.sdc,$(HANDOFF_SELFTEST)/budget_moved/model.tsv)
	$(call expect_model_fault,budget_moved,dse_top:slow:$(HANDOFF_SELFTEST)/budget_moved/flat.tsv:$(HANDOFF_SELFTEST)/budget_moved/model.tsv)
	@mkdir -p $(HANDOFF_SELFTEST)/pass_optimistic
	@awk -F'\t' -v OFS='\t' '$$2 == "pass" && $$3 == "in" && $$4 == "hold" { $$5 = sprintf("%.4f", $$5 + 0.03) } { print }' \
	    $(HANDOFF_CHECK)/dse_top_model_slow.tsv > $(HANDOFF_SELFTEST)/pass_optimistic/model.tsv
	$(call expect_model_fault,pass_optimistic,dse_top:slow:$(HANDOFF_CHECK)/dse_top_flat_slow.tsv:$(HANDOFF_SELFTEST)/pass_optimistic/model.tsv)
	@if $(call sdc_check,$(STDCELL_FAST_LIB) $(HANDOFF_LANE)/dse_lane_fast.lib,$(HANDOFF_TOP)/dse_top.v,dse_top,$(HANDOFF_TOP)/dse_top_fast.spef,$(TOP_SDC),$(HANDOFF_WORK)/dse_top/dse_top_func.slack) \
	    $(PLACE_AND_ROUTE) flow/handoff/check_sdc.tcl > $(HANDOFF_SELFTEST)/sdc_sources/check.log 2>&1; then \
	    echo "selftest: sdc_sources was not caught"; exit 1; \
	fi
	@grep -q '^sdc check: FAIL: .* sources ' $(HANDOFF_SELFTEST)/sdc_sources/check.log || \
	    { echo "selftest: sdc_sources failed for another reason"; tail -n 5 $(HANDOFF_SELFTEST)/sdc_sources/check.log; exit 1; }
	@echo "selftest: sdc_sources caught: $$(grep '^sdc check:' $(HANDOFF_SELFTEST)/sdc_sources/check.log)"
	@sed -e '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_TOP)/dse_top.lef > $(HANDOFF_SELFTEST)/supply_pin_lost/dse_top.lef
	@if ($(call supply_pins,$(HANDOFF_SELFTEST)/supply_pin_lost/dse_top.lef)) > $(HANDOFF_SELFTEST)/supply_pin_lost/check.log 2>&1; then \
	    echo "selftest: supply_pin_lost was not caught"; exit 1; \
	fi
	@grep -q 'no TopMetal2 pin of VDD' $(HANDOFF_SELFTEST)/supply_pin_lost/check.log || \
	    { echo "selftest: supply_pin_lost failed for another reason"; cat $(HANDOFF_SELFTEST)/supply_pin_lost/check.log; exit 1; }
	@echo "selftest: supply_pin_lost caught: $$(cat $(HANDOFF_SELFTEST)/supply_pin_lost/check.log)"
	@for name in dse_lane.lef extra.txt; do echo view > $(HANDOFF_SELFTEST)/stray_file/$$name; done
	@if python3 scripts/handoff/manifest.py --folder $(HANDOFF_SELFTEST)/stray_file --database $(HANDOFF_LANE)/dse_lane.lef \
	    --file dse_lane.lef > $(HANDOFF_SELFTEST)/stray_file.log 2>&1; then \
	    echo "selftest: stray_file was not caught"; exit 1; \
	fi
	@grep -q 'holds stray' $(HANDOFF_SELFTEST)/stray_file.log || \
	    { echo "selftest: stray_file failed for another reason"; cat $(HANDOFF_SELFTEST)/stray_file.log; exit 1; }
	@echo "selftest: stray_file caught: $$(cat $(HANDOFF_SELFTEST)/stray_file.log)"

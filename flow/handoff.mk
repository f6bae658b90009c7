# HAND-OFF
# The views that chip integration takes of each level, made from the final routed databases into
# build/handoff/LEVEL with a manifest of every file. The small text views are kept in views/ as well.
HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/dse_lane
HANDOFF_TOP := $(HANDOFF)/dse_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/model_check
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# BLOCK LEVELS
# A level of the block names its final layout folder and the folder that holds its parasitics as
# dse_top_CORNER.spef. A metal-only ECO that is handed off joins as a level of its own, which also names its list
# of used spares (HANDOFF_SPARES_USED_LEVEL), marked in its spare-cell table, and the GDS that its changed layers
# are read against (HANDOFF_MASKS_BASE_LEVEL).
HANDOFF_BLOCKS ?= dse_top
HANDOFF_LAYOUT_dse_top := $(TOP)/final
HANDOFF_SPEFS_dse_top := $(TOP)/final/parasitics
HANDOFF_LEVELS = dse_lane $(HANDOFF_BLOCKS)

HANDOFF_DESIGN_dse_lane := dse_lane
$(foreach level,$(HANDOFF_BLOCKS),$(eval HANDOFF_DESIGN_$(level) := dse_top))
HANDOFF_DATABASE_dse_lane := $(LANE)/final/dse_lane.odb
$(foreach level,$(HANDOFF_BLOCKS),$(eval HANDOFF_DATABASE_$(level) := $(HANDOFF_LAYOUT_$(level))/dse_top.odb))

# The lane's models serve both modes, since scan enable and test mode change no arc at its ports. The block's
# reset inputs reach every register in shift and only their synchronizers in func, so it has a model set a mode.
HANDOFF_LIBS_dse_lane := $(foreach corner,$(HANDOFF_CORNERS),dse_lane_$(corner).lib)
HANDOFF_LIBS_block := $(foreach corner,$(HANDOFF_CORNERS),dse_top_$(corner).lib dse_top_shift_$(corner).lib)
$(foreach level,$(HANDOFF_BLOCKS),$(eval HANDOFF_LIBS_$(level) := $(HANDOFF_LIBS_block)))

# $(call handoff_views,LEVEL) and $(call handoff_files,LEVEL), as names inside the level's folder
handoff_views = $(HANDOFF_DESIGN_$(1)).lef $(HANDOFF_LIBS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DESIGN_$(1))_$(mode).sdc) \
    $(HANDOFF_DESIGN_$(1))_spares.tsv $(if $(HANDOFF_MASKS_BASE_$(1)),$(HANDOFF_DESIGN_$(1))_masks.tsv)
handoff_files = $(addprefix $(HANDOFF_DESIGN_$(1)),.gds .v .pg.v) $(call handoff_views,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DESIGN_$(1))_$(corner).spef)

.PHONY: handoff handoff-commit-views handoff-model-check handoff-selftest
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.tsv)

# Files that the views are made from are kept for reading.
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(HANDOFF_DESIGN_$(level))_$(mode).sdc)) \
    $(foreach level,$(HANDOFF_BLOCKS),$(addprefix $(HANDOFF_WORK)/$(level)/,$(HANDOFF_LIBS_block)))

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

# SPARE CELLS
# A table of every spare cell in the final DEF, with its group, the clock that reaches a spare flop and its place.
# The table is not written unless every group of the level's settings is whole.
# $(call spare_table,DEF,SETUP,TABLE)
spare_table = python3 scripts/handoff/spare_table.py --def $(1) --lef $(STDCELL_LEF) --setup $(2) --out $(3)

$(HANDOFF_LANE)/dse_lane_spares.tsv: $(LANE)/final/dse_lane.def $(LANE_SETUP) scripts/handoff/spare_table.py
	@mkdir -p $(@D)
	$(call spare_table,$<,$(LANE_SETUP),$@)

# LANE ABSTRACT AND TIMING MODELS
# The lane flow's own views, which the top is built with. They lose the writer's header line. The abstract must
# keep the pins, outline and obstructions of release 3.0, which kept those of releases 2.1 and 1.0.
HANDOFF_RELEASED_LEF_dse_lane := views/release_3_0/dse_lane.lef

$(HANDOFF_LANE)/dse_lane.lef: $(LANE_VIEW_DIR)/dse_lane.lef scripts/handoff/clean_view.py $(HANDOFF_RELEASED_LEF_dse_lane)
	@mkdir -p $(@D)
	python3 scripts/handoff/clean_view.py $< $@
	python3 scripts/handoff/lef_compare.py $(HANDOFF_RELEASED_LEF_dse_lane) $@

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

# BLOCK LEVELS
# The same rules for each level of the block. The timing models are written as the lane's are, one session a
# corner with only that corner's libraries, from constraints without driving cells, once for each mode. The
# abstract is the lane flow's abstract script, with the top's TopMetal2 as the layer kept exact and the supply
# pins at the taps from the database.
$(HANDOFF_WORK)/dse_top/dse_top_view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@

# $(call handoff_block,LEVEL)
define handoff_block
# $(1) LAYOUT, NETLISTS AND PARASITICS
$(HANDOFF)/$(1)/dse_top.gds $(HANDOFF)/$(1)/dse_top.v $(HANDOFF)/$(1)/dse_top.pg.v: $(HANDOFF)/$(1)/%: $(HANDOFF_LAYOUT_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/dse_top_%.spef: $(HANDOFF_SPEFS_$(1))/dse_top_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# $(1) SPARE CELLS
$(HANDOFF)/$(1)/dse_top_spares.tsv: $(HANDOFF_LAYOUT_$(1))/dse_top.def $(TOP_SETUP) scripts/handoff/spare_table.py \
    $(HANDOFF_SPARES_USED_$(1))
	@mkdir -p $$(@D)
	$$(call spare_table,$$<,$(TOP_SETUP),$$@) $(addprefix --used ,$(HANDOFF_SPARES_USED_$(1)))

# $(1) ABSTRACT
$(HANDOFF_WORK)/$(1)/dse_top.lef: $(HANDOFF_DATABASE_$(1)) flow/lib/abstract.tcl flow/handoff/top_abstract.tcl $(TOP_SETUP)
	@mkdir -p $$(@D)
	$$(call logged,BLOCK_SETUP=flow/handoff/top_abstract.tcl FLOW_INPUT=$$< VIEW_LEF=$$@ VIEW_NETLIST=$$(@D)/dse_top.v \
	    $$(PLACE_AND_ROUTE) flow/lib/abstract.tcl,$(HANDOFF_WORK)/logs/$(1)_abstract.log)

$(HANDOFF)/$(1)/dse_top.lef: $(HANDOFF_WORK)/$(1)/dse_top.lef scripts/handoff/clean_view.py $(HANDOFF_RELEASED_LEF_$(1))
	@mkdir -p $$(@D)
	python3 scripts/handoff/clean_view.py $$< $$@
	@$$(call supply_pins,$$@)
	$(if $(HANDOFF_RELEASED_LEF_$(1)),python3 scripts/handoff/lef_compare.py $(HANDOFF_RELEASED_LEF_$(1)) $$@)

# $(1) TIMING MODELS
$(addprefix $(HANDOFF_WORK)/$(1)/,$(HANDOFF_LIBS_block)): $(HANDOFF_DATABASE_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEFS_$(1))/dse_top_$(corner).spef) \
    $(HANDOFF_WORK)/dse_top/dse_top_view.sdc $(TOP_LANE_LIBS) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/lib/timing_view.tcl
	@mkdir -p $$(@D)
	$$(call logged,SIGNOFF_MODE=$$(call model_mode,$$@) BLOCK_SETUP=$(TOP_SETUP) FLOW_INPUT=$$< \
	    VIEW_CORNER=$$(call model_name,$$@) VIEW_LIBS="$$(TOP_LIBS_$$(call model_corner,$$@))" \
	    VIEW_SDC=$(HANDOFF_WORK)/dse_top/dse_top_view.sdc VIEW_SPEF=$(HANDOFF_SPEFS_$(1))/dse_top_$$(call model_corner,$$@).spef \
	    VIEW_CLOCK_TREE=1 VIEW_FILE=$$@ $$(PLACE_AND_ROUTE) flow/lib/timing_view.tcl,$(HANDOFF_WORK)/logs/$(1)_$$(call model_name,$$@)_model.log)

# $(1) HOLD GUARD AT THE PASS-THROUGH INPUTS
# A model gives each input one lumped capacitance, and a pass-through input's bus wire runs 1.2 mm over a lane
# to its buffer in the spine, on Metal4 in the channel. The driving cell then reads up to 50 ps longer into the
# lumped load than into the resistive wire, which makes the model's hold slack there that much too good. Each
# model's hold arcs at these inputs take the largest excess over flat timing that the pins show, at that mode
# and corner, so that the model never reads more hold slack than flat timing at any of them.
$(HANDOFF_WORK)/$(1)/guard/%_flat.tsv: $(HANDOFF_CHECK)/$(1)_func_ports.sdc $(HANDOFF_CHECK)/$(1)_shift_ports.sdc \
    $(HANDOFF_LANE)/dse_lane.v $(HANDOFF)/$(1)/dse_top.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/dse_lane_$(corner).spef $(HANDOFF)/$(1)/dse_top_$(corner).spef) \
    flow/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	@$$(call guard_flat,$(1),$$(call stem_mode,$$*),$$(call stem_corner,$$*),$$@)
	@grep -q '^done' $$@ || { tail -n 5 $$(@:.tsv=.log); echo "failed: $$@"; exit 1; }

$(HANDOFF_WORK)/$(1)/guard/%_model.tsv: $(HANDOFF_WORK)/$(1)/dse_top_%.lib $(HANDOFF_CHECK)/$(1)_wrapper.v \
    $(HANDOFF_CHECK)/$(1)_func_ports.sdc $(HANDOFF_CHECK)/$(1)_shift_ports.sdc flow/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	@$$(call guard_model,$(1),$$(call stem_mode,$$*),$$(call stem_corner,$$*),$$<,$$@)
	@grep -q '^done' $$@ || { tail -n 5 $$(@:.tsv=.log); echo "failed: $$@"; exit 1; }

$(HANDOFF)/$(1)/dse_top_%.lib: $(HANDOFF_WORK)/$(1)/dse_top_%.lib $(HANDOFF_WORK)/$(1)/guard/%_flat.tsv \
    $(HANDOFF_WORK)/$(1)/guard/%_model.tsv scripts/handoff/hold_guard.py scripts/handoff/clean_view.py
	@mkdir -p $$(@D)
	python3 scripts/handoff/hold_guard.py --lib $$< --flat $$(word 2,$$^) --model $$(word 3,$$^) --ports '$(HOLD_GUARD_PORTS)' \
	    --out $(HANDOFF_WORK)/$(1)/guard/dse_top_$$*.lib | tee $(HANDOFF_WORK)/$(1)/guard/dse_top_$$*.txt
	python3 scripts/handoff/clean_view.py $(HANDOFF_WORK)/$(1)/guard/dse_top_$$*.lib $$@

# $(1) CONSTRAINTS
# The lanes stand as their timing models, as they do in the top's own flow.
$(HANDOFF_WORK)/$(1)/dse_top_%.sdc: $(HANDOFF_DATABASE_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEFS_$(1))/dse_top_$(corner).spef) \
    $(TOP_LANE_LIBS) $(TOP_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call logged,SDC_CORNERS="$(HANDOFF_CORNERS)" SDC_DATABASE=$$< SDC_CONSTRAINTS=$(TOP_SDC) SDC_MODE=$$* \
	    SDC_LIBS_slow="$$(TOP_LIBS_slow)" SDC_LIBS_typ="$$(TOP_LIBS_typ)" SDC_LIBS_fast="$$(TOP_LIBS_fast)" \
	    $(foreach corner,$(HANDOFF_CORNERS),SDC_SPEF_$(corner)=$(HANDOFF_SPEFS_$(1))/dse_top_$(corner).spef) \
	    SDC_FILE=$$@ SDC_SLACK=$$(@:.sdc=.slack) $$(PLACE_AND_ROUTE) flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/logs/$(1)_$$*_sdc.log)

$(HANDOFF)/$(1)/dse_top_%.sdc: $(HANDOFF_WORK)/$(1)/dse_top_%.sdc $(HANDOFF)/$(1)/dse_top.v $(HANDOFF)/$(1)/dse_top_fast.spef \
    $(HANDOFF_LANE)/dse_lane_fast.lib scripts/handoff/clean_view.py flow/handoff/check_sdc.tcl
	@mkdir -p $$(@D)
	python3 scripts/handoff/clean_view.py $$< $$@
	$$(call logged,$$(call sdc_check,$(STDCELL_FAST_LIB) $(HANDOFF_LANE)/dse_lane_fast.lib,$(HANDOFF)/$(1)/dse_top.v,dse_top,$(HANDOFF)/$(1)/dse_top_fast.spef,$$@,$$(<:.sdc=.slack)) \
	    $$(PLACE_AND_ROUTE) flow/handoff/check_sdc.tcl,$(HANDOFF_WORK)/logs/$(1)_$$*_sdc_check.log)
	@grep '^sdc check:' $(HANDOFF_WORK)/logs/$(1)_$$*_sdc_check.log
endef

# A model's name in its folder gives its mode and corner: dse_top_slow.lib is func at slow, and
# dse_top_shift_slow.lib is shift at slow. The stem of a pattern rule, slow or shift_slow, gives them too.
model_name = $(patsubst dse_top_%.lib,%,$(notdir $(1)))
model_corner = $(lastword $(subst _, ,$(call model_name,$(1))))
model_mode = $(if $(findstring _shift_,$(notdir $(1))),shift,func)
stem_corner = $(lastword $(subst _, ,$(1)))
stem_mode = $(if $(findstring shift_,$(1)),shift,func)

# $(call guard_flat,LEVEL,MODE,CORNER,FIGURES) and $(call guard_model,LEVEL,MODE,CORNER,MODEL,FIGURES)
HOLD_GUARD_PORTS := pass_in*
guard_flat = TIMING_EACH_INPUT='$(HOLD_GUARD_PORTS)' $(call flat_timing,$(1),$(2),$(3),$(HANDOFF_CHECK)/$(1)_$(2)_ports.sdc,$(4))
guard_model = TIMING_EACH_INPUT='$(HOLD_GUARD_PORTS)' $(call model_timing,$(1),$(2),$(3),$(4),$(HANDOFF_CHECK)/$(1)_$(2)_ports.sdc,$(5))

# Every release keeps release 1.0's pins and outline. Release 3.1 is a drop-in for release 3.0, so each level's
# abstract is compared with release 3.0's.
HANDOFF_RELEASED_LEF_dse_top := views/release_3_0/dse_top.lef

$(foreach level,$(HANDOFF_BLOCKS),$(eval $(call handoff_block,$(level))))

# CHANGED LAYERS
# The GDS layers whose shapes differ from the released top's, by name from the kit's layer properties: the top
# cell's own shapes and its vias, and every layer of a placed cell that was added, removed, moved or swapped.
# Sign-off's frozen check judges the change. This list tells integration which masks are made again.
HANDOFF_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
changed_layers = $(KLAYOUT_PYTHON) scripts/handoff/changed_layers.py --gds $(1) --base $(2) --top dse_top \
    --layers $(HANDOFF_LAYER_NAMES) --out $(3)

$(foreach level,$(HANDOFF_BLOCKS),$(if $(HANDOFF_MASKS_BASE_$(level)),$(eval \
    $(HANDOFF)/$(level)/dse_top_masks.tsv: $(HANDOFF)/$(level)/dse_top.gds $(HANDOFF_MASKS_BASE_$(level)) \
        scripts/handoff/changed_layers.py ; $$(call changed_layers,$$<,$(HANDOFF_MASKS_BASE_$(level)),$$@))))

# A GDS with one Metal2 box added must list Metal2 alone, one with a placed cell moved must list that cell's
# layers, and the released GDS against itself must list none. An unreadable GDS and one without its top cell
# must fail.
HANDOFF_MASKS_SELFTEST := $(HANDOFF)/selftest/changed_layers
HANDOFF_MASKS_SELFTEST_BASE := $(TOP)/final/dse_top.gds

.PHONY: handoff-masks-selftest
handoff-masks-selftest: $(HANDOFF_MASKS_SELFTEST_BASE) scripts/handoff/changed_layers.py scripts/handoff/faults.py
	@rm -rf $(HANDOFF_MASKS_SELFTEST)
	@mkdir -p $(HANDOFF_MASKS_SELFTEST)
	@$(call changed_layers,$<,$<,$(HANDOFF_MASKS_SELFTEST)/same.tsv) > $(HANDOFF_MASKS_SELFTEST)/same.log
	@test $$(wc -l < $(HANDOFF_MASKS_SELFTEST)/same.tsv) -eq 1 || \
	    { echo "selftest: the released GDS differs from itself"; cat $(HANDOFF_MASKS_SELFTEST)/same.tsv; exit 1; }
	@echo "selftest: same passes: $$(cat $(HANDOFF_MASKS_SELFTEST)/same.log)"
	@$(KLAYOUT_PYTHON) scripts/handoff/faults.py gds-shape --layer 10/0 --box 1000,1200,1000.2,1202 $< \
	    $(HANDOFF_MASKS_SELFTEST)/box_added.gds
	@$(call changed_layers,$(HANDOFF_MASKS_SELFTEST)/box_added.gds,$<,$(HANDOFF_MASKS_SELFTEST)/box_added.tsv) \
	    > $(HANDOFF_MASKS_SELFTEST)/box_added.log
	@test "$$(cut -f 1-3 $(HANDOFF_MASKS_SELFTEST)/box_added.tsv | tail -n +2)" = "$$(printf 'Metal2.drawing\t10/0\t1')" || \
	    { echo "selftest: box_added was not listed as one Metal2 shape"; cat $(HANDOFF_MASKS_SELFTEST)/box_added.tsv; exit 1; }
	@echo "selftest: box_added listed: $$(tail -n +2 $(HANDOFF_MASKS_SELFTEST)/box_added.tsv)"
	@$(KLAYOUT_PYTHON) scripts/handoff/faults.py gds-move --instance spare_03_mux2_0 --move 0.48 $< \
	    $(HANDOFF_MASKS_SELFTEST)/cell_moved.gds
	@$(call changed_layers,$(HANDOFF_MASKS_SELFTEST)/cell_moved.gds,$<,$(HANDOFF_MASKS_SELFTEST)/cell_moved.tsv) \
	    > $(HANDOFF_MASKS_SELFTEST)/cell_moved.log
	@grep -q "$$(printf '^Activ.drawing\t1/0\t0\t0\t1\t')" $(HANDOFF_MASKS_SELFTEST)/cell_moved.tsv || \
	    { echo "selftest: cell_moved did not list Activ"; cat $(HANDOFF_MASKS_SELFTEST)/cell_moved.tsv; exit 1; }
	@echo "selftest: cell_moved listed: $$(tail -n +2 $(HANDOFF_MASKS_SELFTEST)/cell_moved.tsv | cut -f 1 | paste -s -d ' ')"
	@head -c 5000000 $< > $(HANDOFF_MASKS_SELFTEST)/cut_short.gds
	@$(KLAYOUT_PYTHON) scripts/handoff/faults.py gds-top --rename dse_other $< $(HANDOFF_MASKS_SELFTEST)/top_renamed.gds
	@for case in cut_short:'cannot read' top_renamed:'has no top cell dse_top'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(call changed_layers,$(HANDOFF_MASKS_SELFTEST)/$$name.gds,$<,$(HANDOFF_MASKS_SELFTEST)/$$name.tsv) \
	        > $(HANDOFF_MASKS_SELFTEST)/$$name.log 2>&1; then echo "selftest: $$name was not caught"; exit 1; fi; \
	    grep -q "$$reason" $(HANDOFF_MASKS_SELFTEST)/$$name.log || \
	        { echo "selftest: $$name failed for another reason"; cat $(HANDOFF_MASKS_SELFTEST)/$$name.log; exit 1; }; \
	    echo "selftest: $$name caught: $$(cat $(HANDOFF_MASKS_SELFTEST)/$$name.log)"; \
	done

# $(call supply_pins,LEF): each rail has a pin on TopMetal2.
supply_pins = for rail in VDD VSS; do \
    grep -A 5 "^  PIN $$rail$$" $(1) | grep -q 'LAYER TopMetal2' || { echo "handoff: $(1) has no TopMetal2 pin of $$rail"; exit 1; }; \
    done

# MANIFEST
# Every file of a level with its size and digest, and the commit and database that it was made from.
$(HANDOFF)/%/manifest.tsv: scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --folder $(@D) --database $(HANDOFF_DATABASE_$*) \
	    $(addprefix --file ,$(call handoff_files,$*))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/manifest.tsv: \
    $(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))) $(HANDOFF_DATABASE_$(level))))

# COMMITTED VIEWS
# The abstracts, timing models and constraints are copied into views/, where sign-off holds them to a fresh build.
handoff-commit-views: handoff
	@$(foreach level,$(HANDOFF_LEVELS), \
	    mkdir -p views/$(level); \
	    for file in $(call handoff_views,$(level)); do \
	        cp $(HANDOFF)/$(level)/$$file views/$(level)/$$file || exit 1; \
	    done; \
	    commit=$$(sed -n 's/^# commit //p' $(HANDOFF)/$(level)/manifest.tsv); \
	    database=$$(sed -n 's/^# database \([^ ]*\) \(.\{12\}\).*/\1 (sha256 \2)/p' $(HANDOFF)/$(level)/manifest.tsv); \
	    echo "Generated by make handoff-commit-views at commit $$commit from $$database; never edited by hand." \
	        > views/$(level)/README.rst; \
	    echo "views/$(level): commit $$commit, $$database";)

# MODEL CHECK
# Each level's timing models under a wrapper, against the routed netlists with their parasitics, in the same port
# constraints, in both modes at every corner. Worst slacks by port group must agree within the tolerance.
HANDOFF_CHECK_CORNERS := slow typ fast
MODEL_TOLERANCE := 0.020
# A model gives each input one lumped capacitance, so the driving cell at a pass-through input sees the whole bus
# wire to the spine instead of the resistive net. Its delay then reads up to 54 ps longer than in the flat session,
# which lowers the model's setup slack there. The allowance applies to that pessimistic side alone.
MODEL_ALLOWANCES := $(foreach level,$(HANDOFF_BLOCKS),$(level):pass:in:0.060)

HANDOFF_GROUPS_dse_lane := capture {cap_*} record {rec_*} configuration {cfg_*} scan {scan_in* scan_out*} reset {rst_n}
HANDOFF_GROUPS_block_func := memory {mem_*} match {match_*} pass {pass_*} \
    register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
# In func the block's scan and reset inputs have a bound without an end point, so the flat session's worst paths
# from them end at deselected mux inputs and antenna diodes, which a model does not hold. They are compared in
# shift, where they carry the test.
HANDOFF_GROUPS_block_shift := $(HANDOFF_GROUPS_block_func) scan {scan_in* scan_out*} reset {rst_n reg_rst_n}
$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_GROUPS_dse_lane_$(mode) := $(HANDOFF_GROUPS_dse_lane)))
$(foreach level,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_GROUPS_$(level)_$(mode) := $(HANDOFF_GROUPS_block_$(mode)))))
LANE_COPIES := u_lane0 u_lane1 u_lane2 u_lane3
HANDOFF_CELLS_slow := $(STDCELL_SLOW_LIB)
HANDOFF_CELLS_typ := $(STDCELL_TYP_LIB)
HANDOFF_CELLS_fast := $(STDCELL_FAST_LIB)

# $(call level_model,LEVEL,MODE,CORNER): the model file that a level hands off for a mode and corner
level_model = $(HANDOFF)/$(1)/$(if $(filter dse_lane,$(1)),dse_lane_$(3),dse_top_$(if $(filter shift,$(2)),shift_)$(3)).lib

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval \
    $(HANDOFF_CHECK)/$(level)_$(mode)_ports.sdc: $(HANDOFF)/$(level)/$(HANDOFF_DESIGN_$(level))_$(mode).sdc)))
$(HANDOFF_CHECK)/%_ports.sdc: scripts/handoff/port_constraints.py
	@mkdir -p $(@D)
	python3 scripts/handoff/port_constraints.py $(filter %.sdc,$^) $@

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_CHECK)/$(level)_wrapper.v: $(HANDOFF)/$(level)/$(HANDOFF_DESIGN_$(level)).v))
$(HANDOFF_CHECK)/%_wrapper.v: scripts/handoff/wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff/wrapper.py --netlist $(filter %.v,$^) --block $(HANDOFF_DESIGN_$*) --out $@

# $(call port_timing,GROUPS,NETLISTS,TOP,LIBS,SPEFS,BLOCK_SPEFS,SDC,FIGURES)
port_timing = TIMING_GROUPS="$(1)" TIMING_NETLISTS="$(2)" TIMING_TOP=$(3) TIMING_LIBS="$(4)" \
    TIMING_SPEFS="$(5)" TIMING_BLOCK_SPEFS="$(6)" TIMING_SDC=$(7) TIMING_FIGURES=$(8) \
    $(PLACE_AND_ROUTE) flow/handoff/port_timing.tcl > $(8:.tsv=.log) 2>&1 || true;

# $(call flat_timing,LEVEL,MODE,CORNER,SDC,FIGURES): the routed netlists, the block's with a lane under each copy
flat_netlists = $(HANDOFF_LANE)/dse_lane.v $(if $(filter dse_lane,$(1)),,$(HANDOFF)/$(1)/dse_top.v)
flat_block_spefs = $(if $(filter dse_lane,$(1)),,$(foreach copy,$(LANE_COPIES),$(copy) $(HANDOFF_LANE)/dse_lane_$(2).spef))
flat_timing = $(call port_timing,$(HANDOFF_GROUPS_$(1)_$(2)),$(call flat_netlists,$(1)),$(HANDOFF_DESIGN_$(1)),$(LANE_LIBS_$(3)),$\
    $(HANDOFF)/$(1)/$(HANDOFF_DESIGN_$(1))_$(3).spef,$(call flat_block_spefs,$(1),$(3)),$(4),$(5))
# $(call model_timing,LEVEL,MODE,CORNER,MODEL,SDC,FIGURES)
model_timing = $(call port_timing,$(HANDOFF_GROUPS_$(1)_$(2)),$(HANDOFF_CHECK)/$(1)_wrapper.v,$(HANDOFF_DESIGN_$(1))_wrapper,$\
    $(HANDOFF_CELLS_$(3)) $(4),,,$(5),$(6))

HANDOFF_CHECK_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))) \
    $(HANDOFF_CHECK)/$(level)_wrapper.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(level)_$(mode)_ports.sdc)) \
    flow/handoff/port_timing.tcl scripts/handoff/model_check.py

# $(call check_runs,LEVEL,MODE,CORNER)
check_runs = $(call flat_timing,$(1),$(2),$(3),$(HANDOFF_CHECK)/$(1)_$(2)_ports.sdc,$(HANDOFF_CHECK)/$(1)_$(2)_flat_$(3).tsv) \
    $(call model_timing,$(1),$(2),$(3),$(call level_model,$(1),$(2),$(3)),$(HANDOFF_CHECK)/$(1)_$(2)_ports.sdc,$(HANDOFF_CHECK)/$(1)_$(2)_model_$(3).tsv)
model_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    --pair $(level):$(mode):$(corner):$(HANDOFF_CHECK)/$(level)_$(mode)_flat_$(corner).tsv:$(HANDOFF_CHECK)/$(level)_$(mode)_model_$(corner).tsv)))

handoff-model-check: $(HANDOFF_CHECK_INPUTS)
	@rm -f $(HANDOFF_CHECK)/*.tsv
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	    $(call check_runs,$(level),$(mode),$(corner)))))
	@python3 scripts/handoff/model_check.py $(model_pairs) --tolerance $(MODEL_TOLERANCE) \
	    $(addprefix --allow ,$(MODEL_ALLOWANCES)) --out $(HANDOFF_CHECK)

# SELF-TEST
# The model check on a lane model made from parasitics with twice their capacitance, on a top model timed with the
# memory stream's input budget 0.1 ns longer than the netlist's, on a top model whose pass-through hold reads
# 30 ps more slack than the netlist's, which the allowance must not cover (set from the netlist's figure, since
# the hold guard leaves the true model's figure below it), and on the top's func model timed in
# shift. The constraint check on a file that sources another, the supply pin check on an abstract without its
# VDD pins, the comparison with the released abstract on one with a pin moved, the manifest on a folder with
# a stray file, the spare-cell table on a lane DEF without one spare gate and on a list of used spares that names
# one the top does not have, and the list of changed layers. Each must fail for its own reason.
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

HANDOFF_SELFTEST_CASES := parasitics_doubled budget_moved pass_optimistic func_model_in_shift sdc_sources \
    supply_pin_lost pin_moved stray_file spare_lost spare_used_unknown

handoff-selftest: $(HANDOFF_CHECK_INPUTS) scripts/handoff/faults.py scripts/handoff/lef_compare.py flow/lib/timing_view.tcl \
    scripts/handoff/spare_table.py
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(addprefix $(HANDOFF_SELFTEST)/,$(HANDOFF_SELFTEST_CASES))
	python3 scripts/handoff/faults.py capacitance --scale 2 $(LANE_VIEW_SPEF_slow) $(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.spef
	$(call logged,BLOCK_SETUP=$(LANE_SETUP) FLOW_INPUT=$(LANE)/final/dse_lane.odb VIEW_CORNER=slow VIEW_LIBS="$(LANE_LIBS_slow)" \
	    VIEW_SDC=$(LANE_VIEW_DIR)/dse_lane.sdc VIEW_SPEF=$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.spef \
	    VIEW_CLOCK_TREE=1 VIEW_FILE=$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.lib \
	    $(PLACE_AND_ROUTE) flow/lib/timing_view.tcl,$(HANDOFF_SELFTEST)/parasitics_doubled/model.log)
	@$(call flat_timing,dse_lane,func,slow,$(HANDOFF_CHECK)/dse_lane_func_ports.sdc,$(HANDOFF_SELFTEST)/parasitics_doubled/flat.tsv)
	@$(call model_timing,dse_lane,func,slow,$(HANDOFF_SELFTEST)/parasitics_doubled/dse_lane_slow.lib,$(HANDOFF_CHECK)/dse_lane_func_ports.sdc,$(HANDOFF_SELFTEST)/parasitics_doubled/model.tsv)
	$(call expect_model_fault,parasitics_doubled,dse_lane:func:slow:$(HANDOFF_SELFTEST)/parasitics_doubled/flat.tsv:$(HANDOFF_SELFTEST)/parasitics_doubled/model.tsv)
	python3 scripts/handoff/faults.py budget --ports 'mem_' --add 0.1 $(HANDOFF_CHECK)/dse_top_func_ports.sdc $(HANDOFF_SELFTEST)/budget_moved/ports.sdc
	@$(call flat_timing,dse_top,func,slow,$(HANDOFF_CHECK)/dse_top_func_ports.sdc,$(HANDOFF_SELFTEST)/budget_moved/flat.tsv)
	@$(call model_timing,dse_top,func,slow,$(HANDOFF_TOP)/dse_top_slow.lib,$(HANDOFF_SELFTEST)/budget_moved/ports.sdc,$(HANDOFF_SELFTEST)/budget_moved/model.tsv)
	$(call expect_model_fault,budget_moved,dse_top:func:slow:$(HANDOFF_SELFTEST)/budget_moved/flat.tsv:$(HANDOFF_SELFTEST)/budget_moved/model.tsv)
	@$(call model_timing,dse_top,func,slow,$(HANDOFF_TOP)/dse_top_slow.lib,$(HANDOFF_CHECK)/dse_top_func_ports.sdc,$(HANDOFF_SELFTEST)/pass_optimistic/true.tsv)
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$2 == "pass" && $$3 == "in" && $$4 == "hold") flat = $$5; next } \
	    $$2 == "pass" && $$3 == "in" && $$4 == "hold" { if (flat == "") exit 1; $$5 = sprintf("%.4f", flat + 0.03) } { print }' \
	    $(HANDOFF_SELFTEST)/budget_moved/flat.tsv $(HANDOFF_SELFTEST)/pass_optimistic/true.tsv \
	    > $(HANDOFF_SELFTEST)/pass_optimistic/model.tsv
	$(call expect_model_fault,pass_optimistic,dse_top:func:slow:$(HANDOFF_SELFTEST)/budget_moved/flat.tsv:$(HANDOFF_SELFTEST)/pass_optimistic/model.tsv)
	@$(call flat_timing,dse_top,shift,slow,$(HANDOFF_CHECK)/dse_top_shift_ports.sdc,$(HANDOFF_SELFTEST)/func_model_in_shift/flat.tsv)
	@$(call model_timing,dse_top,shift,slow,$(HANDOFF_TOP)/dse_top_slow.lib,$(HANDOFF_CHECK)/dse_top_shift_ports.sdc,$(HANDOFF_SELFTEST)/func_model_in_shift/model.tsv)
	$(call expect_model_fault,func_model_in_shift,dse_top:shift:slow:$(HANDOFF_SELFTEST)/func_model_in_shift/flat.tsv:$(HANDOFF_SELFTEST)/func_model_in_shift/model.tsv)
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
	python3 scripts/handoff/faults.py pin --pin 'scan_en' --move -0.48 $(HANDOFF_RELEASED_LEF_dse_top) $(HANDOFF_SELFTEST)/pin_moved/dse_top.lef
	@if python3 scripts/handoff/lef_compare.py $(HANDOFF_RELEASED_LEF_dse_top) $(HANDOFF_SELFTEST)/pin_moved/dse_top.lef \
	    > $(HANDOFF_SELFTEST)/pin_moved/check.log 2>&1; then \
	    echo "selftest: pin_moved was not caught"; exit 1; \
	fi
	@grep -q 'differs from .*: PIN scan_en' $(HANDOFF_SELFTEST)/pin_moved/check.log || \
	    { echo "selftest: pin_moved failed for another reason"; cat $(HANDOFF_SELFTEST)/pin_moved/check.log; exit 1; }
	@echo "selftest: pin_moved caught: $$(head -n 1 $(HANDOFF_SELFTEST)/pin_moved/check.log)"
	@for name in dse_lane.lef extra.txt; do echo view > $(HANDOFF_SELFTEST)/stray_file/$$name; done
	@if python3 scripts/handoff/manifest.py --folder $(HANDOFF_SELFTEST)/stray_file --database $(HANDOFF_LANE)/dse_lane.lef \
	    --file dse_lane.lef > $(HANDOFF_SELFTEST)/stray_file.log 2>&1; then \
	    echo "selftest: stray_file was not caught"; exit 1; \
	fi
	@grep -q 'holds stray' $(HANDOFF_SELFTEST)/stray_file.log || \
	    { echo "selftest: stray_file failed for another reason"; cat $(HANDOFF_SELFTEST)/stray_file.log; exit 1; }
	@echo "selftest: stray_file caught: $$(cat $(HANDOFF_SELFTEST)/stray_file.log)"
	@sed -e '/^ *- spare_03_nand2_1 /d' $(LANE)/final/dse_lane.def > $(HANDOFF_SELFTEST)/spare_lost/dse_lane.def
	@if $(call spare_table,$(HANDOFF_SELFTEST)/spare_lost/dse_lane.def,$(LANE_SETUP),$(HANDOFF_SELFTEST)/spare_lost/spares.tsv) \
	    > $(HANDOFF_SELFTEST)/spare_lost/check.log 2>&1; then \
	    echo "selftest: spare_lost was not caught"; exit 1; \
	fi
	@grep -q 'group 3 holds 1 sg13g2_nand2_1, not 2' $(HANDOFF_SELFTEST)/spare_lost/check.log || \
	    { echo "selftest: spare_lost failed for another reason"; cat $(HANDOFF_SELFTEST)/spare_lost/check.log; exit 1; }
	@echo "selftest: spare_lost caught: $$(cat $(HANDOFF_SELFTEST)/spare_lost/check.log)"
	@printf 'instance\tmaster\tgroup\tuse\nspare_03_mux2_9\tsg13g2_mux2_1\t3\tgate\n' > $(HANDOFF_SELFTEST)/spare_used_unknown/used.tsv
	@if $(call spare_table,$(TOP)/final/dse_top.def,$(TOP_SETUP),$(HANDOFF_SELFTEST)/spare_used_unknown/spares.tsv) \
	    --used $(HANDOFF_SELFTEST)/spare_used_unknown/used.tsv > $(HANDOFF_SELFTEST)/spare_used_unknown/check.log 2>&1; then \
	    echo "selftest: spare_used_unknown was not caught"; exit 1; \
	fi
	@grep -q 'spare_03_mux2_9 is not a spare of the layout' $(HANDOFF_SELFTEST)/spare_used_unknown/check.log || \
	    { echo "selftest: spare_used_unknown failed for another reason"; cat $(HANDOFF_SELFTEST)/spare_used_unknown/check.log; exit 1; }
	@echo "selftest: spare_used_unknown caught: $$(cat $(HANDOFF_SELFTEST)/spare_used_unknown/check.log)"
	$(MAKE) --no-print-directory handoff-masks-selftest

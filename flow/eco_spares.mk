# SPARE CELLS IN A METAL-ONLY ECO
# A metal-only ECO lists the spares that it uses in a table, which the proof and the top's final stage read from
# SPARES_USED. The release top's final stage never takes it from the environment, so that a release rebuild is
# unchanged.
$(TOP)/final/dse_top.odb: private export SPARES_USED :=
$(TOP)/final/dse_top.odb: private export SPARE_GROUPS :=

.PHONY: spares-check-selftest eco-spares-proof-selftest

# CHECK SELFTEST
# A copy of the routed top in which one group's first nand2 drives the group's flop from two clk register outputs,
# with the flop's reset on that of a clk register, as an ECO would wire them. The spare check must pass with both
# on the list of used spares, and the final stage must stop on the check, naming the cell, when either is left
# off. In a second copy the next group's first tielo takes the pins of its second, 16 in all, and both the spare
# check and the spare-cell table must stop on that tie's fanout.
SPARES_SELFTEST := $(BUILD)/spares_selftest
SPARES_SELFTEST_GROUP ?= 5

define SPARES_SELFTEST_EDIT
source $$::env(BLOCK_SETUP)
source flow/lib/setup.tcl
source flow/lib/spares.tcl
set block [ord::get_db_block]
set prefix [format spare_%02d $$::env(SPARES_SELFTEST_GROUP)]
set gate [$$block findInst $${prefix}_nand2_0]
set flop [$$block findInst $${prefix}_sdfrbp_0]

# Sources
set sources {}
foreach inst [$$block getInsts] {
    set reset [$$inst findITerm RESET_B]
    if {[string match u_merge.* [$$inst getName]] && $$reset ne "NULL" && [$$reset getNet] ne "NULL" &&
        ![is_tie_net [$$reset getNet] [list [dict get $$spare_group tie_low] [dict get $$spare_group tie_high]]] &&
        [[$$inst findITerm Q] getNet] ne "NULL"} {
        lappend sources $$inst
    }
    if {[llength $$sources] == 2} {
        break
    }
}
lassign $$sources first second

# Wiring
# Spare gates and their tie nets are kept by dont_touch, which the edit lifts while it rewires, as an ECO does.
set tie_nets [lmap net [$$block getNets] {
    if {[string match $${prefix}_low_* [$$net getName]] || [$$net getName] eq "$${prefix}_high"} { set net } else continue
}]
foreach object [concat $$gate $$tie_nets] {
    $$object setDoNotTouch 0
}
foreach {pin net} [list A [[$$first findITerm Q] getNet] B [[$$second findITerm Q] getNet]] {
    [$$gate findITerm $$pin] disconnect
    [$$gate findITerm $$pin] connect $$net
}
set data [odb::dbNet_create $$block $${prefix}_selftest]
[$$gate findITerm Y] connect $$data
[$$flop findITerm D] disconnect
[$$flop findITerm D] connect $$data
[$$flop findITerm RESET_B] disconnect
[$$flop findITerm RESET_B] connect [[$$first findITerm RESET_B] getNet]
foreach object [concat $$gate $$tie_nets] {
    $$object setDoNotTouch 1
}

# Lists
set group $$::env(SPARES_SELFTEST_GROUP)
set rows [list "$${prefix}_sdfrbp_0\t[[$$flop getMaster] getName]\t$$group\tregister selftest_q" \
    "$${prefix}_nand2_0\t[[$$gate getMaster] getName]\t$$group\tgate"]
foreach {name kept} [list used $$rows without_flop [lrange $$rows 1 1] without_gate [lrange $$rows 0 0]] {
    set file [open $$::env(SPARES_SELFTEST)/$$name.tsv w]
    puts $$file "instance\tmaster\tgroup\tuse"
    puts $$file [join $$kept \n]
    close $$file
}
check_spares $$spare_groups $$spare_group [read_spares_used $$::env(SPARES_SELFTEST)/used.tsv]
write_db $$::env(SPARES_SELFTEST)/edited.odb

# Overloaded tie
set next [format spare_%02d [expr {$$group + 1}]]
set first [$$block findNet $${next}_low_0]
set second [$$block findNet $${next}_low_1]
foreach net [list $$first $$second] {
    $$net setDoNotTouch 0
}
foreach iterm [$$second getITerms] {
    if {[$$iterm isInputSignal]} {
        set inst [$$iterm getInst]
        set held [$$inst isDoNotTouch]
        $$inst setDoNotTouch 0
        $$iterm disconnect
        $$iterm connect $$first
        $$inst setDoNotTouch $$held
    }
}
foreach net [list $$first $$second] {
    $$net setDoNotTouch 1
}
if {![catch {check_spares $$spare_groups $$spare_group [read_spares_used $$::env(SPARES_SELFTEST)/used.tsv]} message]} {
    error "selftest: the spare check passed with $${next}_low_0 on 16 pins"
}
puts "overloaded: $$message"
write_def $$::env(SPARES_SELFTEST)/overloaded.def
endef

SPARES_SELFTEST_ENV = DESIGN=dse_top BLOCK_SETUP=$(TOP_SETUP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
    TOP_LAYOUT_HOOKS=tools/top_layout.tcl MACRO_LEFS=$(TOP_LANE_LEF) \
    MACRO_SLOW_LIBS=$(TOP_LANE_VIEWS)/dse_lane_slow.lib \
    FLOW_CORNERS='$(TOP_CORNERS)' CORNER_LIBS_slow='$(TOP_LIBS_slow)' CORNER_LIBS_typ='$(TOP_LIBS_typ)' \
    CORNER_LIBS_fast='$(TOP_LIBS_fast)' GDS_TECH=$(PLATFORM)/sg13g2.lyt GDS_CELLS='$(TOP_GDS_CELLS)' \
    SPARES_SELFTEST=$(SPARES_SELFTEST) SPARES_SELFTEST_GROUP=$(SPARES_SELFTEST_GROUP)

# Make expands a recipe whole before it runs, so the edit script is written beside the selftest's folder, which
# the recipe empties first.
$(SPARES_SELFTEST)_edit.tcl: flow/eco_spares.mk
	$(file >$@,$(SPARES_SELFTEST_EDIT))
	@echo "written: $@"

spares-check-selftest: $(TOP)/final/dse_top.odb $(SPARES_SELFTEST)_edit.tcl flow/lib/spares.tcl \
    flow/dse_top/final.tcl scripts/handoff/spare_table.py
	@rm -rf $(SPARES_SELFTEST)
	@mkdir -p $(SPARES_SELFTEST)
	@$(SPARES_SELFTEST_ENV) FLOW_INPUT=$(TOP)/final/dse_top.odb $(PLACE_AND_ROUTE) $(SPARES_SELFTEST)_edit.tcl \
	    > $(SPARES_SELFTEST)/edit.log 2>&1 || { tail -n 20 $(SPARES_SELFTEST)/edit.log; \
	    echo "selftest: the edit failed, or the check failed with every used spare on the list"; exit 1; }
	@grep '^check: .* spare groups' $(SPARES_SELFTEST)/edit.log
	@grep -F "spare_$$(printf %02d $$(($(SPARES_SELFTEST_GROUP) + 1)))_low_0 drives 16 pins, over the fanout limit of 8" \
	    $(SPARES_SELFTEST)/edit.log || { echo "selftest: the spare check missed the overloaded tie"; exit 1; }
	@if $(call spare_table,$(SPARES_SELFTEST)/overloaded.def,$(TOP_SETUP),$(SPARES_SELFTEST)/overloaded.tsv) \
	    > $(SPARES_SELFTEST)/overloaded_table.log 2>&1; then \
	    echo "selftest: the spare-cell table was written with an overloaded tie"; exit 1; \
	fi
	@grep 'tielo_0 drives 16 pins' $(SPARES_SELFTEST)/overloaded_table.log || \
	    { cat $(SPARES_SELFTEST)/overloaded_table.log; echo "selftest: the table failed for another reason"; exit 1; }
	@for list in without_gate without_flop; do \
	    left=$$(cut -f 1 $(SPARES_SELFTEST)/used.tsv | grep -vxFf <(cut -f 1 $(SPARES_SELFTEST)/$$list.tsv)); \
	    if $(SPARES_SELFTEST_ENV) FLOW_INPUT=$(SPARES_SELFTEST)/edited.odb FINAL_DIR=$(SPARES_SELFTEST)/$$list \
	        FLOW_REPORTS=$(SPARES_SELFTEST)/$$list/reports SPARES_USED=$(SPARES_SELFTEST)/$$list.tsv \
	        $(PLACE_AND_ROUTE) flow/dse_top/final.tcl > $(SPARES_SELFTEST)/$$list.log 2>&1; then \
	        echo "selftest: the final stage passed with $$left left off the list"; exit 1; \
	    fi; \
	    grep -F "spares: $$left is wired up but is not on the list of used spares" $(SPARES_SELFTEST)/$$list.log \
	        || { tail -n 20 $(SPARES_SELFTEST)/$$list.log; echo "selftest: no message names $$left"; exit 1; }; \
	done
	@echo "selftest: the spare check fails on a used spare left off the list, and it and the table on an overloaded tie"

ifneq ($(strip $(ECO_NAME)),)

# PROOF SELFTEST
# The proof must pass with the ECO's spare flops paired with its new registers, and fail without the pairs and on
# a copy in which one used spare gate is changed: the first used nand2 becomes an and2, or else the first used nor2
# an or2, or else the first used mux2 has its data inputs swapped. The gate's output is inverted, so the change
# shows even where the map gave the gate one net on both inputs, where a nand2 and a nor2 agree.
ECO_SPARES_USED ?= $(ECO)/plan/spares_used.tsv
ECO_SPARES_CANDIDATE ?= $(ECO)/4_repair.v
ECO_SPARES_SELFTEST := $(ECO)/spares_selftest

eco-spares-proof-selftest: $(ECO_SPARES_CANDIDATE) $(ECO_SPARES_USED) $(ECO_SYNTH) tools/equivalence_eco.sh \
    tools/equivalence_spares.py
	@rm -rf $(ECO_SPARES_SELFTEST)
	@mkdir -p $(ECO_SPARES_SELFTEST)
	@SPARES_USED=$(ECO_SPARES_USED) $(call prove_eco,$(ECO_SPARES_CANDIDATE),$(ECO_SPARES_SELFTEST)/paired) \
	    > $(ECO_SPARES_SELFTEST)/paired.log 2>&1 || { tail -n 5 $(ECO_SPARES_SELFTEST)/paired.log; \
	    echo "selftest: the candidate fails the proof with its spares paired"; exit 1; }
	@tail -n 1 $(ECO_SPARES_SELFTEST)/paired.log
	@if $(call prove_eco,$(ECO_SPARES_CANDIDATE),$(ECO_SPARES_SELFTEST)/unpaired) \
	    > $(ECO_SPARES_SELFTEST)/unpaired.log 2>&1; then \
	    echo "selftest: the candidate was proved equal without its spare pairs"; exit 1; \
	fi
	@tail -n 3 $(ECO_SPARES_SELFTEST)/unpaired.log | cut -c 1-240
	@used() { awk -F '\t' -v master="$$1" '$$4 == "gate" && $$2 ~ "^sg13g2_" master "_" { print $$1; exit }' \
	    $(ECO_SPARES_USED); }; \
	if gate=$$(used nand2) && [ -n "$$gate" ]; then \
	    sed -e "/^ *sg13g2_nand2_[0-9]* $$gate (/,/;/{s/sg13g2_nand2_\([0-9]*\) /sg13g2_and2_\1 /;s/\.Y(/.X(/}" \
	        $(ECO_SPARES_CANDIDATE); \
	elif gate=$$(used nor2) && [ -n "$$gate" ]; then \
	    sed -e "/^ *sg13g2_nor2_[0-9]* $$gate (/,/;/{s/sg13g2_nor2_\([0-9]*\) /sg13g2_or2_\1 /;s/\.Y(/.X(/}" \
	        $(ECO_SPARES_CANDIDATE); \
	elif gate=$$(used mux2) && [ -n "$$gate" ]; then \
	    sed -e "/^ *sg13g2_mux2_[0-9]* $$gate (/,/;/{s/\.A0(/.SWAP(/;s/\.A1(/.A0(/;s/\.SWAP(/.A1(/}" \
	        $(ECO_SPARES_CANDIDATE); \
	fi > $(ECO_SPARES_SELFTEST)/spoiled.v
	@! cmp -s $(ECO_SPARES_CANDIDATE) $(ECO_SPARES_SELFTEST)/spoiled.v || \
	    { echo "selftest: no used nand2, nor2 or mux2 to spoil"; exit 1; }
	@diff $(ECO_SPARES_CANDIDATE) $(ECO_SPARES_SELFTEST)/spoiled.v | grep '^>' || true
	@if SPARES_USED=$(ECO_SPARES_USED) $(call prove_eco,$(ECO_SPARES_SELFTEST)/spoiled.v,$(ECO_SPARES_SELFTEST)/spoiled) \
	    > $(ECO_SPARES_SELFTEST)/spoiled.log 2>&1; then \
	    echo "selftest: the spoiled netlist was proved equal"; exit 1; \
	fi
	@grep '^spares: .* taken out' $(ECO_SPARES_SELFTEST)/spoiled.log || \
	    { tail -n 5 $(ECO_SPARES_SELFTEST)/spoiled.log; \
	    echo "selftest: the spoiled netlist never reached the proof"; exit 1; }
	@tail -n 4 $(ECO_SPARES_SELFTEST)/spoiled.log | cut -c 1-240
	@echo "selftest: the proof passes with the spare pairs, and fails without them and on a spoiled used spare gate"

endif

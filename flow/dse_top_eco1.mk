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

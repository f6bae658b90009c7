SHELL := /bin/bash
.DEFAULT_GOAL := lane-place
.DELETE_ON_ERROR:

# KIT
# Layout reads the kit's views as signoff does, from the OpenROAD flow's platform, whose technology LEF
# differs from the kit's own in TopMetal1 pitch and via rule names. Synthesis reads the kit's own slow library.
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SYNTH_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_TYP_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export PLATFORM_RC := $(PLATFORM)/setRC.tcl
# Extraction uses the kit's own rules, as sign-off does.
export EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export SIGNOFF_SDC_DIR := /opt/signoff

# SRAM views come from the kit, since the platform's copy of the 512x64 slow library limits DOUT to 6.4e-14 pF.
macro_view = $(SRAM_KIT)/$(1)/$(2)

# RUNS
# A fixed thread count keeps placement results the same from run to run.
export THREADS := 8
BUILD := build
CI_TARGETS :=

# STAMPS
# A stage's stamp is rewritten only when the content of its inputs or its settings change, so a stage reruns
# for a real change and not for a newer file date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $(@F)"; fi
endef

# A stage's log is kept, and its end is shown when the stage fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "run: $(notdir $(2:.log=))"
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed: see $(2)"; exit 1; }
endef

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

.PHONY: ci FORCE
ci: $(CI_TARGETS)

FORCE:

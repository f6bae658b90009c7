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

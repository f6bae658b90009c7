# RTL EQUIVALENCE
# The top's RTL is proved equal to release 2.1's patched RTL, through the synthesized netlist. Each register copy
# is paired with its original, which must share its cell, clock and reset and load the same next state.
RTL_GOLDEN_COMMIT := a2560c7
RTL_GOLDEN := $(BUILD)/rtl_equivalence/golden
RTL_COPIES := u_feed.head_valid_lane_q=u_feed.head_valid_q u_feed.head_valid_pair_q=u_feed.head_valid_q
RTL_PROOF := $(BUILD)/rtl_equivalence/pass

prove_rtl_equal = $(call prove_rtl_copies_equal,dse_top,$(RTL_GOLDEN),$(TOP_FILELIST),$(1),$(2)/dse_top.v,$(2)/registers.tsv,$(2)/stages,$(3),$(STDCELL_SLOW_LIB),clk reg_clk,$(RTL_COPIES))

.PHONY: rtl-equivalence rtl-equivalence-selftest
rtl-equivalence: $(RTL_PROOF)
CI_TARGETS += rtl-equivalence

$(RTL_PROOF) rtl-equivalence-selftest: private export THREADS := 4

$(RTL_GOLDEN)/stamp: flow/rtl_equivalence.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RTL_GOLDEN_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(RTL_PROOF): $(TOP)/synth/dse_top.v $(RTL_GOLDEN)/stamp tools/equivalence_rtl.sh tools/equivalence_copies.py
	$(call logged,$(call prove_rtl_equal,$(TOP_FILELIST),$(TOP)/synth,$(BUILD)/rtl_equivalence/proof),$(BUILD)/rtl_equivalence/proof.log)
	@tail -n 1 $(BUILD)/rtl_equivalence/proof.log
	@touch $@

# SPOILED COPY
# One copy of head_valid_q loads skid_valid_d instead, and the proof must fail on its synthesized netlist.
RTL_SPOILED := $(BUILD)/rtl_equivalence/spoiled
rtl-equivalence-selftest: SYNTH_SCRIPT := tools/top_synth.tcl

rtl-equivalence-selftest: $(RTL_GOLDEN)/stamp tools/equivalence_rtl.sh tools/equivalence_copies.py
	rm -rf $(RTL_SPOILED)
	mkdir -p $(RTL_SPOILED)/rtl
	sed -e 's/head_valid_lane_q <= {16{head_valid_d}};/head_valid_lane_q <= {{15{head_valid_d}}, skid_valid_d};/' \
	    rtl/top_feed.sv > $(RTL_SPOILED)/rtl/top_feed.sv
	@grep -q 'skid_valid_d};' $(RTL_SPOILED)/rtl/top_feed.sv || { echo "selftest: the copy was not spoiled"; exit 1; }
	sed -e 's#^rtl/top_feed.sv#$(RTL_SPOILED)/rtl/top_feed.sv#' $(TOP_FILELIST) > $(RTL_SPOILED)/dse_top.f
	DESIGN=dse_top SYNTH_DIR=$(RTL_SPOILED)/synth SYNTH_FILELIST=$(RTL_SPOILED)/dse_top.f BLACKBOXES=dse_lane \
	    SDC_FILE=$(TOP_SDC) MACRO_LEFS= MACRO_SLOW_LIBS= $(SYNTHESIZE) > $(RTL_SPOILED)/synth.log 2>&1 \
	    || { tail -n 30 $(RTL_SPOILED)/synth.log; exit 1; }
	@if $(call prove_rtl_equal,$(RTL_SPOILED)/dse_top.f,$(RTL_SPOILED)/synth,$(RTL_SPOILED)/proof) > $(RTL_SPOILED)/proof.log 2>&1; then \
	    echo "selftest: the proof passed a spoiled copy"; exit 1; fi
	@grep -E 'Found difference|Verdict' $(RTL_SPOILED)/proof.log
	@echo "selftest: the proof fails on a copy of head_valid_q that loads skid_valid_d"

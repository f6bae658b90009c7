# RTL EQUIVALENCE
# Each level's synthesized netlist is proved equal to its RTL and to release 3.0's RTL, every register paired with
# the register of its name. The clock gates of release 3.1 stand for the load conditions of release 3.0, with the
# gates' test enable held off. The lane's SRAMs and, at the top, the lanes are compared at their pins.
RTL_GOLDEN_COMMIT := a9f3f58
RTL_GOLDEN := $(BUILD)/rtl_equivalence/golden
RTL_PROOFS := $(BUILD)/rtl_equivalence/dse_lane/pass $(BUILD)/rtl_equivalence/dse_top/pass

# $(call prove_lane_rtl,FILELIST,SYNTH_DIR,WORKDIR) and $(call prove_top_rtl,FILELIST,SYNTH_DIR,WORKDIR)
prove_lane_rtl = $(call prove_rtl_equal,dse_lane,$(RTL_GOLDEN),$(LANE_FILELIST),$(1),$(2)/dse_lane.v,$(2)/stages,$(3),$(STDCELL_SLOW_LIB) $(LANE_MACRO_LIBS),clk,RULES=$(RULES),,scan_en)
# The top's resets pass the reset synchronizers' test-mode bypass, which stays off.
prove_top_rtl = $(call prove_rtl_equal,dse_top,$(RTL_GOLDEN),$(TOP_FILELIST),$(1),$(2)/dse_top.v,$(2)/stages,$(3),$(STDCELL_SLOW_LIB),clk reg_clk,,dse_lane,scan_en,test_mode)

.PHONY: rtl-equivalence rtl-equivalence-selftest
rtl-equivalence: $(RTL_PROOFS)
CI_TARGETS += rtl-equivalence

$(RTL_PROOFS) rtl-equivalence-selftest: private export THREADS := 4

$(RTL_GOLDEN)/stamp: flow/rtl_equivalence.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RTL_GOLDEN_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(BUILD)/rtl_equivalence/dse_lane/pass: $(LANE)/synth/dse_lane.v $(LANE_FILELIST) $(LANE_RTL) $(RTL_GOLDEN)/stamp \
    tools/equivalence_rtl.sh
	@rm -f $@
	$(call logged,$(call prove_lane_rtl,$(LANE_FILELIST),$(LANE)/synth,$(@D)/proof),$(@D)/proof.log)
	@grep -E '^proof:' $(@D)/proof.log
	@touch $@

$(BUILD)/rtl_equivalence/dse_top/pass: $(TOP)/synth/dse_top.v $(TOP_FILELIST) $(TOP_RTL) $(RTL_GOLDEN)/stamp \
    tools/equivalence_rtl.sh
	@rm -f $@
	$(call logged,$(call prove_top_rtl,$(TOP_FILELIST),$(TOP)/synth,$(@D)/proof),$(@D)/proof.log)
	@grep -E '^proof:' $(@D)/proof.log
	@touch $@

# SPOILED COPIES
# Each copy gives one gate of the lane's record stage a wrong enable. Its netlist must still equal its own RTL, and
# the proof against release 3.0 must fail. In the first copy, queue entry 2 loads when the write pointer is at
# entry 3, which the record stream shows, so the proof must find a difference. In the second, the record register
# loads on every step_done instead of on push. It then differs only in cycles where nothing reads it, and the proof
# must still fail.
RTL_SPOILED := $(BUILD)/rtl_equivalence/spoiled
RTL_SPOIL_queue := /g_entry/,/);/s/write_pointer_q == 3'(i)),/write_pointer_q == 3'(i == 2 ? 3 : i)),/
RTL_SPOIL_record := /u_record_gate/,/);/s/\.enable      (push),/.enable      (step_done),/

# $(call prove_spoiled,CASE) leaves the status of the proof against release 3.0 in CASE/status.
define prove_spoiled
rm -rf $(RTL_SPOILED)/$(1)
mkdir -p $(RTL_SPOILED)/$(1)/rtl
sed -e "$(RTL_SPOIL_$(1))" rtl/lane_records.sv > $(RTL_SPOILED)/$(1)/rtl/lane_records.sv
@test $$(diff rtl/lane_records.sv $(RTL_SPOILED)/$(1)/rtl/lane_records.sv | grep -c '^>') -eq 1 \
    || { echo "selftest: $(1) was not spoiled"; exit 1; }
sed -e 's#^rtl/lane_records.sv#$(RTL_SPOILED)/$(1)/rtl/lane_records.sv#' $(LANE_FILELIST) > $(RTL_SPOILED)/$(1)/dse_lane.f
@DESIGN=dse_lane SYNTH_DIR=$(RTL_SPOILED)/$(1)/synth SYNTH_FILELIST=$(RTL_SPOILED)/$(1)/dse_lane.f RULES=$(RULES) \
    SDC_FILE=$(LANE_SDC) MACRO_LEFS="$(LANE_MACRO_LEFS)" MACRO_SLOW_LIBS="$(LANE_MACRO_LIBS)" $(SYNTHESIZE) \
    > $(RTL_SPOILED)/$(1)/synth.log 2>&1 || { tail -n 30 $(RTL_SPOILED)/$(1)/synth.log; exit 1; }
@$(call prove_lane_rtl,$(RTL_SPOILED)/$(1)/dse_lane.f,$(RTL_SPOILED)/$(1)/synth,$(RTL_SPOILED)/$(1)/proof) \
    > $(RTL_SPOILED)/$(1)/proof.log 2>&1; echo $$? > $(RTL_SPOILED)/$(1)/status
@sed -n 's/^proof: /selftest: $(1): /p' $(RTL_SPOILED)/$(1)/proof.log
@grep -q '^proof: dse_lane, the netlist equals the new RTL' $(RTL_SPOILED)/$(1)/proof.log \
    || { echo "selftest: $(1): the netlist does not equal its own RTL"; exit 1; }
endef

rtl-equivalence-selftest: $(RTL_GOLDEN)/stamp tools/equivalence_rtl.sh
	$(call prove_spoiled,queue)
	@[ $$(cat $(RTL_SPOILED)/queue/status) -eq 1 ] \
	    || { echo "selftest: queue: the proof ended with $$(cat $(RTL_SPOILED)/queue/status), not a difference"; exit 1; }
	$(call prove_spoiled,record)
	@[ $$(cat $(RTL_SPOILED)/record/status) -ne 0 ] || { echo "selftest: record: the proof passed"; exit 1; }
	@echo "selftest: the proof fails on both spoiled gates"

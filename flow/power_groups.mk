# POWER BY GROUP
# Sign-off's per-instance power of each level is split into SRAMs, gated and free registers, clock gates, clock
# tree buffers, the lane's read-register lead buffers and other logic, by the final netlist's clock network, and
# every register group that has a load condition is given with its load rate in the workload's power window.
# POWER_GROUPS_SIGNOFF is the sign-off folder that holds both levels. Where POWER_GROUPS_COMMIT names a release,
# the load probe runs on that commit's RTL and testbench in place of the working tree's.
POWER_GROUPS_SIGNOFF ?= $(BUILD)/signoff
POWER_GROUPS_OUT ?= $(BUILD)/power_groups
POWER_GROUPS_COMMIT ?=
POWER_GROUPS_THREADS ?= 3
POWER_GROUPS_LEVELS := dse_lane dse_top
POWER_GROUPS_SOURCE = $(if $(POWER_GROUPS_COMMIT),$(POWER_GROUPS_OUT)/source,.)
POWER_GROUPS_PROBE = $(POWER_GROUPS_OUT)/probe/workload.log
POWER_GROUPS_TITLE = sign-off results $(POWER_GROUPS_SIGNOFF), load probe on the RTL of \
    $(if $(POWER_GROUPS_COMMIT),commit $(POWER_GROUPS_COMMIT),the working tree)

POWER_GROUPS_ARGS_dse_lane = --clock clk $(addprefix --sram ,$(LANE_MACROS)) $(addprefix --lef ,$(CHECK_MACRO_LEFS))
# The lane's abstract gives the partition's pin directions. Its pins are those of every release.
POWER_GROUPS_ARGS_dse_top = --clock clk --clock reg_clk --lef views/dse_lane/dse_lane.lef \
    --partition dse_lane=$(POWER_GROUPS_SIGNOFF)/dse_lane/report.json

# $(call power_groups,LEVEL,INSTANCES,REPORT,OUT)
power_groups = python3 scripts/power/power_groups.py --level $(1) --instances $(2) --report $(3) \
    --netlist $(POWER_GROUPS_SIGNOFF)/$(1)/layout/final.v --liberty $(STDCELL_TYP_LIB) $(POWER_GROUPS_ARGS_$(1)) --lead 'advance_t*' --lead 'advance_c*' \
    --probe $(POWER_GROUPS_PROBE) --title "$(POWER_GROUPS_TITLE)" --out $(4)

.PHONY: power-groups power-groups-probe power-groups-selftest

# Both levels run, and the target fails if either does.
power-groups: power-groups-probe
	@status=0; \
	$(foreach level,$(POWER_GROUPS_LEVELS),\
	    $(call power_groups,$(level),$(POWER_GROUPS_SIGNOFF)/$(level)/power/instances.tsv,\
	        $(POWER_GROUPS_SIGNOFF)/$(level)/report.json,$(POWER_GROUPS_OUT)/$(level)) || status=1; echo;) \
	exit $$status

# LOAD PROBE
# The workload runs with a probe that counts, in the power window, the cycles in which each group's load
# condition is true.
power-groups-probe:
	@rm -rf $(POWER_GROUPS_OUT)/source $(POWER_GROUPS_OUT)/probe
	@mkdir -p $(POWER_GROUPS_OUT)/probe
	@if [ -n "$(POWER_GROUPS_COMMIT)" ]; then \
	    mkdir -p $(POWER_GROUPS_SOURCE) && git archive $(POWER_GROUPS_COMMIT) rtl tb tests | tar -x -C $(POWER_GROUPS_SOURCE) || \
	        { echo "FAIL: the RTL of $(POWER_GROUPS_COMMIT) could not be taken out"; exit 1; }; \
	fi
	@SIM_THREADS=$(POWER_GROUPS_THREADS) $(SIGNOFF_SIMULATE) dse_tb $(POWER_GROUPS_PROBE) --top group_probe \
	    $$(sed 's|^|$(POWER_GROUPS_SOURCE)/|' $(POWER_GROUPS_SOURCE)/rtl/dse_top.f) $(POWER_GROUPS_SOURCE)/tb/dse_tb.sv \
	    scripts/power/group_probe.sv $(addprefix -v ,$(CHECK_MODELS)) \
	    +test=workload +period_ns=7.5 +cases=$(POWER_GROUPS_SOURCE)/tests/cases || \
	    { tail -n 5 $(POWER_GROUPS_PROBE); echo "FAIL: the workload run with the load probe failed"; exit 1; }

# SELF-TEST
# The split is seen to fail on bad inputs: the lane's power table cut in the middle of a line, the same table
# without its last 500 rows, one flop's power raised by 0.1 mW so that the registers no longer add up to
# sign-off's figure, and a missing sign-off report. Each run must end non-zero with the expected message.
POWER_GROUPS_TEST = $(POWER_GROUPS_OUT)/selftest
POWER_GROUPS_TABLE = $(POWER_GROUPS_SIGNOFF)/dse_lane/power/instances.tsv
POWER_GROUPS_REPORT = $(POWER_GROUPS_SIGNOFF)/dse_lane/report.json

power-groups-selftest: power-groups-probe
	@rm -rf $(POWER_GROUPS_TEST)
	@mkdir -p $(POWER_GROUPS_TEST)
	@[ -s $(POWER_GROUPS_TABLE) ] || { echo "FAIL: missing input $(POWER_GROUPS_TABLE)"; exit 1; }
	@head -c $$(( $$(stat -c %s $(POWER_GROUPS_TABLE)) - 30 )) $(POWER_GROUPS_TABLE) > $(POWER_GROUPS_TEST)/cut_line.tsv
	@head -n -500 $(POWER_GROUPS_TABLE) > $(POWER_GROUPS_TEST)/cut_rows.tsv
	@awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g '!done && $$2 ~ /dfrbp/ { $$3 += 1e-4; $$6 += 1e-4; done = 1 } 1' $(POWER_GROUPS_TABLE) \
	    > $(POWER_GROUPS_TEST)/raised.tsv
	@status=0; \
	for case in "cut_line|$(POWER_GROUPS_REPORT)|cannot parse the line|is cut short" \
	            "cut_rows|$(POWER_GROUPS_REPORT)|have no power" \
	            "raised|$(POWER_GROUPS_REPORT)|sequential .* against sign-off" \
	            "whole|$(POWER_GROUPS_TEST)/none/report.json|missing input"; do \
	    IFS='|' read -r name report expected <<< "$$case"; \
	    table=$(POWER_GROUPS_TEST)/$$name.tsv; [ -f $$table ] || table=$(POWER_GROUPS_TABLE); \
	    if $(call power_groups,dse_lane,$$table,$$report,$(POWER_GROUPS_TEST)/$$name) > $(POWER_GROUPS_TEST)/$$name.log 2>&1; then \
	        echo "FAIL: $$name: the split passed"; status=1; \
	    elif grep -Eq "$$expected" $(POWER_GROUPS_TEST)/$$name/verdict.txt; then \
	        echo "PASS: $$name: $$(cat $(POWER_GROUPS_TEST)/$$name/verdict.txt)"; \
	    else \
	        echo "FAIL: $$name: it failed for another reason: $$(cat $(POWER_GROUPS_TEST)/$$name/verdict.txt)"; status=1; \
	    fi; \
	done; exit $$status

# SIGN-OFF CHECKS RUN ON EVERY LANDING
# Each signoff run gets its own output folder, since a run empties its folder first.
SIGNOFF_CI := $(BUILD)/ci

.PHONY: ci-function ci-function-lane ci-function-top ci-early-lane ci-early-top
CI_TARGETS := ci-function $(CI_TARGETS) ci-early-lane ci-early-top

# The bench passes, so mutants run on every level; coverage runs from RTL freeze on. The two levels run side
# by side on half the flow's threads each.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
HALF_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

ci-function:
	$(MAKE) --no-print-directory ci-function-lane & lane=$$!; \
	$(MAKE) --no-print-directory ci-function-top; top=$$?; \
	wait $$lane; lane=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

ci-function-lane:
	signoff run signoff/dse_lane.toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/lane-function

ci-function-top:
	signoff run signoff/dse_top.toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/top-function

ci-early-lane: $(BUILD)/dse_lane/3_place_global.odb
	signoff run signoff/dse_lane.toml -j $(THREADS) --early $(BUILD)/dse_lane/3_place_global.def --out $(SIGNOFF_CI)/lane-early

ci-early-top: $(BUILD)/dse_top/synth/dse_top.v
	signoff run signoff/dse_top.toml -j $(THREADS) --early $(BUILD)/dse_top/synth/dse_top.v --out $(SIGNOFF_CI)/top-early

# BENCH AT OTHER CLOCK PERIODS
# The testbench takes its windows from the clk and reg_clk periods, so it must pass at 7.5 ns, at the 120 MHz
# product's 8.333 ns and at 10 ns. Each period gets copies of every level's design description
# and configuration with only the clk period changed; the committed ones stay as they are. Coverage runs the
# extra benches too. Outside CI.
BENCH_PERIODS ?= 7.5 8.333 10
BENCH_PERIOD_CHECKS ?= design,bench,coverage
BENCH_PERIOD_LEVELS = dse_lane dse_top
BENCH_PERIOD_DIR := $(BUILD)/periods

.PHONY: bench-periods
bench-periods:
	@for period in $(BENCH_PERIODS); do \
	    for level in $(BENCH_PERIOD_LEVELS); do \
	        python3 scripts/bench/period_copy.py --config signoff/$$level.toml --period $$period \
	            --out $(BENCH_PERIOD_DIR)/$$period/$$level || exit 1; \
	    done; \
	done
	@failed=0; \
	for period in $(BENCH_PERIODS); do \
	    for level in $(BENCH_PERIOD_LEVELS); do \
	        signoff run $(BENCH_PERIOD_DIR)/$$period/$$level/$$level.toml -j $(HALF_THREADS) \
	            --only $(BENCH_PERIOD_CHECKS) --out $(BENCH_PERIOD_DIR)/$$period/$$level/signoff \
	            > $(BENCH_PERIOD_DIR)/$$period/$$level/signoff.log 2>&1 & \
	    done; \
	    for job in $$(jobs -p); do wait $$job || failed=1; done; \
	    for level in $(BENCH_PERIOD_LEVELS); do \
	        echo "$$period ns $$level: $$(tail -n 1 $(BENCH_PERIOD_DIR)/$$period/$$level/signoff.log)"; \
	    done; \
	done; \
	test $$failed -eq 0

# SIGN-OFF CHECKS RUN ON EVERY LANDING
# Each signoff run gets its own output folder, since a run empties its folder first.
SIGNOFF_CI := $(BUILD)/ci

.PHONY: ci-function-lane ci-function-top ci-early-lane ci-early-top
CI_TARGETS := ci-function-lane ci-function-top $(CI_TARGETS) ci-early-lane ci-early-top

ci-function-lane:
	signoff run signoff/dse_lane.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_CI)/lane-function

ci-function-top:
	signoff run signoff/dse_top.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_CI)/top-function

ci-early-lane: $(BUILD)/dse_lane/3_place_global.odb
	signoff run signoff/dse_lane.toml -j $(THREADS) --early $(BUILD)/dse_lane/3_place_global.def --out $(SIGNOFF_CI)/lane-early

ci-early-top: $(BUILD)/dse_top/synth/dse_top.v
	signoff run signoff/dse_top.toml -j $(THREADS) --early $(BUILD)/dse_top/synth/dse_top.v --out $(SIGNOFF_CI)/top-early

# SIGN-OFF CHECKS RUN ON EVERY LANDING
# Each signoff run gets its own output folder, since a run empties its folder first.
SIGNOFF_CI := $(BUILD)/ci

.PHONY: ci-function ci-function-lane ci-function-top ci-function-eco ci-early-lane ci-early-top ci-early-eco
CI_TARGETS := ci-function $(CI_TARGETS) ci-early-lane ci-early-top ci-early-eco

# The bench passes, so mutants run on every level; coverage runs from RTL freeze on. The three levels run side
# by side on half the flow's threads each, twelve of the machine's fifteen cores. The ECO's level reads its
# patched copy of the sources, which is made first.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
HALF_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

ci-function:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory ci-function-lane & lane=$$!; \
	$(MAKE) --no-print-directory ci-function-eco & eco=$$!; \
	$(MAKE) --no-print-directory ci-function-top; top=$$?; \
	wait $$lane; lane=$$?; \
	wait $$eco; eco=$$?; \
	test $$lane -eq 0 -a $$top -eq 0 -a $$eco -eq 0

ci-function-lane:
	signoff run signoff/dse_lane.toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/lane-function

ci-function-top:
	signoff run signoff/dse_top.toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/top-function

ci-function-eco:
	signoff run signoff/$(notdir $(ECO)).toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/$(ECO_NAME)-function

ci-early-lane: $(BUILD)/dse_lane/3_place_global.odb
	signoff run signoff/dse_lane.toml -j $(THREADS) --early $(BUILD)/dse_lane/3_place_global.def --out $(SIGNOFF_CI)/lane-early

ci-early-top: $(BUILD)/dse_top/synth/dse_top.v
	signoff run signoff/dse_top.toml -j $(THREADS) --early $(BUILD)/dse_top/synth/dse_top.v --out $(SIGNOFF_CI)/top-early

# The ECO's synthesized netlist is named here, in the recipe, since its rules come later than this file.
ci-early-eco:
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/$(notdir $(ECO)).toml -j $(THREADS) --early $(ECO)/synth/$(ECO_LEVEL).v --out $(SIGNOFF_CI)/$(ECO_NAME)-early

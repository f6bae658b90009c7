# PIN ORDER
# Tables of every pin of both levels, read from the final layouts, for the neighbours of the block and the lane.
# The committed copies in views/ are held to a fresh reading of the same layouts.
PINS := $(BUILD)/pins
PINS_TOP_DEF ?= $(BUILD)/dse_top/final/dse_top.def
PINS_LANE_DEF ?= $(BUILD)/dse_lane/final/dse_lane.def
PINS_COMMIT ?= $(shell git rev-parse --short HEAD)
PINS_TOP_VIEWS ?= views/dse_top/pins
PINS_LANE_VIEWS ?= views/dse_lane/pins
PINS_BUS_WIDTH := 144
PINS_LANE_COUNT := 228

.PHONY: pin-order pin-order-views pin-order-check pin-order-selftest

pin-order:
	@rm -rf $(PINS)/dse_top $(PINS)/dse_lane $(PINS)/check
	python3 scripts/pins/pin_order.py --def $(PINS_TOP_DEF) --design dse_top --commit $(PINS_COMMIT) \
	    --pair pass_in:north:pass_out:south --expect north:$(PINS_BUS_WIDTH) --expect south:$(PINS_BUS_WIDTH) \
	    --out $(PINS)/dse_top
	python3 scripts/pins/pin_order.py --def $(PINS_LANE_DEF) --design dse_lane --commit $(PINS_COMMIT) \
	    --expect south:$(PINS_LANE_COUNT) --out $(PINS)/dse_lane

# Give PINS_COMMIT the commit that built the layouts, since the tables name it.
pin-order-views: pin-order
	rm -rf $(PINS_TOP_VIEWS) $(PINS_LANE_VIEWS)
	mkdir -p $(PINS_TOP_VIEWS) $(PINS_LANE_VIEWS)
	cp $(PINS)/dse_top/* $(PINS_TOP_VIEWS)/
	cp $(PINS)/dse_lane/* $(PINS_LANE_VIEWS)/

pin-order-check: pin-order
	python3 scripts/pins/pin_compare.py --committed $(PINS_TOP_VIEWS) --built $(PINS)/dse_top \
	    --committed $(PINS_LANE_VIEWS) --built $(PINS)/dse_lane --out $(PINS)/check

# The check must fail on a committed table with one bit moved by a track and on one with a table missing.
PINS_SELFTEST := $(PINS)/selftest

pin-order-selftest:
	@rm -rf $(PINS_SELFTEST)
	@mkdir -p $(PINS_SELFTEST)/moved $(PINS_SELFTEST)/missing
	@cp -r $(PINS_TOP_VIEWS) $(PINS_SELFTEST)/moved/top
	@awk -F, -v OFS=, '$$1 == "pass_out[17]" { $$4 = $$4 + 0.48 } { print }' $(PINS_TOP_VIEWS)/south.csv \
	    > $(PINS_SELFTEST)/moved/top/south.csv
	@if $(MAKE) --no-print-directory pin-order-check PINS_TOP_VIEWS=$(PINS_SELFTEST)/moved/top \
	    PINS=$(PINS_SELFTEST)/moved/run > $(PINS_SELFTEST)/moved/check.log 2>&1; then \
	    echo "selftest: moved bit was not caught"; exit 1; fi
	@grep -q 'committed pass_out\[17\],' $(PINS_SELFTEST)/moved/check.log || \
	    { echo "selftest: moved bit failed for another reason"; tail -n 5 $(PINS_SELFTEST)/moved/check.log; exit 1; }
	@echo "selftest: moved bit caught:"; grep -E '^FAIL|pass_out\[17\]' $(PINS_SELFTEST)/moved/check.log
	@cp -r $(PINS_LANE_VIEWS) $(PINS_SELFTEST)/missing/lane
	@rm $(PINS_SELFTEST)/missing/lane/supply.csv
	@if $(MAKE) --no-print-directory pin-order-check PINS_LANE_VIEWS=$(PINS_SELFTEST)/missing/lane \
	    PINS=$(PINS_SELFTEST)/missing/run > $(PINS_SELFTEST)/missing/check.log 2>&1; then \
	    echo "selftest: missing table was not caught"; exit 1; fi
	@grep -q 'supply.csv: only in' $(PINS_SELFTEST)/missing/check.log || \
	    { echo "selftest: missing table failed for another reason"; tail -n 5 $(PINS_SELFTEST)/missing/check.log; exit 1; }
	@echo "selftest: missing table caught:"; grep -E '^FAIL|only in' $(PINS_SELFTEST)/missing/check.log

# TILE PINS OF THE 1.2 GHZ GRADE AND OF REVISION B1
# The grade's tile and B1's must keep every pin of the release's tile: name, direction, use, layer and shapes, with the
# same size and origin. The committed table holds the release's pins for the runs that have no routed tile.
PIN_COMPARE = python3 scripts/pin_compare.py
PINS_TABLE := tests/cases/pins/dpd_tile_1_2.pins
PINS_RELEASE_LEF ?= $(HANDOFF_DIR)/dpd_tile/dpd_tile.lef
PINS_GRADE_LEF ?= $(HANDOFF_DIR)/$(GRADE_TILE)/dpd_tile.lef
PINS_B1_LEF ?= $(HANDOFF_DIR)/dpd_tile_b1/dpd_tile.lef
PINS_WORK ?= build/pins

# Both comparisons run, and the target fails if either does.
.PHONY: pin-compare pin-compare-case
pin-compare:
	status=0; \
	$(PIN_COMPARE) compare $(PINS_RELEASE_LEF) $(PINS_GRADE_LEF) || status=1; \
	$(PIN_COMPARE) compare $(PINS_TABLE) $(PINS_GRADE_LEF) || status=1; \
	$(PIN_COMPARE) compare $(PINS_RELEASE_LEF) $(PINS_B1_LEF) || status=1; \
	$(PIN_COMPARE) compare $(PINS_TABLE) $(PINS_B1_LEF) || status=1; \
	exit $$status

# The table must pass against itself and against a LEF written from it, and fail on that LEF with clk_dsp moved
# 0.144 um along the south edge, naming clk_dsp alone. It needs nothing built, so CI and make cases run it.
PINS_CASES := $(PINS_WORK)/cases
ci cases: pin-compare-case

pin-compare-case:
	@rm -rf $(PINS_CASES) && mkdir -p $(PINS_CASES)
	$(PIN_COMPARE) compare $(PINS_TABLE) $(PINS_TABLE)
	$(PIN_COMPARE) lef $(PINS_TABLE) --out $(PINS_CASES)/table.lef
	$(PIN_COMPARE) compare $(PINS_TABLE) $(PINS_CASES)/table.lef
	python3 tests/cases/pins/move_pin.py --pin clk_dsp --dx 0.144 $(PINS_CASES)/table.lef $(PINS_CASES)/moved_pin.lef
	@if $(PIN_COMPARE) compare $(PINS_TABLE) $(PINS_CASES)/moved_pin.lef > $(PINS_CASES)/moved_pin.txt; then \
	    echo "case moved_pin.lef: the comparison passed clk_dsp moved by 0.144 um"; exit 1; fi
	@grep -E '^pin clk_dsp: shapes differ' $(PINS_CASES)/moved_pin.txt && \
	    grep -qx 'pin compare: FAIL, 1 difference' $(PINS_CASES)/moved_pin.txt || \
	    { echo "case moved_pin.lef: the failure was not the moved pin alone"; cat $(PINS_CASES)/moved_pin.txt; exit 1; }

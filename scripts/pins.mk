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

# PIN ORDER
# An outline of another size keeps the release's pins on their sides and layers and in their order along each side,
# not at their places. The table must pass against itself and fail, naming the changed pin alone, on a copy with
# clk_dsp moved to the north side and on one with two neighbouring north pins exchanged. It needs nothing built.
PINS_ORDER_CASES := $(PINS_WORK)/order_cases
ci cases: pin-order-case

.PHONY: pin-order-case
pin-order-case:
	@rm -rf $(PINS_ORDER_CASES) && mkdir -p $(PINS_ORDER_CASES)
	$(PIN_COMPARE) order $(PINS_TABLE) $(PINS_TABLE)
	python3 tests/cases/pins/move_side.py --pin clk_dsp --side north $(PINS_TABLE) $(PINS_ORDER_CASES)/side.pins
	@if $(PIN_COMPARE) order $(PINS_TABLE) $(PINS_ORDER_CASES)/side.pins > $(PINS_ORDER_CASES)/side.txt; then \
	    echo "case side.pins: the order comparison passed clk_dsp on the north side"; exit 1; fi
	@grep -x 'pin clk_dsp: side north, reference south' $(PINS_ORDER_CASES)/side.txt && \
	    grep -qx 'pin order: FAIL, 1 difference' $(PINS_ORDER_CASES)/side.txt || \
	    { echo "case side.pins: the failure was not the moved pin alone"; cat $(PINS_ORDER_CASES)/side.txt; exit 1; }
	python3 tests/cases/pins/move_side.py --swap 'ahb_haddr[2]' 'ahb_haddr[3]' $(PINS_TABLE) \
	    $(PINS_ORDER_CASES)/swap.pins
	@if $(PIN_COMPARE) order $(PINS_TABLE) $(PINS_ORDER_CASES)/swap.pins > $(PINS_ORDER_CASES)/swap.txt; then \
	    echo "case swap.pins: the order comparison passed two exchanged pins"; exit 1; fi
	@grep -E '^pin ahb_haddr\[[23]\]: out of order on the north side' $(PINS_ORDER_CASES)/swap.txt && \
	    grep -qx 'pin order: FAIL, 1 difference' $(PINS_ORDER_CASES)/swap.txt || \
	    { echo "case swap.pins: the failure was not one of the exchanged pins alone"; \
	    cat $(PINS_ORDER_CASES)/swap.txt; exit 1; }

# FLAT TIMING
# The routed tile with its four routed slices, one timing session for each mode and corner, on whatever the layout
# flow last wrote. The router's own timer runs the OpenSTA script in seconds. sta runs it too (FLAT_TIMER=sta, two
# minutes a session), but its SPEF reader can't place the coupling nodes of nets that share a name with an
# instance and leaves some 20,000 nets unannotated, so the check fails there. Sessions run one after another.
FLAT_BUILD := build/flat
FLAT_TIMER ?= $(LAYOUT_EXE)
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 900
FLAT_ARGS = --timer $(FLAT_TIMER) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) --platform $(ASAP7_DIR) \
    --slice-results $(LAYOUT_SLICE_RESULTS) --tile-results $(LAYOUT_TILE_RESULTS) --constraints $(CONSTRAINTS_DIR)

.PHONY: flat-timing flat-timing-cases
flat-timing:
	python3 scripts/flat.py $(FLAT_ARGS) --build $(FLAT_BUILD)

# Each case must fail: a slice SPEF with 2 pF more on one net at the slice's edge, one with a line cut short, and
# one that is missing.
FLAT_CASES := $(FLAT_BUILD)/cases
flat-timing-cases:
	@mkdir -p $(FLAT_CASES)
	python3 tests/cases/flat/load_boundary_net.py $(LAYOUT_SLICE_RESULTS)/6_final.spef $(FLAT_CASES)/loaded_slice.spef
	@if python3 scripts/flat.py $(FLAT_ARGS) --build $(FLAT_CASES)/loaded --modes func --corners SS \
	    --slice-spef $(FLAT_CASES)/loaded_slice.spef > $(FLAT_CASES)/loaded.log 2>&1; then \
	    echo "case loaded_slice.spef: flat timing passed a 2 pF boundary net"; exit 1; fi
	@grep -E '^flat timing func SS' $(FLAT_CASES)/loaded.log
	@grep -qE 'FAIL: .*boundary (setup|hold) slack -' $(FLAT_CASES)/loaded.log || \
	    { echo "case loaded_slice.spef: the failure was not a boundary slack"; cat $(FLAT_CASES)/loaded.log; exit 1; }
	python3 tests/cases/flat/cut_line.py $(LAYOUT_SLICE_RESULTS)/6_final.spef $(FLAT_CASES)/cut_slice.spef
	@if python3 scripts/flat.py $(FLAT_ARGS) --build $(FLAT_CASES)/cut --modes func --corners SS \
	    --slice-spef $(FLAT_CASES)/cut_slice.spef > $(FLAT_CASES)/cut.log 2>&1; then \
	    echo "case cut_slice.spef: flat timing passed a line cut short"; exit 1; fi
	@grep -E '^flat timing: FAIL: .* line [0-9]+: unreadable' $(FLAT_CASES)/cut.log
	@if python3 scripts/flat.py $(FLAT_ARGS) --build $(FLAT_CASES)/missing --modes func --corners SS \
	    --slice-spef $(FLAT_CASES)/missing_slice.spef > $(FLAT_CASES)/missing.log 2>&1; then \
	    echo "case missing_slice.spef: flat timing passed without the slice's parasitics"; exit 1; fi
	@grep -E '^flat timing: FAIL: missing input' $(FLAT_CASES)/missing.log

# CLOCK PLAN
# Clock arrivals and the skew of each class of path across the slice boundary, on the same routed results, in
# functional mode, one session for each corner. The tables are written in reStructuredText to CLOCK_PLAN_BUILD.
CLOCK_PLAN_BUILD := build/clock_plan
CLOCK_PLAN_ARGS = --timer $(FLAT_TIMER) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) --platform $(ASAP7_DIR) \
    --slice-results $(LAYOUT_SLICE_RESULTS) --tile-results $(LAYOUT_TILE_RESULTS) --constraints $(CONSTRAINTS_DIR)

.PHONY: clock-plan clock-plan-cases
clock-plan:
	python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_BUILD)

# Each case must fail: a missing slice SPEF, classes with no register or no path, and a session's results without
# their SRAM lines.
CLOCK_PLAN_CASES := $(CLOCK_PLAN_BUILD)/cases
clock-plan-cases:
	@rm -rf $(CLOCK_PLAN_CASES) && mkdir -p $(CLOCK_PLAN_CASES)
	@if python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_CASES)/missing --corners SS \
	    --slice-spef $(CLOCK_PLAN_CASES)/missing_slice.spef > $(CLOCK_PLAN_CASES)/missing.log 2>&1; then \
	    echo "case missing_slice.spef: the clock plan ran without the slice's parasitics"; exit 1; fi
	@grep -E '^clock plan: FAIL: missing input' $(CLOCK_PLAN_CASES)/missing.log
	@if python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_CASES)/stale --corners SS \
	    --classes tests/cases/clock_plan/stale_classes.tsv > $(CLOCK_PLAN_CASES)/stale.log 2>&1; then \
	    echo "case stale_classes.tsv: the clock plan passed classes with no register or no path"; exit 1; fi
	@grep -E '^clock plan func SS: .*class contribution_ports matches no register' $(CLOCK_PLAN_CASES)/stale.log
	@grep -qE '^clock plan func SS: .*class broadcast_to_summer matches no path' $(CLOCK_PLAN_CASES)/stale.log
	@mkdir -p $(CLOCK_PLAN_CASES)/cut/SS
	@grep -v '^sram' $(CLOCK_PLAN_CASES)/stale/SS/results.tsv > $(CLOCK_PLAN_CASES)/cut/SS/results.tsv
	@if python3 scripts/clock_plan.py --read --build $(CLOCK_PLAN_CASES)/cut --corners SS \
	    > $(CLOCK_PLAN_CASES)/cut.log 2>&1; then \
	    echo "case cut results: the clock plan passed results without SRAM clock pins"; exit 1; fi
	@grep -E '^clock plan func SS: .*missing section: SRAM clock pins' $(CLOCK_PLAN_CASES)/cut.log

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
# Every register and macro clock pin must also have a clock in both modes at the first corner. Those two sessions
# run in OpenSTA, the sign-off's timer: the router's timer keeps a clock gate's rising arc with its test enable
# held at 1, where OpenSTA drops it and leaves the registers behind the gate without a clock.
CLOCK_PLAN_BUILD := build/clock_plan
CLOCK_PLAN_PIN_TIMER ?= sta
CLOCK_PLAN_ARGS = --timer $(FLAT_TIMER) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) --platform $(ASAP7_DIR) \
    --slice-results $(LAYOUT_SLICE_RESULTS) --tile-results $(LAYOUT_TILE_RESULTS) --constraints $(CONSTRAINTS_DIR) \
    --pin-timer $(CLOCK_PLAN_PIN_TIMER)

.PHONY: clock-plan clock-plan-cases
clock-plan:
	python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_BUILD)

# Each case must fail: a missing slice SPEF, classes with no register or no path, a session's results without
# their SRAM lines or without their clock pins, and a shift SDC that leaves out the clock of slice 0's gate.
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
	@cp -r $(CLOCK_PLAN_CASES)/stale/pins $(CLOCK_PLAN_CASES)/cut/pins
	@grep -v '^sram' $(CLOCK_PLAN_CASES)/stale/SS/results.tsv > $(CLOCK_PLAN_CASES)/cut/SS/results.tsv
	@if python3 scripts/clock_plan.py --read --build $(CLOCK_PLAN_CASES)/cut --corners SS \
	    > $(CLOCK_PLAN_CASES)/cut.log 2>&1; then \
	    echo "case cut results: the clock plan passed results without SRAM clock pins"; exit 1; fi
	@grep -E '^clock plan func SS: .*missing section: SRAM clock pins' $(CLOCK_PLAN_CASES)/cut.log
	@mkdir -p $(CLOCK_PLAN_CASES)/cut_pins/SS
	@cp -r $(CLOCK_PLAN_CASES)/stale/pins $(CLOCK_PLAN_CASES)/cut_pins/pins
	@cp $(CLOCK_PLAN_CASES)/stale/SS/results.tsv $(CLOCK_PLAN_CASES)/cut_pins/SS/results.tsv
	@grep -v '^clock_pins' $(CLOCK_PLAN_CASES)/stale/pins/shift/results.tsv \
	    > $(CLOCK_PLAN_CASES)/cut_pins/pins/shift/results.tsv
	@if python3 scripts/clock_plan.py --read --build $(CLOCK_PLAN_CASES)/cut_pins --corners SS \
	    > $(CLOCK_PLAN_CASES)/cut_pins.log 2>&1; then \
	    echo "case cut clock pins: the clock plan passed results without their clock pins"; exit 1; fi
	@grep -E '^clock plan shift SS: .*missing section: clock pins' $(CLOCK_PLAN_CASES)/cut_pins.log
	@mkdir -p $(CLOCK_PLAN_CASES)/ungated_constraints
	@ln -sfn $(abspath $(CONSTRAINTS_DIR)/dpd_tile.func.sdc) $(CLOCK_PLAN_CASES)/ungated_constraints/dpd_tile.func.sdc
	@sed 's/^foreach slice {0 1 2 3} {$$/foreach slice {1 2 3} {/' $(CONSTRAINTS_DIR)/dpd_tile.shift.sdc \
	    > $(CLOCK_PLAN_CASES)/ungated_constraints/dpd_tile.shift.sdc
	@if cmp -s $(CONSTRAINTS_DIR)/dpd_tile.shift.sdc $(CLOCK_PLAN_CASES)/ungated_constraints/dpd_tile.shift.sdc; then \
	    echo "case ungated: the shift SDC has no slice clock loop to cut"; exit 1; fi
	@if python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_CASES)/ungated --corners SS \
	    --constraints $(CLOCK_PLAN_CASES)/ungated_constraints > $(CLOCK_PLAN_CASES)/ungated.log 2>&1; then \
	    echo "case ungated: the clock plan passed a shift SDC without slice 0's clock"; exit 1; fi
	@grep -qE '^clock plan func SS: \([0-9]+ s\) [0-9]+ clock pins checked' $(CLOCK_PLAN_CASES)/ungated.log
	@grep -E '^clock plan shift SS: .*FAIL: [0-9]+ clock pins without a clock, first: u_slice_0/\S+ \(from u_slice_clock_gate_0/u_icg\); all from u_slice_clock_gate_0/u_icg \([0-9]+\)' \
	    $(CLOCK_PLAN_CASES)/ungated.log

# C0's case, once its layouts exist: the tile's C0 shift SDC with one gate's clock left out, so that its test enable
# held at 1 stops the rising edge. Every clock pin found without a clock must lie behind that gate.
CLOCK_PLAN_C0_SLICE_RESULTS ?= build/dpd_slice_c0/layout/results/asap7/dpd_slice/base
CLOCK_PLAN_C0_TILE_RESULTS ?= build/dpd_tile_c0/layout/results/asap7/dpd_tile/base
CLOCK_PLAN_C0_SHIFT_SDC ?= constraints/dpd_tile_c0.shift.sdc
CLOCK_PLAN_C0_FUNC_SDC ?= constraints/dpd_tile.func.sdc
CLOCK_PLAN_C0_GATE ?= u_gate_config_ram
CLOCK_PLAN_C0_CASE := $(CLOCK_PLAN_BUILD)/cases_c0

# $(1) case folder, $(2) the slice and tile netlists that must hold the gate
define clock_plan_c0_cut
	@rm -rf $(1) && mkdir -p $(1)/constraints
	@grep -qF '$(CLOCK_PLAN_C0_GATE)/u_icg' $(2) || \
	    { echo "case C0 gate: no gate $(CLOCK_PLAN_C0_GATE)/u_icg in $(2)"; exit 1; }
	@ln -sfn $(abspath $(CLOCK_PLAN_C0_FUNC_SDC)) $(1)/constraints/dpd_tile.func.sdc
	@sed '/^    foreach cell $$gate_cells {$$/a\        if {[string match *$(CLOCK_PLAN_C0_GATE)/u_icg [get_full_name $$cell]]} continue' \
	    $(CLOCK_PLAN_C0_SHIFT_SDC) > $(1)/constraints/dpd_tile.shift.sdc
	@test "$$(diff $(CLOCK_PLAN_C0_SHIFT_SDC) $(1)/constraints/dpd_tile.shift.sdc | grep -c '^>')" = 1 || \
	    { echo "case C0 gate: the sed did not add exactly one line to $(CLOCK_PLAN_C0_SHIFT_SDC)"; exit 1; }
endef

# $(1) case folder
define clock_plan_c0_judge
	@grep -qE '^clock plan func SS: \([0-9]+ s\) [0-9]+ clock pins checked' $(1)/run.log || \
	    { echo "case C0 gate: functional mode did not pass"; cat $(1)/run.log; exit 1; }
	@grep -E '^clock plan shift SS: .*FAIL: [0-9]+ clock pins without a clock, first: \S+ \(from \S*$(CLOCK_PLAN_C0_GATE)/u_icg\)' \
	    $(1)/run.log
	@! grep '^unclocked' $(1)/run/pins/shift/results.tsv | cut -f3 | grep -v '$(CLOCK_PLAN_C0_GATE)/u_icg$$' || \
	    { echo "case C0 gate: clock pins without a clock behind other sources"; exit 1; }
endef

.PHONY: clock-plan-c0-case
clock-plan-c0-case:
	$(call clock_plan_c0_cut,$(CLOCK_PLAN_C0_CASE),\
	    $(CLOCK_PLAN_C0_SLICE_RESULTS)/6_final.v $(CLOCK_PLAN_C0_TILE_RESULTS)/6_final.v)
	@if python3 scripts/clock_plan.py $(CLOCK_PLAN_ARGS) --build $(CLOCK_PLAN_C0_CASE)/run --corners SS \
	    --slice-results $(CLOCK_PLAN_C0_SLICE_RESULTS) --tile-results $(CLOCK_PLAN_C0_TILE_RESULTS) \
	    --constraints $(CLOCK_PLAN_C0_CASE)/constraints > $(CLOCK_PLAN_C0_CASE)/run.log 2>&1; then \
	    echo "case C0 gate: the clock plan passed without $(CLOCK_PLAN_C0_GATE)'s clock"; exit 1; fi
	$(call clock_plan_c0_judge,$(CLOCK_PLAN_C0_CASE))

# C0 BEFORE LAYOUT
# The clock pin rule alone on C0's synthesized netlists, the tile's with the slice's under each u_slice_N, in both
# modes with C0's SDCs, for CI. The netlists have no scan flops and no clock tree yet, so the SDCs' arrival helper
# takes each clock alone, but every register and macro clock pin is already in place.
CLOCK_PLAN_SYNTH_BUILD := $(C0_HOME)/clock_plan_synth
CLOCK_PLAN_SYNTH_CASE := $(C0_HOME)/clock_plan_synth_case
CLOCK_PLAN_SYNTH_NETLISTS := $(C0_SLICE_HOME)/synth/netlist.v $(C0_TILE_HOME)/synth/netlist.v
CLOCK_PLAN_SYNTH_ARGS = --pins-only --no-clock-tree --pin-timer $(CLOCK_PLAN_PIN_TIMER) --threads $(FLAT_THREADS) \
    --timeout $(FLAT_TIMEOUT) --platform $(ASAP7_DIR) --corners SS \
    --slice-netlist $(word 1,$(CLOCK_PLAN_SYNTH_NETLISTS)) --tile-netlist $(word 2,$(CLOCK_PLAN_SYNTH_NETLISTS))

.PHONY: clock-plan-synth clock-plan-synth-case
clock-plan-synth: layout-sizes c0-source
	$(C0_MAKE) synth-slice synth-tile
	@rm -rf $(CLOCK_PLAN_SYNTH_BUILD) && mkdir -p $(CLOCK_PLAN_SYNTH_BUILD)/constraints
	@ln -sfn $(abspath $(CLOCK_PLAN_C0_FUNC_SDC)) $(CLOCK_PLAN_SYNTH_BUILD)/constraints/dpd_tile.func.sdc
	@ln -sfn $(abspath $(CLOCK_PLAN_C0_SHIFT_SDC)) $(CLOCK_PLAN_SYNTH_BUILD)/constraints/dpd_tile.shift.sdc
	python3 scripts/clock_plan.py $(CLOCK_PLAN_SYNTH_ARGS) --build $(CLOCK_PLAN_SYNTH_BUILD)/run \
	    --constraints $(CLOCK_PLAN_SYNTH_BUILD)/constraints

# The same gate's clock left out as in C0's case after layout.
clock-plan-synth-case: layout-sizes c0-source
	$(C0_MAKE) synth-slice synth-tile
	$(call clock_plan_c0_cut,$(CLOCK_PLAN_SYNTH_CASE),$(CLOCK_PLAN_SYNTH_NETLISTS))
	@if python3 scripts/clock_plan.py $(CLOCK_PLAN_SYNTH_ARGS) --build $(CLOCK_PLAN_SYNTH_CASE)/run \
	    --constraints $(CLOCK_PLAN_SYNTH_CASE)/constraints > $(CLOCK_PLAN_SYNTH_CASE)/run.log 2>&1; then \
	    echo "case C0 gate: the clock plan passed C0's synthesized netlists without $(CLOCK_PLAN_C0_GATE)'s clock"; \
	    exit 1; fi
	$(call clock_plan_c0_judge,$(CLOCK_PLAN_SYNTH_CASE))

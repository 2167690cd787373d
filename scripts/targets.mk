# PROJECT TARGETS
# The specification's targets that the sign-off command does not measure, on each level's latest layout stage.
# A stage that has only a database is written out as DEF by the layout tool first.
TARGETS_BUILD := build/targets
TARGETS_SLICE_LIMITS ?= signoff/dpd_slice.limits.toml
TARGETS_TILE_LIMITS ?= signoff/dpd_tile.limits.toml
TARGETS_SLICE_LOGS = $(LAYOUT_SLICE_HOME)/logs/asap7/dpd_slice/base
TARGETS_TILE_LOGS = $(LAYOUT_TILE_HOME)/logs/asap7/dpd_tile/base
TARGETS_COMMON = --platform $(ASAP7_DIR) --plan $(LAYOUT_SIZES)/plan.json --export-tool $(LAYOUT_EXE) \
    --slice-results $(LAYOUT_SLICE_RESULTS) --slice-views $(patsubst %/,%,$(dir $(LAYOUT_SLICE_LEF))) \
    --constraints $(CONSTRAINTS_DIR)
TARGETS_SLICE = --design dpd_slice --results $(LAYOUT_SLICE_RESULTS) $(addprefix --logs ,$(TARGETS_SLICE_LOGS)) \
    --config $(LAYOUT_CONFIG_dpd_slice) --limits $(TARGETS_SLICE_LIMITS) $(TARGETS_COMMON)
TARGETS_TILE_FLOORPLAN = $(LAYOUT_TILE_RESULTS)/2_floorplan.def
TARGETS_TILE = --design dpd_tile --results $(LAYOUT_TILE_RESULTS) $(addprefix --logs ,$(TARGETS_TILE_LOGS)) \
    --floorplan-def $(TARGETS_TILE_FLOORPLAN) \
    --config $(LAYOUT_CONFIG_dpd_tile) --limits $(TARGETS_TILE_LIMITS) $(TARGETS_COMMON)
# A revision's own targets, such as a tighter hold-buffer share or a cell power bound, for each level.
TARGETS_SLICE_OPTIONS ?=
TARGETS_TILE_OPTIONS ?=

.PHONY: targets-slice targets-tile targets-case targets-hold-case targets-power-case targets-domain-case
targets-slice:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; python3 scripts/targets.py $(TARGETS_SLICE) $(TARGETS_SLICE_OPTIONS) --build $(TARGETS_BUILD) \
	    | tee $(TARGETS_BUILD)/dpd_slice.txt

targets-tile:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; python3 scripts/targets.py $(TARGETS_TILE) $(TARGETS_TILE_OPTIONS) --build $(TARGETS_BUILD) \
	    | tee $(TARGETS_BUILD)/dpd_tile.txt

# The case moves slice 3 east to leave a 20 um channel, and the check must fail on it.
TARGETS_CASE_DEF := tests/cases/targets/slice_moved.def
targets-case:
	@mkdir -p $(TARGETS_BUILD)/case
	@if python3 scripts/targets.py $(TARGETS_TILE) --build $(TARGETS_BUILD)/case --def $(TARGETS_CASE_DEF) \
	    --floorplan-def $(TARGETS_CASE_DEF) > $(TARGETS_BUILD)/case.txt; then \
	    echo "case slice_moved.def: the targets passed a 20 um channel"; exit 1; fi
	@grep -E '^dpd_tile channels .*20\.00 um .*FAIL$$' $(TARGETS_BUILD)/case.txt || \
	    { echo "case slice_moved.def: the channel was not the failure"; cat $(TARGETS_BUILD)/case.txt; exit 1; }

# The case gives every slice register a second clock in func mode, and the hold classes must refuse it.
TARGETS_HOLD_CASE_SDC := tests/cases/targets/two_clocks.sdc
targets-hold-case:
	@mkdir -p $(TARGETS_BUILD)/hold_case
	@if python3 scripts/targets.py $(TARGETS_SLICE) --build $(TARGETS_BUILD)/hold_case \
	    --hold-sdc func=$(TARGETS_HOLD_CASE_SDC) > $(TARGETS_BUILD)/hold_case.txt; then \
	    echo "case two_clocks.sdc: the hold classes took startpoints with two clocks"; exit 1; fi
	@grep -E '^dpd_slice hold buffers +cannot compute .*FAIL$$' $(TARGETS_BUILD)/hold_case.txt && \
	    grep -E 'carries 2 clocks' $(TARGETS_BUILD)/hold_case.txt || \
	    { echo "case two_clocks.sdc: the two clocks were not the failure"; cat $(TARGETS_BUILD)/hold_case.txt; exit 1; }

# The case adds a second clock on the slice pin of C0, after its shift SDC has defined a clock at each clock
# gate's output: the hold classes must stop, since the gate clocks' domains are no longer one.
TARGETS_DOMAIN_CASE_SDC := tests/cases/targets/gate_two_masters.sdc
targets-domain-case: c0-constraints
	@mkdir -p $(C0_HOME)/cases
	@if $(C0_MAKE) $(C0_CHECK_VARIABLES) TARGETS_BUILD=$(C0_HOME)/cases/domain \
	    TARGETS_SLICE_OPTIONS='$(C0_TARGETS_SLICE_OPTIONS) --hold-sdc shift=$(TARGETS_DOMAIN_CASE_SDC)' \
	    targets-slice > $(C0_HOME)/cases/domain.txt 2>&1; then \
	    echo "case gate_two_masters.sdc: the hold classes took a gate clock with two masters"; exit 1; fi
	@grep -E '^dpd_slice hold buffers +cannot compute .*FAIL$$' $(C0_HOME)/cases/domain.txt && \
	    grep -E 'has the masters \{clk clk_twin\}' $(C0_HOME)/cases/domain.txt || \
	    { echo "case gate_two_masters.sdc: the two masters were not the failure"; tail -20 $(C0_HOME)/cases/domain.txt; \
	    exit 1; }

# The case holds the slice's signed-off cell power to a baseline table whose entry is 5 mW, a third of any routed
# slice's, and the check must fail on the power it read.
TARGETS_POWER_CASE_TABLE := tests/cases/targets/small_power_baseline.toml
TARGETS_POWER_CASE_REPORT ?= build/signoff/dpd_slice_c0/report.json
TARGETS_POWER_CASE_LEVEL ?= dpd_slice_c0
targets-power-case:
	@mkdir -p $(TARGETS_BUILD)/power_case
	@if python3 scripts/targets.py $(TARGETS_SLICE) --build $(TARGETS_BUILD)/power_case \
	    --power-report $(TARGETS_POWER_CASE_REPORT) --power-baseline $(TARGETS_POWER_CASE_TABLE) \
	    --power-level $(TARGETS_POWER_CASE_LEVEL) > $(TARGETS_BUILD)/power_case.txt; then \
	    echo "case small_power_baseline.toml: the targets passed a cell power over 0.9 x 5 mW"; exit 1; fi
	@grep -E '^dpd_slice cell power +[0-9.]+ mW .*limit 0\.9 x 5\.000 mW +FAIL$$' $(TARGETS_BUILD)/power_case.txt || \
	    { echo "case small_power_baseline.toml: the cell power was not the failure"; \
	    cat $(TARGETS_BUILD)/power_case.txt; exit 1; }

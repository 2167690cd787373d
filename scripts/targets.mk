# PROJECT TARGETS
# The specification's targets that the sign-off command does not measure, on each level's latest layout stage.
# A stage that has only a database is written out as DEF by the layout tool first.
TARGETS_BUILD := build/targets
TARGETS_SLICE_LOGS = $(LAYOUT_SLICE_HOME)/logs/asap7/dpd_slice/base
TARGETS_TILE_LOGS = $(LAYOUT_TILE_HOME)/logs/asap7/dpd_tile/base
TARGETS_COMMON = --platform $(ASAP7_DIR) --plan $(LAYOUT_SIZES)/plan.json --export-tool $(LAYOUT_EXE) \
    --slice-results $(LAYOUT_SLICE_RESULTS) --slice-views $(patsubst %/,%,$(dir $(LAYOUT_SLICE_LEF)))
TARGETS_TILE = --design dpd_tile --results $(LAYOUT_TILE_RESULTS) --logs $(TARGETS_TILE_LOGS) \
    --config flow/dpd_tile/config.mk --limits signoff/dpd_tile.limits.toml $(TARGETS_COMMON)

.PHONY: targets-slice targets-tile targets-case
targets-slice:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; python3 scripts/targets.py --design dpd_slice --results $(LAYOUT_SLICE_RESULTS) \
	    --logs $(TARGETS_SLICE_LOGS) --config flow/dpd_slice/config.mk --limits signoff/dpd_slice.limits.toml \
	    $(TARGETS_COMMON) --build $(TARGETS_BUILD) | tee $(TARGETS_BUILD)/dpd_slice.txt

targets-tile:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; python3 scripts/targets.py $(TARGETS_TILE) --build $(TARGETS_BUILD) \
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

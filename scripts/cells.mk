# CELL SOURCES
# Each level's placed cells and area by what put them there, on the latest final DEF, and the repeaters by region.
CELLS_BUILD := build/cells
CELLS_PLATFORM_LEFS = '$(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(ASAP7_DIR)/lef/fake*.lef'
CELLS_LEFS = $(CELLS_PLATFORM_LEFS) $(LAYOUT_SLICE_LEF)

.PHONY: cell-sources cell-sources-case
cell-sources:
	@mkdir -p $(CELLS_BUILD)
	set -o pipefail; python3 scripts/cell_sources.py --def $(LAYOUT_SLICE_RESULTS)/6_final.def --synth $(SYNTH_slice) \
	    --lef $(CELLS_LEFS) --rst $(CELLS_BUILD)/dpd_slice.rst | tee $(CELLS_BUILD)/dpd_slice.txt
	set -o pipefail; python3 scripts/cell_sources.py --def $(LAYOUT_TILE_RESULTS)/6_final.def --synth $(SYNTH_tile) \
	    --lef $(CELLS_LEFS) --rst $(CELLS_BUILD)/dpd_tile.rst | tee $(CELLS_BUILD)/dpd_tile.txt

# A cell whose name no rule knows must stop the breakdown.
cell-sources-case:
	@mkdir -p $(CELLS_BUILD)
	@if python3 scripts/cell_sources.py --def tests/cases/cells/unknown_cell.def --synth tests/cases/cells/synth.v \
	    --lef $(CELLS_PLATFORM_LEFS) > $(CELLS_BUILD)/case.log 2>&1; then \
	    echo "case unknown_cell.def: the breakdown passed an unknown cell"; exit 1; fi
	@grep -E '^cell sources: FAIL: mystery1 ' $(CELLS_BUILD)/case.log

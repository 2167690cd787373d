# HAND-OFF VIEWS
# Each level's views for chip integration, from the routed results that make signoff leaves, then read back. The
# layout include writes the tile's views, from ECO 1 of release 1.1, and both levels' standalone constraints; the
# slice's views are those that the tile was built and signed off with.
HANDOFF_DIR ?= build/handoff
PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --platform $(ASAP7_DIR) --threads 4

# $(1) level, $(2) routed results, $(3) folder with its GDS, LEF and Liberty views
define handoff_collect
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(3)/$(1).gds $(3)/$(1).lef $(foreach corner,slow typ fast,$(3)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in slow typ fast; do cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
	cp $(LAYOUT_HANDOFF_SDC)/$(1).func.sdc $(LAYOUT_HANDOFF_SDC)/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
endef

.PHONY: handoff handoff-slice handoff-tile handoff-cases
handoff: handoff-slice handoff-tile

handoff-slice: layout-slice-views layout-slice-sdc
	$(call handoff_collect,dpd_slice,$(LAYOUT_SLICE_RESULTS),$(LAYOUT_SLICE_VIEWS))
	$(HANDOFF_CHECK) --level dpd_slice --dir $(HANDOFF_DIR)/dpd_slice --work $(HANDOFF_WORK)/readback/dpd_slice \
	    --supply-layers M5

handoff-tile: handoff-slice layout-tile-views layout-tile-sdc
	$(call handoff_collect,dpd_tile,$(LAYOUT_ECO_RESULTS),$(LAYOUT_TILE_VIEWS))
	$(HANDOFF_CHECK) --level dpd_tile --dir $(HANDOFF_DIR)/dpd_tile --work $(HANDOFF_WORK)/readback/dpd_tile \
	    --macro-views $(HANDOFF_DIR)/dpd_slice --contains dpd_slice=4 --supply-layers M8,M9

# The case leaves one pin out of the slice's LEF, and the read-back must fail on that pin.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff-cases: handoff-slice
	@mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff/drop_pin.py --pin 'env_in[0]' $(HANDOFF_DIR)/dpd_slice/dpd_slice.lef \
	    $(HANDOFF_CASES)/no_pin.lef
	@if $(HANDOFF_CHECK) --level dpd_slice --dir $(HANDOFF_DIR)/dpd_slice --lef $(HANDOFF_CASES)/no_pin.lef \
	    --work $(HANDOFF_CASES)/no_pin --record $(HANDOFF_CASES)/no_pin.txt --supply-layers M5 > /dev/null; then \
	    echo "case no_pin.lef: the read-back passed a LEF without env_in[0]"; exit 1; fi
	@grep -E '^FAIL: the LEF lacks port env_in\[0\]$$' $(HANDOFF_CASES)/no_pin.txt || \
	    { echo "case no_pin.lef: the failure was not the missing pin"; cat $(HANDOFF_CASES)/no_pin.txt; exit 1; }

# HAND-OFF VIEWS
# Each level's views for chip integration, from the routed results that make signoff leaves, then read back. The
# layout include writes the tile's views, from ECO 1 of release 1.1, and both levels' standalone constraints; the
# slice's functional views are those that the tile was built and signed off with.
HANDOFF_DIR ?= build/handoff
PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --platform $(ASAP7_DIR) --threads 4

# The slice's functional views are those of its layout unless HANDOFF_SLICE_VIEWS_RULE writes others, and a level's
# SPEF is that of its routed results unless HANDOFF_SPEF_<level> names another.
HANDOFF_SLICE_VIEWS_RULE ?= layout-slice-views
HANDOFF_SLICE_VIEWS ?= $(LAYOUT_SLICE_VIEWS)

# $(1) level, $(2) routed results, $(3) folder with its GDS and LEF, $(4) with its functional Liberty views,
# $(5) with its shift views
define handoff_collect
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(3)/$(1).gds $(3)/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,slow typ fast,$(4)/$(1)_$(corner).lib $(5)/$(1)_shift_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in slow typ fast; do cp $(or $(HANDOFF_SPEF_$(1)),$(2)/6_final.spef) $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
	cp $(LAYOUT_HANDOFF_SDC)/$(1).func.sdc $(LAYOUT_HANDOFF_SDC)/$(1).shift.sdc $(CONSTRAINTS_DIR)/$(1).scan_en.sdc \
	    $(HANDOFF_DIR)/$(1)/
endef

# LIBERTY VIEWS
# The tile's functional views get the reset pins' arcs, and the shift views of both levels their scan_en arcs
# and, at the tile, the reset pins' arcs of shift mode. Each reset arc is related to the clock of its pin's own
# domain, which the chip's reset release is timed with. The margin covers sign-off's extraction against the
# routed session's on the reset paths. Every scan and reset pin and scan_en must have its arcs.
HANDOFF_SIGNOFF ?= build/signoff/$(ECO_NAME)/timing
HANDOFF_RESET_MARGIN ?= 5
HANDOFF_RESET_BOUND ?= 888.9
HANDOFF_SLICE_LIBS ?= $(HANDOFF_WORK)/dpd_slice/liberty
HANDOFF_TILE_LIBS ?= $(HANDOFF_WORK)/dpd_tile/liberty
HANDOFF_TILE_CLOCKS := clk_dsp clk_dac clk_obs clk_fab
HANDOFF_RESET_ARGS = --related rst_dsp_n=clk_dsp --related rst_dac_n=clk_dac --related rst_obs_n=clk_obs \
    --related rst_fab_n=clk_fab --margin $(HANDOFF_RESET_MARGIN) --clocks '$(HANDOFF_TILE_CLOCKS)'
HANDOFF_TILE_SHIFT_ARCS = --arcs 'scan_in[*]=88' --arcs 'scan_out[*]=88' --arcs 'rst_*_n=4' --arcs scan_en=1
HANDOFF_SLICE_SHIFT_ARCS = --arcs 'scan_in[*]=16' --arcs 'scan_out[*]=16' --arcs rst_n=1 --arcs scan_en=1 \
    --clocks clk
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))

.PHONY: handoff-slice-liberty handoff-tile-liberty
handoff-slice-liberty: layout-slice-mode-views
	@mkdir -p $(HANDOFF_SLICE_LIBS)
	$(foreach corner,slow typ fast,python3 scripts/liberty_views.py \
	    --raw $(LAYOUT_SLICE_MODE_VIEWS)/dpd_slice_shift_$(corner).lib \
	    --scan-en $(LAYOUT_SLICE_MODE_VIEWS)/dpd_slice_scan_en_$(corner).lib $(HANDOFF_SLICE_SHIFT_ARCS) \
	    --out $(HANDOFF_SLICE_LIBS)/dpd_slice_shift_$(corner).lib \
	    --record $(HANDOFF_SLICE_LIBS)/dpd_slice_shift_$(corner).txt &&) true

handoff-tile-liberty: layout-tile-views layout-tile-mode-views
	@mkdir -p $(HANDOFF_TILE_LIBS)
	$(foreach corner,slow typ fast,python3 scripts/liberty_views.py \
	    --raw $(LAYOUT_TILE_VIEWS)/dpd_tile_$(corner).lib --arcs 'rst_*_n=4' $(HANDOFF_RESET_ARGS) \
	    --resets $(LAYOUT_TILE_MODE_VIEWS)/resets_func_$(corner).tsv --bound $(HANDOFF_RESET_BOUND) \
	    --signoff $(HANDOFF_SIGNOFF)/func/$(call signoff_corner,$(corner))/sta.tsv \
	    --out $(HANDOFF_TILE_LIBS)/dpd_tile_$(corner).lib --record $(HANDOFF_TILE_LIBS)/dpd_tile_$(corner).txt && \
	python3 scripts/liberty_views.py \
	    --raw $(LAYOUT_TILE_MODE_VIEWS)/dpd_tile_shift_$(corner).lib $(HANDOFF_TILE_SHIFT_ARCS) $(HANDOFF_RESET_ARGS) \
	    --resets $(LAYOUT_TILE_MODE_VIEWS)/resets_shift_$(corner).tsv --bound 5000 \
	    --signoff $(HANDOFF_SIGNOFF)/shift/$(call signoff_corner,$(corner))/sta.tsv \
	    --scan-en $(LAYOUT_TILE_MODE_VIEWS)/dpd_tile_scan_en_$(corner).lib \
	    --out $(HANDOFF_TILE_LIBS)/dpd_tile_shift_$(corner).lib \
	    --record $(HANDOFF_TILE_LIBS)/dpd_tile_shift_$(corner).txt &&) true

.PHONY: handoff handoff-slice handoff-tile handoff-cases
# The views of releases 1.2.1 to 1.5.1, then those of revision D0. Each release's rules are in its include, and
# run even when an earlier one fails.
handoff:
	status=0; \
	for release in $(FIX_RELEASES); do $(MAKE) --no-print-directory fix-$$release-handoff || status=1; done; \
	$(MAKE) --no-print-directory d0-handoff || status=1; \
	exit $$status

handoff-slice: $(HANDOFF_SLICE_VIEWS_RULE) layout-slice-sdc handoff-slice-liberty
	$(call handoff_collect,dpd_slice,$(LAYOUT_SLICE_RESULTS),$(HANDOFF_SLICE_VIEWS),$(HANDOFF_SLICE_VIEWS),\
	    $(HANDOFF_SLICE_LIBS))
	$(HANDOFF_CHECK) --level dpd_slice --dir $(HANDOFF_DIR)/dpd_slice --work $(HANDOFF_WORK)/readback/dpd_slice \
	    --supply-layers M5

handoff-tile: handoff-slice layout-tile-views layout-tile-sdc handoff-tile-liberty
	$(call handoff_collect,dpd_tile,$(LAYOUT_ECO_RESULTS),$(LAYOUT_TILE_VIEWS),$(HANDOFF_TILE_LIBS),\
	    $(HANDOFF_TILE_LIBS))
	$(HANDOFF_CHECK) --level dpd_tile --dir $(HANDOFF_DIR)/dpd_tile --work $(HANDOFF_WORK)/readback/dpd_tile \
	    --macro-views $(HANDOFF_DIR)/dpd_slice --contains dpd_slice=4 --supply-layers M8,M9

# The case leaves one pin out of the slice's LEF, and the read-back must fail on that pin. The second takes the
# arcs of scan_out[3] out of the slice's shift view, and the view must be refused for that pin. The third makes
# sign-off's slack from rst_fab_n at one endpoint 20 ps worse, past the margin over the routed session, and the
# tile's functional view must be refused. With sign-off's extraction in the views the two sessions agree at that
# endpoint, so the difference is the full 20 ps; with the router's it is a little less.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff-cases: handoff-slice handoff-tile-liberty
	@mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff/drop_pin.py --pin 'env_in[0]' $(HANDOFF_DIR)/dpd_slice/dpd_slice.lef \
	    $(HANDOFF_CASES)/no_pin.lef
	@if $(HANDOFF_CHECK) --level dpd_slice --dir $(HANDOFF_DIR)/dpd_slice --lef $(HANDOFF_CASES)/no_pin.lef \
	    --work $(HANDOFF_CASES)/no_pin --record $(HANDOFF_CASES)/no_pin.txt --supply-layers M5 > /dev/null; then \
	    echo "case no_pin.lef: the read-back passed a LEF without env_in[0]"; exit 1; fi
	@grep -E '^FAIL: the LEF lacks port env_in\[0\]$$' $(HANDOFF_CASES)/no_pin.txt || \
	    { echo "case no_pin.lef: the failure was not the missing pin"; cat $(HANDOFF_CASES)/no_pin.txt; exit 1; }
	python3 tests/cases/handoff/drop_arcs.py --pin 'scan_out[3]' $(LAYOUT_SLICE_MODE_VIEWS)/dpd_slice_shift_slow.lib \
	    $(HANDOFF_CASES)/no_arcs.lib
	@if python3 scripts/liberty_views.py --raw $(HANDOFF_CASES)/no_arcs.lib $(HANDOFF_SLICE_SHIFT_ARCS) \
	    --scan-en $(LAYOUT_SLICE_MODE_VIEWS)/dpd_slice_scan_en_slow.lib --out $(HANDOFF_CASES)/no_arcs_view.lib \
	    --record $(HANDOFF_CASES)/no_arcs.txt > /dev/null; then \
	    echo "case no_arcs.lib: a shift view without arcs at scan_out[3] passed"; exit 1; fi
	@grep -E '^FAIL: scan_out\[3\] \(output\) has no clock-to-output arc$$' $(HANDOFF_CASES)/no_arcs.txt || \
	    { echo "case no_arcs.lib: the failure was not the missing arcs"; cat $(HANDOFF_CASES)/no_arcs.txt; exit 1; }
	python3 tests/cases/handoff/worse_slack.py --start rst_fab_n --by 20 $(HANDOFF_SIGNOFF)/func/SS/sta.tsv \
	    $(HANDOFF_CASES)/worse_reset.tsv
	@if python3 scripts/liberty_views.py --raw $(LAYOUT_TILE_VIEWS)/dpd_tile_slow.lib --arcs 'rst_*_n=4' \
	    $(HANDOFF_RESET_ARGS) --resets $(LAYOUT_TILE_MODE_VIEWS)/resets_func_slow.tsv --bound $(HANDOFF_RESET_BOUND) \
	    --signoff $(HANDOFF_CASES)/worse_reset.tsv --out $(HANDOFF_CASES)/worse_reset.lib \
	    --record $(HANDOFF_CASES)/worse_reset.txt > /dev/null; then \
	    echo "case worse_reset.tsv: a reset arc short of sign-off's delay passed"; exit 1; fi
	@grep -E "^FAIL: sign-off's delay from rst_fab_n to .* exceeds the routed session's by (19|20)\.[0-9] ps" \
	    $(HANDOFF_CASES)/worse_reset.txt || \
	    { echo "case worse_reset.tsv: the failure was not the reset margin"; cat $(HANDOFF_CASES)/worse_reset.txt; exit 1; }

# RELEASED SIZES
# The released levels' four sizes files must stay byte for byte what the committed list holds, whatever options the
# sizes script gains. floorplan-released-sizes-update writes the list from the current files.
FLOORPLAN_RELEASED_LIST := flow/released_sizes.sha256
FLOORPLAN_RELEASED_FILES := plan.json derivation.txt dpd_slice.mk dpd_tile.mk
FLOORPLAN_WORK ?= build/floorplan
FLOORPLAN_CASES = $(FLOORPLAN_WORK)/cases

.PHONY: floorplan-released-sizes floorplan-released-sizes-update floorplan-search-case floorplan-strip-case
floorplan-released-sizes: layout-sizes
	@mkdir -p $(FLOORPLAN_WORK)
	cd $(LAYOUT_SIZES) && sha256sum $(FLOORPLAN_RELEASED_FILES) > $(abspath $(FLOORPLAN_WORK))/released_sizes.sha256
	@if diff $(FLOORPLAN_RELEASED_LIST) $(FLOORPLAN_WORK)/released_sizes.sha256; then \
	    echo "released sizes: PASS, $(words $(FLOORPLAN_RELEASED_FILES)) files of $(LAYOUT_SIZES) as listed"; \
	else echo "released sizes: FAIL, $(LAYOUT_SIZES) differs from $(FLOORPLAN_RELEASED_LIST)"; exit 1; fi

floorplan-released-sizes-update: layout-sizes
	cd $(LAYOUT_SIZES) && sha256sum $(FLOORPLAN_RELEASED_FILES) > $(abspath $(FLOORPLAN_RELEASED_LIST))

# CASES
# Both read area reports that synthesis has left and synthesize nothing: the release's (signoff-early in CI) and
# C0's (c0-signoff-early). A missing report fails the case.
FLOORPLAN_SIZES = python3 flow/floorplan.py --lef-dir $(ASAP7_DIR)/lef \
    --liberty $(foreach vt,RVT LVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOORPLAN_RELEASE_REPORTS = $(LAYOUT_SLICE_AREA) $(LAYOUT_TILE_AREA)
FLOORPLAN_C0_REPORTS = $(C0_SLICE_HOME)/synth/cell_usage.txt $(C0_TILE_HOME)/synth/cell_usage.txt
cases: floorplan-search-case floorplan-strip-case

define floorplan_reports
	@for report in $(1); do \
	    test -s $$report || { echo "case $(2): no area report $$report"; exit 1; }; done
endef

# With D0's settings C0's areas cannot give a slice within one point of 58% under D0's slice goal (the smallest is
# about 11,235 um2 at 58.9%), so the search must fail, and for that reason.
floorplan-search-case:
	@test -n '$(D0_SIZES_OPTIONS)' || { echo "case search: D0's sizes options are not set"; exit 1; }
	$(call floorplan_reports,$(FLOORPLAN_C0_REPORTS),search)
	@rm -rf $(FLOORPLAN_CASES)/search && mkdir -p $(FLOORPLAN_CASES)/search
	@if $(FLOORPLAN_SIZES) --slice-report $(word 1,$(FLOORPLAN_C0_REPORTS)) \
	    --tile-report $(word 2,$(FLOORPLAN_C0_REPORTS)) $(D0_SIZES_OPTIONS) --out $(FLOORPLAN_CASES)/search/out \
	    > $(FLOORPLAN_CASES)/search/derivation.txt 2> $(FLOORPLAN_CASES)/search/errors.txt; then \
	    echo "case search: the search found an outline for C0's areas"; cat $(FLOORPLAN_CASES)/search/derivation.txt; \
	    exit 1; fi
	@grep -E '^  no slice outline within one point of 58% meets the slice goal of' \
	    $(FLOORPLAN_CASES)/search/errors.txt || \
	    { echo "case search: the search failed for another reason"; cat $(FLOORPLAN_CASES)/search/errors.txt; exit 1; }

# The release's outline passes the default strip minimums and must fail a south minimum above its 4.32 um strip.
FLOORPLAN_STRIP_CASE_MIN := south=6.48
floorplan-strip-case:
	$(call floorplan_reports,$(FLOORPLAN_RELEASE_REPORTS),strip)
	@rm -rf $(FLOORPLAN_CASES)/strip && mkdir -p $(FLOORPLAN_CASES)/strip
	@$(FLOORPLAN_SIZES) --slice-report $(word 1,$(FLOORPLAN_RELEASE_REPORTS)) \
	    --tile-report $(word 2,$(FLOORPLAN_RELEASE_REPORTS)) --out $(FLOORPLAN_CASES)/strip/release \
	    > $(FLOORPLAN_CASES)/strip/release.txt 2>&1 || \
	    { echo "case strip: the release's outline failed its default minimums"; cat $(FLOORPLAN_CASES)/strip/release.txt; \
	    exit 1; }
	@if $(FLOORPLAN_SIZES) --slice-report $(word 1,$(FLOORPLAN_RELEASE_REPORTS)) \
	    --tile-report $(word 2,$(FLOORPLAN_RELEASE_REPORTS)) --strip-min $(FLOORPLAN_STRIP_CASE_MIN) \
	    --out $(FLOORPLAN_CASES)/strip/raised > $(FLOORPLAN_CASES)/strip/raised.txt 2>&1; then \
	    echo "case strip: the release's outline passed $(FLOORPLAN_STRIP_CASE_MIN)"; exit 1; fi
	@grep -x 'floorplan.py: south strip 4.32 um is below its minimum of 6.48 um' $(FLOORPLAN_CASES)/strip/raised.txt || \
	    { echo "case strip: the script failed for another reason"; cat $(FLOORPLAN_CASES)/strip/raised.txt; exit 1; }

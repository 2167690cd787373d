# REVISION D0
# dpd_slice_d0 and dpd_tile_d0 are revision C0's function and gating in outlines derived again from D0's own
# netlists. D0's patches are applied, in the order of their names, to a copy of C0's copy under build/d0/src, and its
# levels are built by the 1.125 GHz rules in a make call of their own, with floorplan sizes of their own.
# Included by the top Makefile after C0's include.

D0_SLICE := dpd_slice_d0
D0_TILE := dpd_tile_d0
D0_HOME := build/d0
D0_SRC := $(D0_HOME)/src
D0_PATCHES := $(sort $(wildcard eco/d0/*.patch))
D0_STAMP := $(D0_SRC)/patched
D0_SOURCES = $(call design_files,designs/$(D0_TILE).json)
D0_SLICE_SOURCES = $(call design_files,designs/$(D0_SLICE).json)

$(D0_HOME)/source.sha: content-stamps-always $(C0_STAMP)
	$(call content_stamp,$(D0_PATCHES) $(C0_HOME)/source.sha,d0)

# With no patch the copy would be C0's sources under D0's name, so it is refused.
$(D0_STAMP): $(D0_HOME)/source.sha
	@test -n "$(D0_PATCHES)" || { echo "d0: no patch under eco/d0"; exit 1; }
	rm -rf $(D0_SRC)
	mkdir -p $(D0_SRC)
	tar -cf - -C $(C0_SRC) --exclude=__pycache__ --exclude=./patched --exclude=./build . | tar -xf - -C $(D0_SRC)
	for patch in $(D0_PATCHES); do \
	    patch -d $(D0_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: d0-source
d0-source: $(D0_STAMP)

# PATCHED RTL AND BENCH
# D0's bench (C0's with the checks of D0's two corrections) on D0's RTL, with C0's gate checkers bound in.
.PHONY: d0-lint d0-bench
d0-lint: $(D0_STAMP)
	verilator --lint-only -Wall --top-module dpd_tile $(sort $(D0_SOURCES)) tb/macros/*.v

d0-bench: $(D0_STAMP) $(C0_CHECKERS)
	cd $(D0_SRC) && tb/run_bench.sh $$(for file in $$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$') \
	    $(abspath $(C0_CHECKERS)); do printf -- '--rtl %s ' $$file; done)

# LEVELS
# Synthesis spends more effort and aims at area. The outlines come from D0's synthesized areas by the floorplan
# script's search: the smallest tile whose utilizations, spares included, lie within one point of the
# specification's and whose die areas meet D0's goals, with channels narrowed to 9.936 um.
D0_SLICE_HOME := build/$(D0_SLICE)
D0_TILE_HOME := build/$(D0_TILE)
D0_SIZES := $(D0_HOME)/floorplan
D0_SYNTH_STRATEGY := -effort high -goal area
D0_SLICE_SPARES := 41.6
D0_TILE_SPARES := 34.4
D0_CHANNEL := 9.936
D0_SIZES_FILES := signoff/$(D0_SLICE).limits.toml signoff/$(D0_TILE).limits.toml
D0_SIZES_OPTIONS := --search --channel $(D0_CHANNEL) --slice-spares $(D0_SLICE_SPARES) \
    --tile-spares $(D0_TILE_SPARES) --slice-limits signoff/$(D0_SLICE).limits.toml \
    --tile-limits signoff/$(D0_TILE).limits.toml
# Each level's pins keep the pin map of release 1.0's slice and release 1.2's tile, scaled to D0's edges.
D0_SLICE_PIN_FILES := flow/$(D0_SLICE)/floorplan.tcl flow/scripts/scaled_pins.tcl tests/cases/pins/dpd_slice_1_0.pins
D0_TILE_PIN_FILES := flow/$(D0_TILE)/floorplan.tcl flow/scripts/scaled_pins.tcl tests/cases/pins/dpd_tile_1_2.pins
D0_SLICE_PLAN := flow/$(D0_SLICE)/spares.txt
D0_TILE_PLAN := flow/$(D0_TILE)/spares.txt

D0_VARIABLES = SLICE_DESIGN=designs/$(D0_SLICE).json SLICE_SYNTH_DIR=$(D0_SLICE_HOME)/synth \
    SYNTH_slice=$(D0_SLICE_HOME)/synth/netlist.v \
    TILE_DESIGN=designs/$(D0_TILE).json TILE_SYNTH_DIR=$(D0_TILE_HOME)/synth SYNTH_tile=$(D0_TILE_HOME)/synth/netlist.v \
    SYN_DIR=$(D0_HOME)/syn SYNTH_STRATEGY='$(D0_SYNTH_STRATEGY)' \
    LAYOUT_SIZES=$(D0_SIZES) LAYOUT_SIZES_OPTIONS='$(D0_SIZES_OPTIONS)' LAYOUT_SIZES_FILES='$(D0_SIZES_FILES)' \
    LAYOUT_SLICE_HOME=$(D0_SLICE_HOME)/layout LAYOUT_TILE_HOME=$(D0_TILE_HOME)/layout \
    LAYOUT_CONFIG_dpd_slice=flow/$(D0_SLICE)/config.mk LAYOUT_CONFIG_dpd_tile=flow/$(D0_TILE)/config.mk \
    LAYOUT_SLICE_FLOORPLAN_FILES='$(D0_SLICE_PIN_FILES)' LAYOUT_TILE_FLOORPLAN_FILES='$(D0_TILE_PIN_FILES)' \
    LAYOUT_SLICE_GRID_FILES='$(B0_SPARE_FILES) $(D0_SLICE_PLAN)' LAYOUT_SLICE_CTS_FILES='flow/scripts/spares_cts.tcl flow/scripts/cts_prepare_gated.tcl' \
    LAYOUT_TILE_GRID_FILES='$(B0_SPARE_FILES) $(D0_TILE_PLAN)' LAYOUT_TILE_CTS_FILES='flow/scripts/spares_cts.tcl flow/scripts/cts_prepare_gated.tcl flow/dpd_tile_c0/cts_prepare.tcl flow/dpd_tile_c0/route_prepare.tcl flow/dpd_tile_d0/cts_fabric.tcl flow/dpd_tile_d0/route_hold.tcl tools/layout_repair.tcl'
D0_MAKE = $(MAKE) --no-print-directory $(D0_VARIABLES)

# d0-TARGET runs TARGET of the 1.125 GHz rules on D0's levels, for example d0-layout-slice-place.
d0-%: d0-source
	$(D0_MAKE) $*

# SPARE PLANS
# B0's types, clocks and counts, with each level's clusters placed from a global placement of D0's own netlist
# without spares in D0's outline. The tile's placement takes D0's slice views, so the slice's plan comes first and
# D0's slice is built with it before the tile's plan. The plans are committed; these targets write them again.
D0_PLAIN_SLICE_VARIABLES = $(D0_VARIABLES) LAYOUT_CONFIG_dpd_slice=flow/dpd_slice/config.mk \
    LAYOUT_SLICE_GRID_FILES= LAYOUT_SLICE_CTS_FILES= LAYOUT_SLICE_HOME=$(D0_HOME)/plain/dpd_slice
D0_PLAIN_TILE_VARIABLES = $(D0_VARIABLES) LAYOUT_CONFIG_dpd_tile=flow/dpd_tile/config.mk \
    LAYOUT_TILE_GRID_FILES= LAYOUT_TILE_CTS_FILES= LAYOUT_TILE_HOME=$(D0_HOME)/plain/dpd_tile
D0_PLAIN_SLICE_DEF := $(D0_HOME)/plain/dpd_slice/results/asap7/dpd_slice/base/3_3_place_gp.def
D0_PLAIN_TILE_DEF := $(D0_HOME)/plain/dpd_tile/results/asap7/dpd_tile/base/3_3_place_gp.def

.PHONY: d0-spare-plans d0-spare-plan-slice d0-spare-plan-tile
d0-spare-plans: d0-spare-plan-slice
	$(MAKE) --no-print-directory d0-spare-plan-tile

d0-spare-plan-slice: d0-source
	$(MAKE) --no-print-directory $(D0_PLAIN_SLICE_VARIABLES) layout-slice-global-place
	python3 scripts/spare_plan.py --design dpd_slice --def $(D0_PLAIN_SLICE_DEF) $(SPARE_LEFS) --area $(D0_SLICE_SPARES) \
	    --clock clk --bin 24 --source "the global placement of revision D0's slice without spares" --out $(D0_SLICE_PLAN)

d0-spare-plan-tile: d0-source
	$(MAKE) --no-print-directory $(D0_PLAIN_TILE_VARIABLES) layout-tile-global-place
	python3 scripts/spare_plan.py --design dpd_tile --def $(D0_PLAIN_TILE_DEF) $(SPARE_LEFS) --area $(D0_TILE_SPARES) \
	    --clock clk_dsp --bin 40 --source "the global placement of revision D0's tile without spares" --out $(D0_TILE_PLAN)

# CONTINUOUS INTEGRATION OF D0
.PHONY: signoff-d0-front d0-signoff-early
signoff-d0-front: d0-source
	signoff run signoff/$(D0_SLICE).toml --only lock,design,bench --out $(D0_HOME)/front/$(D0_SLICE)
	signoff run signoff/$(D0_TILE).toml --only lock,design,bench --out $(D0_HOME)/front/$(D0_TILE)

d0-signoff-early: d0-source
	$(D0_MAKE) synth-slice synth-tile
	signoff run signoff/$(D0_SLICE).toml --early $(D0_SLICE_HOME)/synth/netlist.v --out $(D0_HOME)/early/$(D0_SLICE)
	signoff run signoff/$(D0_TILE).toml --early $(D0_TILE_HOME)/synth/netlist.v --out $(D0_HOME)/early/$(D0_TILE)

# D0's floorplan sizes from its synthesized netlists.
.PHONY: d0-sizes
d0-sizes: d0-source
	$(D0_MAKE) layout-sizes

# SOURCES OF THE RELEASED LEVELS
# Every file that release 1.0, ECO 1, the grade, B0, B1 and C0 synthesize from, their patches and every RTL file of
# C0's copy, which C0's bench builds, by content against the committed list that `make d0-released-sources-update`
# writes: no file of D0 may reach them.
D0_RELEASED_DESIGNS := $(C0_RELEASED_DESIGNS) designs/dpd_slice_c0.json designs/dpd_tile_c0.json
D0_RELEASED_LIST := eco/d0/released_sources.sha256
D0_RELEASED_FILES = $(sort $(D0_RELEASED_DESIGNS) $(ECO_PATCHES) $(ECO2_PATCHES) $(C0_PATCHES) $(C0_CHECKERS) \
    $(foreach design,$(D0_RELEASED_DESIGNS),$(call design_files,$(design))))
d0_released_files = printf '%s\n' $(D0_RELEASED_FILES) $(C0_SRC)/rtl/*.sv | LC_ALL=C sort -u

.PHONY: d0-released-sources d0-released-sources-update d0-released-sources-case
d0-released-sources: $(ECO_STAMP) $(ECO2_STAMP) $(C0_STAMP)
	@mkdir -p $(D0_HOME)
	sha256sum $$($(d0_released_files)) > $(D0_HOME)/released_sources.sha256
	diff $(D0_RELEASED_LIST) $(D0_HOME)/released_sources.sha256 && \
	    echo "released sources: $$(wc -l < $(D0_RELEASED_LIST)) files unchanged"

d0-released-sources-update: $(ECO_STAMP) $(ECO2_STAMP) $(C0_STAMP)
	sha256sum $$($(d0_released_files)) > $(D0_RELEASED_LIST)

# The case reads the list from D0's copy in place of C0's, as if D0's patches had reached C0's copy. The comparison
# must fail on exactly the listed files that D0's patches name, and on at least one.
d0-released-sources-case: $(ECO_STAMP) $(ECO2_STAMP) $(C0_STAMP) $(D0_STAMP)
	@mkdir -p $(D0_HOME)
	@sha256sum $$($(d0_released_files) | sed 's|^$(C0_SRC)/|$(D0_SRC)/|') \
	    | sed 's| $(D0_SRC)/| $(C0_SRC)/|' > $(D0_HOME)/leaked_sources.sha256
	@if diff -q $(D0_RELEASED_LIST) $(D0_HOME)/leaked_sources.sha256 > /dev/null; then \
	    echo "case leaked sources: the comparison passed D0's copy"; exit 1; fi
	@diff $(D0_RELEASED_LIST) $(D0_HOME)/leaked_sources.sha256 | awk '/^>/ { print $$3 }' | LC_ALL=C sort \
	    > $(D0_HOME)/leaked_files.txt; \
	sed -n 's|^+++ b/\([^[:space:]]*\).*|$(C0_SRC)/\1|p' $(D0_PATCHES) | LC_ALL=C sort -u \
	    | LC_ALL=C comm -12 - <(awk '{ print $$2 }' $(D0_RELEASED_LIST) | LC_ALL=C sort) > $(D0_HOME)/patched_files.txt; \
	changed=$$(wc -l < $(D0_HOME)/leaked_files.txt); patched=$$(wc -l < $(D0_HOME)/patched_files.txt); \
	echo "case leaked sources: $$changed files differ, $$patched listed files patched by D0"; \
	[ $$patched -gt 0 ] && cmp -s $(D0_HOME)/leaked_files.txt $(D0_HOME)/patched_files.txt

# LAYOUT
# Both levels of D0 to GDS, with the slice's views.
.PHONY: d0-layout
d0-layout: d0-source
	$(D0_MAKE) layout-tile-final

# CONSTRAINTS UNDER THE MODULE NAMES
# D0 has C0's clock gates, so its folder links the same files as C0's: the 1.125 GHz func SDCs and C0's shift SDCs.
D0_CONSTRAINTS := $(D0_HOME)/constraints

.PHONY: d0-constraints
d0-constraints:
	@mkdir -p $(D0_CONSTRAINTS)
	for level in dpd_slice dpd_tile; do \
	    test -f constraints/$$level.func.sdc && test -f constraints/$${level}_c0.shift.sdc || exit 1; \
	    ln -sfn $(CURDIR)/constraints/$$level.func.sdc $(D0_CONSTRAINTS)/$$level.func.sdc; \
	    ln -sfn $(CURDIR)/constraints/$${level}_c0.shift.sdc $(D0_CONSTRAINTS)/$$level.shift.sdc; \
	done

# PROJECT CHECKS ON D0
# The release's checks on D0's routed levels and sources, each into a folder of its own, against D0's floorplan
# sizes. The targets hold the tile's hold buffers to 7.0% of its cell area, as C0's, with the hold buffers classed by
# C0's shift constraints.
D0_SLICE_RESULTS = $(D0_SLICE_HOME)/layout/results/asap7/dpd_slice/base
D0_TILE_RESULTS = $(D0_TILE_HOME)/layout/results/asap7/dpd_tile/base
D0_SLICE_LEF = $(D0_SLICE_HOME)/layout/views/dpd_slice.lef
D0_SIGNOFF_RUNS ?= build/signoff
D0_TILE_HOLD_SHARE := 0.07
D0_TARGETS_SLICE_OPTIONS = --hold-sdc shift=constraints/$(C0_SLICE).shift.sdc
D0_TARGETS_TILE_OPTIONS = --hold-sdc shift=constraints/$(C0_TILE).shift.sdc --hold-share-limit $(D0_TILE_HOLD_SHARE)

D0_CHECK_VARIABLES = CONSTRAINTS_DIR=$(D0_CONSTRAINTS) TARGETS_BUILD=$(D0_HOME)/targets \
    TARGETS_SLICE_LIMITS=signoff/$(D0_SLICE).limits.toml TARGETS_TILE_LIMITS=signoff/$(D0_TILE).limits.toml \
    TARGETS_SLICE_OPTIONS='$(D0_TARGETS_SLICE_OPTIONS)' TARGETS_TILE_OPTIONS='$(D0_TARGETS_TILE_OPTIONS)' \
    FLAT_BUILD=$(D0_HOME)/flat CLOCK_PLAN_BUILD=$(D0_HOME)/clock_plan CHECKS_DIR=$(D0_HOME)/checks \
    SCAN_SLICE_LAYOUT= SCAN_SLICE_NETLIST=$(D0_SLICE_RESULTS)/6_final.v \
    SCAN_TILE_LAYOUT= SCAN_TILE_NETLIST=$(D0_TILE_RESULTS)/6_final.v \
    RESET_GATES_SOURCE_DIR=$(D0_SRC) RESET_GATES_SOURCE_TARGET=d0-source
D0_CHECKS := targets-slice targets-tile flat-timing scan-check reset-check-gates clock-plan

.PHONY: d0-checks d0-reset-check d0-spare-check
d0-checks: d0-source d0-constraints
	status=0; for check in $(D0_CHECKS); do \
	    $(D0_MAKE) $(D0_CHECK_VARIABLES) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory d0-reset-check || status=1; \
	$(MAKE) --no-print-directory d0-spare-check || status=1; \
	exit $$status

d0-reset-check: d0-source
	$(MAKE) --no-print-directory reset-check CHECKS_DIR=$(D0_HOME)/checks TILE_SOURCES='$(D0_SOURCES)' \
	    SLICE_SOURCES='$(D0_SLICE_SOURCES) tb/macros/ICGx1_ASAP7_75t_R.v'

# B0's spare check on D0's routed levels: D0's plans, flow settings, limits and floorplan sizes.
# $(1) level, $(2) DEF, $(3) floorplan DEF, $(4) further arguments
d0_floorplan_check = python3 scripts/check_floorplan.py --design $(1) --platform $(ASAP7_DIR) \
    --plan $(D0_SIZES)/plan.json --def $(2) --floorplan-def $(3) --config flow/$(1)_d0/config.mk \
    --limits signoff/$(1)_d0.limits.toml --spares flow/$(1)_d0/spares.txt $(4)

d0-spare-check:
	@mkdir -p $(D0_HOME)/checks
	status=0; \
	$(call d0_floorplan_check,dpd_slice,$(D0_SLICE_RESULTS)/6_final.def,$(D0_SLICE_RESULTS)/2_floorplan.def) \
	    > $(D0_HOME)/checks/spares_dpd_slice.txt || status=1; \
	$(call d0_floorplan_check,dpd_tile,$(D0_TILE_RESULTS)/6_final.def,$(D0_TILE_RESULTS)/2_floorplan.def,\
	    --lef $(D0_SLICE_LEF)) > $(D0_HOME)/checks/spares_dpd_tile.txt || status=1; \
	cat $(D0_HOME)/checks/spares_dpd_slice.txt $(D0_HOME)/checks/spares_dpd_tile.txt; exit $$status

# PINS OF D0
# D0's outlines are new, so its pins are held by side, order and layer: the tile's against release 1.2's tile (the
# committed table) and the slice's against release 1.0's slice. The tile's LEF is written from D0's routed tile as
# the hand-off writes it.
D0_HANDOFF_WORK := $(D0_HOME)/handoff_work

.PHONY: d0-pin-compare
d0-pin-compare: d0-source
	$(D0_MAKE) HANDOFF_WORK=$(D0_HANDOFF_WORK) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
	    layout-tile-views
	status=0; \
	$(PIN_COMPARE) order $(PINS_TABLE) $(D0_HANDOFF_WORK)/dpd_tile/views/dpd_tile.lef || status=1; \
	$(PIN_COMPARE) order tests/cases/pins/dpd_slice_1_0.pins $(D0_SLICE_LEF) || status=1; \
	exit $$status

# SIGN-OFF OF D0
# Both levels to GDS, the sign-off command on the slice and then on the tile, which reads the slice's report, and
# the project's checks and pin comparisons on them. Each step runs even when an earlier one fails, and a failed
# step leaves a mark that fails the target at its end. D0_SIGNOFF_ARGS=--record writes their figures.
D0_SIGNOFF_ARGS ?=
D0_SIGNOFF_FAILED := $(D0_HOME)/signoff.failed

.PHONY: d0-signoff d0-release
d0-signoff:
	@mkdir -p $(D0_HOME) && rm -f $(D0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory d0-layout || touch $(D0_SIGNOFF_FAILED)
	signoff run signoff/$(D0_SLICE).toml -j 8 $(D0_SIGNOFF_ARGS) || touch $(D0_SIGNOFF_FAILED)
	signoff run signoff/$(D0_TILE).toml -j 8 $(D0_SIGNOFF_ARGS) || touch $(D0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory d0-checks || touch $(D0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory d0-pin-compare || touch $(D0_SIGNOFF_FAILED)
	@if [ -e $(D0_SIGNOFF_FAILED) ]; then echo "d0-signoff: a step failed"; exit 1; fi

d0-release:
	status=0; \
	signoff run signoff/$(D0_SLICE).toml -j 8 --release || status=1; \
	signoff run signoff/$(D0_TILE).toml -j 8 --release || status=1; \
	exit $$status

# PICTURE
# D0's routed tile with its slices' abstracts, spares marked, for the README.
.PHONY: d0-picture
d0-picture:
	@mkdir -p $(D0_HOME)/pictures
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_tile --def $(D0_TILE_RESULTS)/6_final.def \
	    --lef $(PICTURE_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	    $(D0_SLICE_LEF) --width 800 --out $(D0_HOME)/pictures/dpd_tile_d0.png 2> $(D0_HOME)/pictures/dpd_tile_d0.log \
	    || { cat $(D0_HOME)/pictures/dpd_tile_d0.log; exit 1; }
	cp $(D0_HOME)/pictures/dpd_tile_d0.png doc/dpd_tile_d0.png

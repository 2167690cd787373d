# REVISION C0
# dpd_slice_c0 and dpd_tile_c0 are revision B1's function with gated clocks, at 1.125 GHz on B0's outlines, pins
# and spare plan. C0's patches are applied, in the order of their names, to a copy of ECO 2's copy under
# build/c0/src, and its levels are built by the 1.125 GHz rules in a make call of their own, as B0's are.
# Included by the top Makefile after ECO 2's include.

C0_SLICE := dpd_slice_c0
C0_TILE := dpd_tile_c0
C0_HOME := build/c0
C0_SRC := $(C0_HOME)/src
C0_PATCHES := $(sort $(wildcard eco/c0/*.patch))
C0_CHECKERS := eco/c0/dpd_slice_gate_checker.sv eco/c0/dpd_tile_gate_checker.sv
C0_STAMP := $(C0_SRC)/patched
C0_SOURCES = $(call design_files,designs/$(C0_TILE).json)

# The checkers are not copied, but the stamp covers them, so that a changed checker renews the copy and the bench
# built inside it.
$(C0_HOME)/source.sha: content-stamps-always $(ECO2_STAMP)
	$(call content_stamp,$(C0_PATCHES) $(wildcard $(C0_CHECKERS)) $(ECO2_HOME)/source.sha,c0)

# With no patch the copy would be B1's sources under C0's name, so it is refused.
$(C0_STAMP): $(C0_HOME)/source.sha
	@test -n "$(C0_PATCHES)" || { echo "c0: no patch under eco/c0"; exit 1; }
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	tar -cf - -C $(ECO2_SRC) --exclude=__pycache__ --exclude=./patched --exclude=./build . | tar -xf - -C $(C0_SRC)
	for patch in $(C0_PATCHES); do \
	    patch -d $(C0_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: c0-source
c0-source: $(C0_STAMP)

# PATCHED RTL AND BENCH
# ECO 2's bench, unchanged, on the copy's RTL with the gate checkers bound in. The sign-off bench may not reach
# inside the design, so the checkers stay out of the design files and run here. Both are prerequisites, so the
# bench fails when one is missing.
.PHONY: c0-lint c0-bench
c0-lint: $(C0_STAMP)
	verilator --lint-only -Wall --top-module dpd_tile $(sort $(C0_SOURCES)) tb/macros/*.v

c0-bench: $(C0_STAMP) $(C0_CHECKERS)
	cd $(C0_SRC) && tb/run_bench.sh $$(for file in $$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$') \
	    $(abspath $(C0_CHECKERS)); do printf -- '--rtl %s ' $$file; done)

# LEVELS
# C0 keeps B0's spare plans, clusters and floorplan sizes.
C0_SLICE_HOME := build/$(C0_SLICE)
C0_TILE_HOME := build/$(C0_TILE)

C0_VARIABLES = SLICE_DESIGN=designs/$(C0_SLICE).json SLICE_SYNTH_DIR=$(C0_SLICE_HOME)/synth \
    SYNTH_slice=$(C0_SLICE_HOME)/synth/netlist.v \
    TILE_DESIGN=designs/$(C0_TILE).json TILE_SYNTH_DIR=$(C0_TILE_HOME)/synth SYNTH_tile=$(C0_TILE_HOME)/synth/netlist.v \
    SYN_DIR=$(C0_HOME)/syn LAYOUT_SLICE_HOME=$(C0_SLICE_HOME)/layout LAYOUT_TILE_HOME=$(C0_TILE_HOME)/layout \
    LAYOUT_CONFIG_dpd_slice=flow/$(C0_SLICE)/config.mk LAYOUT_CONFIG_dpd_tile=flow/$(C0_TILE)/config.mk \
    LAYOUT_SLICE_GRID_FILES='$(B0_SPARE_FILES) $(B0_SLICE_PLAN)' LAYOUT_SLICE_CTS_FILES='flow/scripts/spares_cts.tcl flow/scripts/cts_prepare_gated.tcl' \
    LAYOUT_TILE_GRID_FILES='$(B0_SPARE_FILES) $(B0_TILE_PLAN)' LAYOUT_TILE_CTS_FILES='flow/scripts/spares_cts.tcl flow/scripts/cts_prepare_gated.tcl flow/dpd_tile_c0/cts_prepare.tcl flow/dpd_tile_c0/route_prepare.tcl flow/dpd_tile_c0/cts_fabric.tcl tools/layout_repair.tcl' \
    LAYOUT_SLICE_AREA=$(LAYOUT_SLICE_AREA) LAYOUT_TILE_AREA=$(LAYOUT_TILE_AREA)
C0_MAKE = $(MAKE) --no-print-directory $(C0_VARIABLES)

# c0-TARGET runs TARGET of the 1.125 GHz rules on C0's levels, for example c0-layout-slice-place.
c0-%: layout-sizes c0-source
	$(C0_MAKE) $*

# CONTINUOUS INTEGRATION OF C0
.PHONY: signoff-c0-front c0-signoff-early
signoff-c0-front: c0-source
	signoff run signoff/$(C0_SLICE).toml --only lock,design,bench --out $(C0_HOME)/front/$(C0_SLICE)
	signoff run signoff/$(C0_TILE).toml --only lock,design,bench --out $(C0_HOME)/front/$(C0_TILE)

c0-signoff-early: layout-sizes c0-source
	$(C0_MAKE) synth-slice synth-tile
	signoff run signoff/$(C0_SLICE).toml --early $(C0_SLICE_HOME)/synth/netlist.v --out $(C0_HOME)/early/$(C0_SLICE)
	signoff run signoff/$(C0_TILE).toml --early $(C0_TILE_HOME)/synth/netlist.v --out $(C0_HOME)/early/$(C0_TILE)

# SOURCES OF THE RELEASED LEVELS
# Every file that release 1.0, ECO 1, the 1.2 GHz grade, B0 and B1 synthesize from, ECO 1's and ECO 2's patches
# and every RTL file of ECO 2's copy, which B1's bench builds, by content against the committed list that
# `make c0-released-sources-update` writes: no file of C0 may reach them.
C0_RELEASED_DESIGNS := designs/dpd_slice.json designs/dpd_tile.json eco/dpd_tile_eco1.json \
    designs/dpd_slice_1g2.json designs/dpd_tile_1g2.json designs/dpd_slice_b0.json designs/dpd_tile_b0.json \
    eco/eco2/dpd_tile_b1.json
C0_RELEASED_LIST := eco/c0/released_sources.sha256
C0_RELEASED_FILES = $(sort $(C0_RELEASED_DESIGNS) $(ECO_PATCHES) $(ECO2_PATCHES) \
    $(foreach design,$(C0_RELEASED_DESIGNS),$(call design_files,$(design))))
c0_released_files = printf '%s\n' $(C0_RELEASED_FILES) $(ECO2_SRC)/rtl/*.sv | LC_ALL=C sort -u

.PHONY: c0-released-sources c0-released-sources-update
c0-released-sources: $(ECO_STAMP) $(ECO2_STAMP)
	@mkdir -p $(C0_HOME)
	sha256sum $$($(c0_released_files)) > $(C0_HOME)/released_sources.sha256
	diff $(C0_RELEASED_LIST) $(C0_HOME)/released_sources.sha256 && \
	    echo "released sources: $$(wc -l < $(C0_RELEASED_LIST)) files unchanged"

c0-released-sources-update: $(ECO_STAMP) $(ECO2_STAMP)
	sha256sum $$($(c0_released_files)) > $(C0_RELEASED_LIST)

# The case reads the list from C0's copy in place of ECO 2's, as if C0's patches had reached ECO 2's copy. The
# comparison must fail on exactly the listed files that C0's patches name, and on at least one.
.PHONY: c0-released-sources-case
c0-released-sources-case: $(ECO_STAMP) $(ECO2_STAMP) $(C0_STAMP)
	@mkdir -p $(C0_HOME)
	@sha256sum $$($(c0_released_files) | sed 's|^$(ECO2_SRC)/|$(C0_SRC)/|') \
	    | sed 's| $(C0_SRC)/| $(ECO2_SRC)/|' > $(C0_HOME)/leaked_sources.sha256
	@if diff -q $(C0_RELEASED_LIST) $(C0_HOME)/leaked_sources.sha256 > /dev/null; then \
	    echo "case leaked sources: the comparison passed C0's copy"; exit 1; fi
	@diff $(C0_RELEASED_LIST) $(C0_HOME)/leaked_sources.sha256 | awk '/^>/ { print $$3 }' | LC_ALL=C sort \
	    > $(C0_HOME)/leaked_files.txt; \
	sed -n 's|^+++ b/\([^[:space:]]*\).*|$(ECO2_SRC)/\1|p' $(C0_PATCHES) | LC_ALL=C sort -u \
	    | LC_ALL=C comm -12 - <(awk '{ print $$2 }' $(C0_RELEASED_LIST) | LC_ALL=C sort) > $(C0_HOME)/patched_files.txt; \
	changed=$$(wc -l < $(C0_HOME)/leaked_files.txt); patched=$$(wc -l < $(C0_HOME)/patched_files.txt); \
	echo "case leaked sources: $$changed files differ, $$patched listed files patched by C0"; \
	[ $$patched -gt 0 ] && cmp -s $(C0_HOME)/leaked_files.txt $(C0_HOME)/patched_files.txt

# LAYOUT
# Both levels of C0 to GDS, with the slice's views.
.PHONY: c0-layout
c0-layout: layout-sizes c0-source
	$(C0_MAKE) layout-tile-final

# CONSTRAINTS UNDER THE MODULE NAMES
# The project's checks find a level's constraints as MODULE.MODE.sdc in one folder. C0's folder links the
# 1.125 GHz func SDCs and C0's shift SDCs, which also time the gates with their test enable held high.
C0_CONSTRAINTS := $(C0_HOME)/constraints

.PHONY: c0-constraints
c0-constraints:
	@mkdir -p $(C0_CONSTRAINTS)
	for level in dpd_slice dpd_tile; do \
	    test -f constraints/$$level.func.sdc && test -f constraints/$${level}_c0.shift.sdc || exit 1; \
	    ln -sfn $(CURDIR)/constraints/$$level.func.sdc $(C0_CONSTRAINTS)/$$level.func.sdc; \
	    ln -sfn $(CURDIR)/constraints/$${level}_c0.shift.sdc $(C0_CONSTRAINTS)/$$level.shift.sdc; \
	done

# PROJECT CHECKS ON C0
# The release's checks on C0's routed levels and sources, each into a folder of its own. The targets hold the
# tile's hold buffers to 7.0% of its cell area and each level's cell power (sign-off's workload power less its
# macros) to 0.9 of its baseline in the power table, with the hold buffers classed by C0's shift constraints.
# The scan check shifts the routed netlists, where every gate is the kit's cell, which opens while its test
# enable (scan_en in the slice, scan_mode at the top) is high.
C0_SLICE_RESULTS = $(C0_SLICE_HOME)/layout/results/asap7/dpd_slice/base
C0_TILE_RESULTS = $(C0_TILE_HOME)/layout/results/asap7/dpd_tile/base
C0_SLICE_LEF = $(C0_SLICE_HOME)/layout/views/dpd_slice.lef
C0_SIGNOFF_RUNS ?= build/signoff
C0_POWER_BASELINE := scripts/power_baseline.toml
C0_TILE_HOLD_SHARE := 0.07
c0_power_options = --power-report $(C0_SIGNOFF_RUNS)/$(1)/report.json --power-baseline $(C0_POWER_BASELINE) \
    --power-level $(1)
# The starting utilization of both C0 levels is an open item of the pending list (B0's outlines hold the gated
# netlists): while its row stands, a miss there is reported as open and does not fail the checks.
C0_UTILIZATION_ROW := c0_utilization
C0_TARGETS_SLICE_OPTIONS = --hold-sdc shift=constraints/$(C0_SLICE).shift.sdc $(call c0_power_options,$(C0_SLICE)) \
    --open utilization=$(C0_UTILIZATION_ROW)
C0_TARGETS_TILE_OPTIONS = --hold-sdc shift=constraints/$(C0_TILE).shift.sdc --hold-share-limit $(C0_TILE_HOLD_SHARE) \
    $(call c0_power_options,$(C0_TILE)) --open utilization=$(C0_UTILIZATION_ROW)

C0_CHECK_VARIABLES = CONSTRAINTS_DIR=$(C0_CONSTRAINTS) TARGETS_BUILD=$(C0_HOME)/targets \
    TARGETS_SLICE_LIMITS=signoff/$(C0_SLICE).limits.toml TARGETS_TILE_LIMITS=signoff/$(C0_TILE).limits.toml \
    TARGETS_SLICE_OPTIONS='$(C0_TARGETS_SLICE_OPTIONS)' TARGETS_TILE_OPTIONS='$(C0_TARGETS_TILE_OPTIONS)' \
    FLAT_BUILD=$(C0_HOME)/flat CLOCK_PLAN_BUILD=$(C0_HOME)/clock_plan CHECKS_DIR=$(C0_HOME)/checks \
    SCAN_SLICE_LAYOUT= SCAN_SLICE_NETLIST=$(C0_SLICE_RESULTS)/6_final.v \
    SCAN_TILE_LAYOUT= SCAN_TILE_NETLIST=$(C0_TILE_RESULTS)/6_final.v
C0_CHECKS := targets-slice targets-tile flat-timing scan-check reset-check-gates clock-plan

# The released reset check on C0's sources. The slice's clock gates need the gate cell's model.
C0_SLICE_SOURCES = $(call design_files,designs/$(C0_SLICE).json)

.PHONY: c0-checks c0-reset-check c0-spare-check
c0-checks: layout-sizes c0-source c0-constraints
	status=0; for check in $(C0_CHECKS); do \
	    $(C0_MAKE) $(C0_CHECK_VARIABLES) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory c0-reset-check || status=1; \
	$(MAKE) --no-print-directory c0-spare-check || status=1; \
	exit $$status

c0-reset-check: c0-source
	$(MAKE) --no-print-directory reset-check CHECKS_DIR=$(C0_HOME)/checks TILE_SOURCES='$(C0_SOURCES)' \
	    SLICE_SOURCES='$(C0_SLICE_SOURCES) tb/macros/ICGx1_ASAP7_75t_R.v'

# B0's spare check on C0's routed levels: B0's plans, C0's flow settings and limits.
# $(1) level, $(2) DEF, $(3) floorplan DEF, $(4) further arguments
c0_floorplan_check = python3 scripts/check_floorplan.py --design $(1) --platform $(ASAP7_DIR) \
    --plan $(LAYOUT_SIZES)/plan.json --def $(2) --floorplan-def $(3) --config flow/$(1)_c0/config.mk \
    --limits signoff/$(1)_c0.limits.toml --spares flow/$(1)_b0/spares.txt \
    --open 'starting utilization=$(C0_UTILIZATION_ROW)' $(4)

c0-spare-check:
	@mkdir -p $(C0_HOME)/checks
	status=0; \
	$(call c0_floorplan_check,dpd_slice,$(C0_SLICE_RESULTS)/6_final.def,$(C0_SLICE_RESULTS)/2_floorplan.def) \
	    > $(C0_HOME)/checks/spares_dpd_slice.txt || status=1; \
	$(call c0_floorplan_check,dpd_tile,$(C0_TILE_RESULTS)/6_final.def,$(C0_TILE_RESULTS)/2_floorplan.def,\
	    --lef $(C0_SLICE_LEF)) > $(C0_HOME)/checks/spares_dpd_tile.txt || status=1; \
	cat $(C0_HOME)/checks/spares_dpd_slice.txt $(C0_HOME)/checks/spares_dpd_tile.txt; exit $$status

# PINS OF C0
# C0's tile keeps every pin of release 1.2's tile (the committed table) and C0's slice every pin of release 1.0's
# slice. The tile's LEF is written from C0's routed tile as the hand-off writes it.
C0_HANDOFF_WORK := $(C0_HOME)/handoff_work

.PHONY: c0-pin-compare
c0-pin-compare: layout-sizes c0-source
	$(C0_MAKE) HANDOFF_WORK=$(C0_HANDOFF_WORK) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
	    layout-tile-views
	status=0; \
	$(PIN_COMPARE) compare $(PINS_TABLE) $(C0_HANDOFF_WORK)/dpd_tile/views/dpd_tile.lef || status=1; \
	$(PIN_COMPARE) compare $(LAYOUT_SLICE_LEF) $(C0_SLICE_LEF) || status=1; \
	exit $$status

# SIGN-OFF OF C0
# Both levels to GDS, the sign-off command on the slice and then on the tile, which reads the slice's report, and
# the project's checks and pin comparisons on them. Each step runs even when an earlier one fails, and a failed
# step leaves a mark that fails the target at its end. The sign-off runs stand on lines of their own, because make
# -n runs every line that calls make. C0_SIGNOFF_ARGS=--record writes their figures.
C0_SIGNOFF_ARGS ?=
C0_SIGNOFF_FAILED := $(C0_HOME)/signoff.failed

.PHONY: c0-signoff c0-release
c0-signoff:
	@mkdir -p $(C0_HOME) && rm -f $(C0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory c0-layout || touch $(C0_SIGNOFF_FAILED)
	signoff run signoff/$(C0_SLICE).toml -j 8 $(C0_SIGNOFF_ARGS) || touch $(C0_SIGNOFF_FAILED)
	signoff run signoff/$(C0_TILE).toml -j 8 $(C0_SIGNOFF_ARGS) || touch $(C0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory c0-checks || touch $(C0_SIGNOFF_FAILED)
	$(MAKE) --no-print-directory c0-pin-compare || touch $(C0_SIGNOFF_FAILED)
	@if [ -e $(C0_SIGNOFF_FAILED) ]; then echo "c0-signoff: a step failed"; exit 1; fi

c0-release:
	status=0; \
	signoff run signoff/$(C0_SLICE).toml -j 8 --release || status=1; \
	signoff run signoff/$(C0_TILE).toml -j 8 --release || status=1; \
	exit $$status

# PICTURE
# C0's routed tile with its slices' abstracts, spares marked, for the README.
.PHONY: c0-picture
c0-picture:
	@mkdir -p $(C0_HOME)/pictures
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_tile --def $(C0_TILE_RESULTS)/6_final.def \
	    --lef $(PICTURE_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	    $(C0_SLICE_LEF) --width 800 --out $(C0_HOME)/pictures/dpd_tile_c0.png 2> $(C0_HOME)/pictures/dpd_tile_c0.log \
	    || { cat $(C0_HOME)/pictures/dpd_tile_c0.log; exit 1; }
	cp $(C0_HOME)/pictures/dpd_tile_c0.png doc/dpd_tile_c0.png

# CASES OF C0
# The targets' cell power on C0's routed slice against a baseline far below it, the gate monitor on a macro gate
# held open by a request flop without reset, the clock plan with one gate's shift clock left out, and the spare
# check with an open item that the pending list does not hold. Each must fail on its fault.
.PHONY: c0-cases c0-targets-power-case
c0-cases: c0-source
	status=0; \
	$(MAKE) --no-print-directory c0-targets-power-case || status=1; \
	$(MAKE) --no-print-directory reset-check-gates-cases CHECKS_DIR=$(C0_HOME)/checks || status=1; \
	$(MAKE) --no-print-directory clock-plan-c0-case || status=1; \
	$(MAKE) --no-print-directory c0-open-case || status=1; \
	exit $$status

# The spare check with a row that the pending list does not hold: the utilization must fail again.
.PHONY: c0-open-case
c0-open-case:
	@mkdir -p $(C0_HOME)/cases
	@if $(call c0_floorplan_check,dpd_slice,$(C0_SLICE_RESULTS)/6_final.def,$(C0_SLICE_RESULTS)/2_floorplan.def,\
	    --open 'starting utilization=no_such_row') > $(C0_HOME)/cases/open.txt; then \
	    echo "case no_such_row: the check passed a utilization miss with no pending row"; exit 1; fi
	@grep -E '^fault: starting utilization' $(C0_HOME)/cases/open.txt

c0-targets-power-case: layout-sizes c0-source
	$(C0_MAKE) $(C0_CHECK_VARIABLES) targets-power-case \
	    TARGETS_POWER_CASE_REPORT=$(C0_SIGNOFF_RUNS)/$(C0_SLICE)/report.json TARGETS_POWER_CASE_LEVEL=$(C0_SLICE)

# ECO 1: OUTPUT CLIPPING FLAG
# The release's sources stay as they are. The ECO's patches are applied, in the order of their names, to a copy of
# the RTL, the model, the testbench and the bench vectors under build/eco1/src, which then builds and runs as the
# repository itself does. Included by the top Makefile ahead of tools/tools.mk.

ECO_NAME := dpd_tile_eco1
ECO_HOME := build/eco1
ECO_SRC := $(ECO_HOME)/src
# ECO 1's own patches, by name and in the order in which they were always applied. ECO 2 keeps its patches in a
# folder of its own, so that none of them reaches this copy, the 1.2 GHz grade or revision B0.
ECO_PATCHES := eco/bench.patch eco/model.patch eco/rtl.patch
ECO_COPIED := rtl tb model tests/cases
ECO_DESIGN := eco/$(ECO_NAME).json
ECO_STAMP := $(ECO_SRC)/patched
ECO_SOURCES = $(call design_files,$(ECO_DESIGN))
ECO_SYNTH := $(ECO_HOME)/synth/netlist.v
ECO_EDITS := $(ECO_HOME)/edits.tcl

$(ECO_HOME)/source.sha: content-stamps-always
	$(call content_stamp,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null),eco1)

$(ECO_STAMP): $(ECO_HOME)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_STAMP)

# PATCHED RTL, MODEL AND BENCH
.PHONY: eco-lint eco-model-test eco-vectors-check eco-bench eco-bench-self-test
eco-lint: $(ECO_STAMP)
	verilator --lint-only -Wall --top-module dpd_tile $(sort $(ECO_SOURCES)) tb/macros/*.v

eco-model-test: $(ECO_STAMP)
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

eco-vectors-check: $(ECO_STAMP)
	rm -rf $(ECO_HOME)/vectors
	cd $(ECO_SRC) && python3 tests/cases/generate.py --out $(CURDIR)/$(ECO_HOME)/vectors
	for run in $$(ls $(ECO_HOME)/vectors); do diff -rq $(ECO_HOME)/vectors/$$run $(ECO_SRC)/tests/cases/$$run || exit 1; done

eco-bench: $(ECO_STAMP)
	$(ECO_SRC)/tb/run_bench.sh

eco-bench-self-test: $(ECO_STAMP)
	$(ECO_SRC)/tb/run_bench.sh --self-test

# EDITS
# The cones that the change alters, copied from the ECO's synthesis onto the routed tile of the release.
ECO_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef) \
    $(LAYOUT_SLICE_LEF)

# The edits are written aside and copied only when their content changes.
$(ECO_EDITS): layout-tile-final $(ECO_SYNTH) $(SYNTH_tile) scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(SYNTH_tile) --reference $(ECO_SYNTH) --layout $(LAYOUT_TILE_RESULTS)/6_final.v \
	    $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(SYNTH_CELL_LIBS)) \
	    --tcl $@.new --summary $(ECO_HOME)/cones.json
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The case leaves a register of the release out of the ECO's synthesis, which the edits cannot express, and the
# derivation must refuse it. The release's synthesis stands in for the routed netlist, since it has the same names.
ECO_CASE_REGISTER := u_summer/con_sync_mismatch$$_DFF_P_
.PHONY: eco-cones-case
eco-cones-case: $(ECO_SYNTH) $(SYNTH_tile)
	@mkdir -p $(ECO_HOME)/case
	python3 tests/cases/eco/drop_register.py --register '$(ECO_CASE_REGISTER)' $(ECO_SYNTH) $(ECO_HOME)/case/dropped.v
	@if python3 scripts/eco_cones.py --base $(SYNTH_tile) --reference $(ECO_HOME)/case/dropped.v \
	    --layout $(SYNTH_tile) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(SYNTH_CELL_LIBS)) \
	    --tcl $(ECO_HOME)/case/edits.tcl --summary $(ECO_HOME)/case/cones.json > $(ECO_HOME)/case/cones.log; then \
	    echo "case dropped.v: the ECO derivation took a netlist without $(ECO_CASE_REGISTER)"; exit 1; fi
	@grep -E '^eco cones: FAIL: registers or macros that the change removes' $(ECO_HOME)/case/cones.log || \
	    { echo "case dropped.v: the failure was not the removed register"; cat $(ECO_HOME)/case/cones.log; exit 1; }

# PROJECT CHECKS ON THE ECO
# The checks of the release, run on the ECO's routed tile and RTL, each into a folder of its own.
ECO_CHECKS := eco-targets eco-flat-timing eco-scan-check eco-reset-check eco-clock-plan
ECO_CHECK_MAKE = $(MAKE) --no-print-directory LAYOUT_TILE_RESULTS=$(LAYOUT_ECO_RESULTS)

.PHONY: eco-checks $(ECO_CHECKS)
eco-checks:
	status=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

eco-targets:
	$(ECO_CHECK_MAKE) targets-tile TARGETS_BUILD=$(ECO_HOME)/targets \
	    TARGETS_TILE_LOGS='$(TARGETS_TILE_LOGS) $(LAYOUT_ECO_LOGS)' TARGETS_TILE_FLOORPLAN=$(TARGETS_TILE_FLOORPLAN)

eco-flat-timing:
	$(ECO_CHECK_MAKE) flat-timing FLAT_BUILD=$(ECO_HOME)/flat

eco-scan-check: $(ECO_STAMP)
	$(ECO_CHECK_MAKE) scan-check-tile CHECKS_DIR=$(ECO_HOME)/checks SCAN_TILE_LAYOUT= \
	    SCAN_TILE_NETLIST=$(LAYOUT_ECO_RESULTS)/6_final.v

eco-reset-check: $(ECO_STAMP)
	$(MAKE) --no-print-directory reset-check-tile CHECKS_DIR=$(ECO_HOME)/checks TILE_SOURCES='$(ECO_SOURCES)'

eco-clock-plan:
	$(ECO_CHECK_MAKE) clock-plan CLOCK_PLAN_BUILD=$(ECO_HOME)/clock_plan

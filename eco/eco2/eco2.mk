# ECO 2: PER-CHAIN CLIPPING FLAGS (REVISION B1)
# ECO 2's patches are applied, in the order of their names, to a copy of ECO 1's patched sources under
# build/eco2/src, which then builds and runs as the repository itself does. Nothing here reaches ECO 1's copy.
# Included by the top Makefile after ECO 1's include.

ECO2_NAME := dpd_tile_b1
ECO2_HOME := build/eco2
ECO2_SRC := $(ECO2_HOME)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := eco/eco2/$(ECO2_NAME).json
ECO2_STAMP := $(ECO2_SRC)/patched
ECO2_SOURCES = $(call design_files,$(ECO2_DESIGN))
ECO2_SYNTH := $(ECO2_HOME)/synth/netlist.v

$(ECO2_HOME)/source.sha: content-stamps-always $(ECO_STAMP)
	$(call content_stamp,$(ECO2_PATCHES) $(ECO_HOME)/source.sha,eco2)

$(ECO2_STAMP): $(ECO2_HOME)/source.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=__pycache__ --exclude=patched . | tar -xf - -C $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco2-source
eco2-source: $(ECO2_STAMP)

# PATCHED RTL, MODEL AND BENCH
.PHONY: eco2-lint eco2-model-test eco2-vectors-check eco2-bench eco2-bench-self-test
eco2-lint: $(ECO2_STAMP)
	verilator --lint-only -Wall --top-module dpd_tile $(sort $(ECO2_SOURCES)) tb/macros/*.v

eco2-model-test: $(ECO2_STAMP)
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

eco2-vectors-check: $(ECO2_STAMP)
	rm -rf $(ECO2_HOME)/vectors
	cd $(ECO2_SRC) && python3 tests/cases/generate.py --out $(CURDIR)/$(ECO2_HOME)/vectors
	for run in $$(ls $(ECO2_HOME)/vectors); do diff -rq $(ECO2_HOME)/vectors/$$run $(ECO2_SRC)/tests/cases/$$run || exit 1; done

eco2-bench: $(ECO2_STAMP)
	$(ECO2_SRC)/tb/run_bench.sh

eco2-bench-self-test: $(ECO2_STAMP)
	$(ECO2_SRC)/tb/run_bench.sh --self-test

# The sign-off command's front checks of revision B1's configuration, on ECO 2's copy.
.PHONY: signoff-eco2-front
signoff-eco2-front: eco2-source
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench --out $(ECO2_HOME)/front

# SOURCES OF THE RELEASED LEVELS
# The files that ECO 1's tile and the 1.2 GHz grade's two levels synthesize from, ECO 1's patched copy among them,
# by content against the committed list, which `make eco2-released-sources-update` writes: no file of ECO 2 may
# reach them.
ECO2_RELEASED_DESIGNS := eco/dpd_tile_eco1.json designs/dpd_slice_1g2.json designs/dpd_tile_1g2.json
ECO2_RELEASED_LIST := eco/eco2/released_sources.sha256
ECO2_RELEASED_FILES = $(sort $(ECO2_RELEASED_DESIGNS) $(ECO_PATCHES) \
    $(foreach design,$(ECO2_RELEASED_DESIGNS),$(call design_files,$(design))))

.PHONY: eco2-released-sources eco2-released-sources-update
eco2-released-sources: $(ECO_STAMP)
	@mkdir -p $(ECO2_HOME)
	sha256sum $(ECO2_RELEASED_FILES) > $(ECO2_HOME)/released_sources.sha256
	diff $(ECO2_RELEASED_LIST) $(ECO2_HOME)/released_sources.sha256 && \
	    echo "released sources: $$(wc -l < $(ECO2_RELEASED_LIST)) files unchanged"

eco2-released-sources-update: $(ECO_STAMP)
	sha256sum $(ECO2_RELEASED_FILES) > $(ECO2_RELEASED_LIST)

# The case reads the list from ECO 2's copy in place of ECO 1's, as if ECO 2's patches had reached ECO 1's copy, and
# the comparison must fail on exactly the four patched files.
.PHONY: eco2-released-sources-case
eco2-released-sources-case: $(ECO_STAMP) $(ECO2_STAMP)
	@mkdir -p $(ECO2_HOME)
	@sha256sum $(patsubst $(ECO_SRC)/%,$(ECO2_SRC)/%,$(ECO2_RELEASED_FILES)) \
	    | sed 's| $(ECO2_SRC)/| $(ECO_SRC)/|' > $(ECO2_HOME)/leaked_sources.sha256
	@if diff -q $(ECO2_RELEASED_LIST) $(ECO2_HOME)/leaked_sources.sha256 > /dev/null; then \
	    echo "case leaked sources: the comparison passed ECO 2's copy"; exit 1; fi
	@changed=$$(diff $(ECO2_RELEASED_LIST) $(ECO2_HOME)/leaked_sources.sha256 | grep -c '^>'); \
	    echo "case leaked sources: $$changed files differ"; [ $$changed -eq 4 ]

# METAL-ONLY CHANGE ON REVISION B0
# The cones that ECO 2 alters are derived from its synthesis against B0's routed tile, with no base gate removed.
# The new gates, written as a module of their own, are mapped onto the spare types alone, and each new cell and
# register is given an unused spare of its type (a flop of its own clock) near its pins. ECO2_STAGE names the B0
# tile stage that the change is derived on: the routed tile for revision B1, the placed one for the trial that
# decides the spare plan before B0 is routed.
ECO2_BASE_RESULTS := build/dpd_tile_b0/layout/results/asap7/dpd_tile/base
ECO2_BASE_SYNTH := build/dpd_tile_b0/synth/netlist.v
ECO2_STAGE ?= 6_final
ECO2_WORK = $(ECO2_HOME)/$(ECO2_STAGE)
ECO2_PLAN := flow/dpd_tile_b0/spares.txt
# A spare may stand at most this far, um, from the best place of its cell, the box of median points of its pins.
ECO2_REACH ?= 120
ECO2_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef) \
    build/dpd_slice_b0/layout/views/dpd_slice.lef

$(ECO2_WORK)/cones.json: $(ECO2_SYNTH) $(ECO2_BASE_SYNTH) $(ECO2_BASE_RESULTS)/$(ECO2_STAGE).v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --base $(ECO2_BASE_SYNTH) --reference $(ECO2_SYNTH) \
	    --layout $(ECO2_BASE_RESULTS)/$(ECO2_STAGE).v $(addprefix --lef ,$(ECO2_LEFS)) \
	    $(addprefix --liberty ,$(SYNTH_CELL_LIBS)) --prefix eco2 --keep-base --directed --module $(@D)/eco2_patch.v \
	    --tcl $(@D)/cones.tcl --summary $@

$(ECO2_WORK)/mapped.v: $(ECO2_WORK)/cones.json $(ECO2_PLAN) $(SPARE_SYNTH_TCL)
	$(call spare_synth,$(@D)/eco2_patch.v,$@,$(ECO2_PLAN))

# On the routed tile the spares are chosen by timing too: the setup slack at the driver of each net that the
# change reads weighs that net's wire.
ECO2_SLACKS = $(if $(filter 6_final,$(ECO2_STAGE)),$(ECO2_WORK)/slacks.txt)


$(ECO2_WORK)/slacks.txt: $(ECO2_WORK)/cones.json
	python3 -c 'import json, sys; print("\n".join(n for n in json.load(open(sys.argv[1]))["patch"]["inputs"].values() if not n.startswith("eco2_")))' \
	    $< > $(@D)/slack_nets.txt
	$(B0_MAKE) SLACK_NETS=$(@D)/slack_nets.txt SLACK_FILE=$@ layout-tile-slacks

$(ECO2_WORK)/edits.tcl: $(ECO2_WORK)/mapped.v $(ECO2_BASE_RESULTS)/$(ECO2_STAGE).def scripts/eco_spares.py $(ECO2_SLACKS)
	python3 scripts/eco_spares.py --summary $(@D)/cones.json --mapped $(@D)/mapped.v \
	    --def $(ECO2_BASE_RESULTS)/$(ECO2_STAGE).def --plan $(ECO2_PLAN) $(addprefix --lef ,$(ECO2_LEFS)) \
	    $(addprefix --slacks ,$(ECO2_SLACKS)) --reach $(ECO2_REACH) --tcl $@.new --report $(@D)/spares_taken.txt
	mv $@.new $@

# The trial on B0's placement.
.PHONY: eco2-trial
eco2-trial: eco2-source layout-sizes
	$(B0_MAKE) layout-tile-global-place
	$(MAKE) --no-print-directory ECO2_STAGE=3_3_place_gp $(ECO2_HOME)/3_3_place_gp/edits.tcl

# Revision B1: the change on B0's routed tile, routed, with its final report and GDS.
.PHONY: eco2-layout
eco2-layout: eco2-source
	$(B0_MAKE) layout-tile-final
	$(MAKE) --no-print-directory $(ECO2_HOME)/6_final/edits.tcl
	$(B0_MAKE) LAYOUT_SPARE_ECO_EDITS=$(ECO2_HOME)/6_final/edits.tcl layout-spare-eco

# PROJECT CHECKS ON REVISION B1
# The release's checks on B1's routed tile and ECO 2's sources, each into a folder of its own, and the spare check,
# which holds the taken spares to their places and clocks and the others to the plan as in B0.
ECO2_RESULTS = build/dpd_tile_b0/layout/results/asap7/dpd_tile/b1
ECO2_REPORTS = build/dpd_tile_b0/layout/reports/asap7/dpd_tile/b1
ECO2_LOGS = build/dpd_tile_b0/layout/logs/asap7/dpd_tile
ECO2_CHECK_MAKE = $(B0_MAKE) LAYOUT_TILE_RESULTS=$(ECO2_RESULTS)
ECO2_CHECKS := eco2-targets eco2-flat-timing eco2-scan-check eco2-reset-check eco2-clock-plan eco2-spare-check

.PHONY: eco2-checks $(ECO2_CHECKS)
eco2-checks:
	status=0; for check in $(ECO2_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

eco2-targets:
	$(ECO2_CHECK_MAKE) targets-tile TARGETS_BUILD=$(ECO2_HOME)/targets \
	    TARGETS_TILE_LOGS='$(ECO2_LOGS)/base $(ECO2_LOGS)/b1' TARGETS_TILE_FLOORPLAN=$(ECO2_BASE_RESULTS)/2_floorplan.def

eco2-flat-timing:
	$(ECO2_CHECK_MAKE) flat-timing FLAT_BUILD=$(ECO2_HOME)/flat

eco2-scan-check: $(ECO2_STAMP)
	$(ECO2_CHECK_MAKE) scan-check-tile CHECKS_DIR=$(ECO2_HOME)/checks SCAN_TILE_LAYOUT= \
	    SCAN_TILE_NETLIST=$(ECO2_RESULTS)/6_final.v

eco2-reset-check: $(ECO2_STAMP)
	$(MAKE) --no-print-directory reset-check-tile CHECKS_DIR=$(ECO2_HOME)/checks TILE_SOURCES='$(ECO2_SOURCES)'

eco2-clock-plan:
	$(ECO2_CHECK_MAKE) clock-plan CLOCK_PLAN_BUILD=$(ECO2_HOME)/clock_plan

eco2-spare-check:
	@mkdir -p $(ECO2_HOME)/checks
	set -o pipefail; $(call b0_floorplan_check,dpd_tile,$(ECO2_RESULTS)/6_final.def,$(ECO2_BASE_RESULTS)/2_floorplan.def,\
	    --lef $(B0_SLICE_LEF) --spares-taken $(ECO2_REPORTS)/eco_cells.txt) | tee $(ECO2_HOME)/checks/spares.txt

# MAPPING CASES
# Each case takes spares out of B0's placed tile and must make the mapping trial fail on what is missing: every
# spare NOR2 (a type), and the three logic clusters at the east end of the register bank (the reach).
ECO2_TRIAL = $(ECO2_HOME)/3_3_place_gp
ECO2_CASES = $(ECO2_HOME)/cases
eco2_trial_spares = python3 scripts/eco_spares.py --summary $(ECO2_TRIAL)/cones.json --mapped $(ECO2_TRIAL)/mapped.v \
    --def $(1) --plan $(ECO2_PLAN) $(addprefix --lef ,$(ECO2_LEFS)) --reach $(ECO2_REACH) \
    --tcl $(ECO2_CASES)/edits.tcl --report $(ECO2_CASES)/taken.txt

.PHONY: eco2-mapping-cases
eco2-mapping-cases: eco2-trial
	@mkdir -p $(ECO2_CASES)
	python3 tests/cases/spares/damage.py --def $(ECO2_BASE_RESULTS)/3_3_place_gp.def \
	    --drop-master NOR2x1_ASAP7_75t_R --out $(ECO2_CASES)/no_nor2.def
	python3 tests/cases/spares/damage.py --def $(ECO2_BASE_RESULTS)/3_3_place_gp.def \
	    $(foreach index,3 4 5,--drop-cluster register_bank_$(index)) --out $(ECO2_CASES)/no_register_bank.def
	@if $(call eco2_trial_spares,$(ECO2_CASES)/no_nor2.def) > $(ECO2_CASES)/no_nor2.txt; then \
	    echo "case no_nor2.def: the mapping passed without NOR2 spares"; exit 1; fi
	@grep -E '^eco spares: FAIL: no free spare of type NOR2x1_ASAP7_75t_R' $(ECO2_CASES)/no_nor2.txt || \
	    { echo "case no_nor2.def: the missing type was not the failure"; cat $(ECO2_CASES)/no_nor2.txt; exit 1; }
	@if $(call eco2_trial_spares,$(ECO2_CASES)/no_register_bank.def) > $(ECO2_CASES)/no_register_bank.txt; then \
	    echo "case no_register_bank.def: the mapping passed without the register bank's clusters"; exit 1; fi
	@grep -E '^eco spares: FAIL: .* needs a spare within $(ECO2_REACH) um' $(ECO2_CASES)/no_register_bank.txt || \
	    { echo "case no_register_bank.def: the distance was not the failure"; cat $(ECO2_CASES)/no_register_bank.txt; exit 1; }

# SPARE REPORT
# The spares of both B0 levels and what revision B1 took, into doc/.
SPARE_REPORT_SOURCE ?= the working build
.PHONY: spare-report
spare-report:
	python3 scripts/spare_report.py --level dpd_slice_b0 flow/dpd_slice_b0/spares.txt $(B0_SLICE_RESULTS)/6_final.def \
	    --level dpd_tile_b0 $(ECO2_PLAN) $(ECO2_BASE_RESULTS)/6_final.def \
	    --change dpd_tile_b1 $(ECO2_PLAN) $(ECO2_RESULTS)/6_final.def $(ECO2_REPORTS)/eco_cells.txt \
	    $(addprefix --lef ,$(ECO2_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef) \
	    --source "$(SPARE_REPORT_SOURCE)" --out doc/spare_report.rst

# SIGN-OFF OF REVISIONS B0 AND B1
# Both B0 levels to GDS, B1 on B0's routed tile, the sign-off command on all three and the project's checks on
# them. Each step runs even when an earlier one fails. REVISION_SIGNOFF_ARGS=--record writes their figures.
REVISION_SIGNOFF_ARGS ?=
.PHONY: revision-signoff revision-release
revision-signoff:
	status=0; \
	$(MAKE) --no-print-directory b0-layout || status=1; \
	$(MAKE) --no-print-directory eco2-layout || status=1; \
	signoff run signoff/$(B0_SLICE).toml -j 8 $(REVISION_SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(B0_TILE).toml -j 8 $(REVISION_SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(ECO2_NAME).toml -j 8 $(REVISION_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory b0-pin-compare || status=1; \
	exit $$status

revision-release:
	status=0; \
	signoff run signoff/$(B0_SLICE).toml -j 8 --release || status=1; \
	signoff run signoff/$(B0_TILE).toml -j 8 --release || status=1; \
	signoff run signoff/$(ECO2_NAME).toml -j 8 --release || status=1; \
	exit $$status

# HAND-OFF OF REVISION B1
# The release's hand-off rules on B1's routed tile and B0's slice, into a hand-off folder of their own whose level
# folders carry the module names, as the hand-off checks read them. The views are also reached by the revisions'
# level names under the release's hand-off folder. Sign-off's delay from rst_dsp_n exceeded the routed session's by
# up to 17.9 ps at single endpoints of B1's tile (shift mode at TT, to u_summer/con_sync_reg[3], whose sign-off slack
# is 40 ps lower than in B0), against 3.4 ps at release 1.2, so B1's reset arcs take a margin of 20 ps.
B1_HANDOFF := build/handoff_b1
B1_HANDOFF_VARIABLES = LAYOUT_SPARE_ECO_EDITS=$(ECO2_HOME)/6_final/edits.tcl HANDOFF_DIR=$(B1_HANDOFF) \
    HANDOFF_WORK=$(ECO2_HOME)/handoff_work LAYOUT_TILE_ROUTED=layout-spare-eco LAYOUT_ECO_VARIANT=b1 \
    HANDOFF_SIGNOFF=build/signoff/$(ECO2_NAME)/timing HANDOFF_RESET_MARGIN=20

.PHONY: b1-handoff
b1-handoff: eco2-source layout-sizes
	$(B0_MAKE) $(B1_HANDOFF_VARIABLES) handoff-slice handoff-tile
	@mkdir -p $(HANDOFF_DIR)
	ln -sfn $(CURDIR)/$(B1_HANDOFF)/dpd_slice $(HANDOFF_DIR)/$(B0_SLICE)
	ln -sfn $(CURDIR)/$(B1_HANDOFF)/dpd_tile $(HANDOFF_DIR)/$(ECO2_NAME)

# PICTURE OF REVISION B1
# B1's routed tile, with its spares and those that ECO 2 took.
.PHONY: b1-picture
b1-picture:
	@mkdir -p $(ECO2_HOME)/pictures
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_tile --def $(ECO2_RESULTS)/6_final.def \
	    --lef $(PICTURE_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	    $(B0_SLICE_LEF) --spares-taken $(ECO2_REPORTS)/eco_cells.txt --width 800 \
	    --out $(ECO2_HOME)/pictures/dpd_tile_b1.png 2> $(ECO2_HOME)/pictures/dpd_tile_b1.log \
	    || { cat $(ECO2_HOME)/pictures/dpd_tile_b1.log; exit 1; }
	cp $(ECO2_HOME)/pictures/dpd_tile_b1.png doc/dpd_tile_b1.png

# RELEASE FIGURES OF REVISION B1
# Workload power at each corner, on ECO 2's bench, and B1's hand-off Liberty against its routed levels and
# sign-off runs, pin by pin, as for the release, with B1's own written reasons.
B1_RELEASE_FILES = --platform $(ASAP7_DIR) --slice-results $(B0_SLICE_RESULTS) --tile-results $(ECO2_RESULTS) \
    --signoff-runs build/signoff --slice-run $(B0_SLICE) --tile-run $(ECO2_NAME) --timeout $(RELEASE_TIMEOUT)

.PHONY: b1-power-corners b1-liberty-ports
b1-power-corners: eco2-source
	python3 scripts/power_corners.py --timer $(POWER_TIMER) --simulator '$(SIM_VERILATE)' --bench-root $(ECO2_SRC) \
	    --tile-toml signoff/$(ECO2_NAME).toml $(B1_RELEASE_FILES) --threads $(RELEASE_THREADS) \
	    --jobs $(RELEASE_JOBS) --build $(ECO2_HOME)/release

b1-liberty-ports:
	python3 scripts/liberty_ports.py --timer $(PORTS_TIMER) --handoff $(B1_HANDOFF) $(B1_RELEASE_FILES) \
	    --threads $(PORTS_THREADS) --jobs $(PORTS_JOBS) --scan-en-sdc '$(PORTS_SCAN_EN_SDC)' \
	    --shift-gates $(PORTS_SHIFT_GATES) --reasons scripts/release_reasons_b1.toml --build $(ECO2_HOME)/release

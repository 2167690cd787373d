# Fennec-DPD build: run from the repository's root.
SHELL := /bin/bash
.DEFAULT_GOAL := ci
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include eco/eco.mk
include eco/eco2/eco2.mk
include eco/c0/c0.mk
include eco/c0/c0_handoff.mk
include eco/d0/d0.mk
include eco/d0/d0_handoff.mk
include eco/d0/d0_bench.mk
include eco/fix/fix.mk
include eco/fix/fix_bench.mk
include eco/fix/fix_handoff.mk
include tools/tools.mk
include tests/checks.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/picture.mk
include scripts/handoff.mk
include scripts/cells.mk
include scripts/release.mk
include scripts/pair.mk
include scripts/grade.mk
include scripts/grade_bench.mk
include scripts/b0.mk
include scripts/pins.mk
include scripts/floorplan.mk
include scripts/area.mk
include scripts/power_counts.mk
include scripts/release_pass.mk

RTL_FILES := $(call design_files,designs/dpd_tile.json) $(call design_files,designs/dpd_slice.json)
SIGNOFF_FRONT := lock,design,bench,mutants,coverage

# RTL AND MODEL
.PHONY: lint model-test vectors-check bench bench-self-test
lint:
	verilator --lint-only -Wall --top-module dpd_tile $(sort $(RTL_FILES)) tb/macros/*.v

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_dpd_model.py

vectors-check:
	rm -rf build/vectors
	python3 tests/cases/generate.py --out build/vectors
	for run in $$(ls build/vectors); do diff -rq build/vectors/$$run tests/cases/$$run || exit 1; done

bench:
	tb/run_bench.sh

bench-self-test:
	tb/run_bench.sh --self-test

# SIGN-OFF, FRONT END AND EARLY
.PHONY: signoff-front signoff-early signoff-eco-front
signoff-front:
	signoff run signoff/dpd_slice.toml --only $(SIGNOFF_FRONT)
	signoff run signoff/dpd_tile.toml --only $(SIGNOFF_FRONT)

# ECO 1 in CI: its patched copy's bench and the sign-off command's front checks of its configuration.
signoff-eco-front: eco-source
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench

signoff-early: layout-slice-global-place $(SYNTH_tile)
	signoff run signoff/dpd_slice.toml --early $(LAYOUT_SLICE_RESULTS)/3_3_place_gp.def
	signoff run signoff/dpd_tile.toml --early $(SYNTH_tile)

# FULL SIGN-OFF
# Every handed-over level from its sources to GDS: the two levels of each of releases 1.2.1, 1.3.1, 1.4.1 and
# 1.5.1 and of revision D0, each release with the sign-off command on its slice and then its tile, and the project's
# checks and pin comparisons on them. Each step runs even when an earlier one fails, and the target fails if any
# did. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# The levels run in two lanes side by side: lane A holds releases 1.2.1 and 1.3.1 and revision D0, lane B releases
# 1.4.1 and 1.5.1. Their only shared inputs are the floorplan sizes and the patched copies, which are built once
# before the lanes start. Each lane runs its steps one after another (-j1), with the layout's and sign-off's thread
# counts unchanged, so two lanes keep 16 threads busy.
SIGNOFF_ARGS ?=
SIGNOFF_LANES ?= 2
.PHONY: signoff release signoff-lane-a signoff-lane-b release-lane-a release-lane-b
signoff: layout-sizes fix-sources d0-source
	$(MAKE) --no-print-directory -j $(SIGNOFF_LANES) signoff-lane-a signoff-lane-b

signoff-lane-a:
	status=0; \
	$(MAKE) --no-print-directory -j1 fix-121-signoff FIX_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	$(MAKE) --no-print-directory -j1 fix-131-signoff FIX_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	$(MAKE) --no-print-directory -j1 d0-signoff D0_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	echo "signoff lane A (releases 1.2.1 and 1.3.1, D0): exit $$status"; exit $$status

signoff-lane-b:
	status=0; \
	$(MAKE) --no-print-directory -j1 fix-141-signoff FIX_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	$(MAKE) --no-print-directory -j1 fix-151-signoff FIX_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	echo "signoff lane B (releases 1.4.1 and 1.5.1): exit $$status"; exit $$status

# The bad inputs of the project's checks that read routed layouts and hand-off views: each must make its check fail.
.PHONY: cases
cases: fix-cases fix-handoff-cases b0-spare-cases eco2-released-sources-case d0-released-sources-case

# The release bars on every handed-over level, on what make signoff and make handoff left, in the same two lanes as
# make signoff (the bars only read).
release:
	$(MAKE) --no-print-directory -j $(SIGNOFF_LANES) release-lane-a release-lane-b

release-lane-a:
	status=0; \
	$(MAKE) --no-print-directory -j1 fix-121-release || status=1; \
	$(MAKE) --no-print-directory -j1 fix-131-release || status=1; \
	$(MAKE) --no-print-directory -j1 d0-release || status=1; \
	echo "release lane A (releases 1.2.1 and 1.3.1, D0): exit $$status"; exit $$status

release-lane-b:
	status=0; \
	$(MAKE) --no-print-directory -j1 fix-141-release || status=1; \
	$(MAKE) --no-print-directory -j1 fix-151-release || status=1; \
	echo "release lane B (releases 1.4.1 and 1.5.1): exit $$status"; exit $$status

# CONTINUOUS INTEGRATION
# The sign-off command's front and early checks of the revisions run side by side near the end (below); everything
# else runs in this order.
.PHONY: ci
ci: tools-present lint model-test vectors-check bench-self-test bench reset-check reset-check-cases \
    layout-slice-check layout-check-cases equiv-slice scan-check scan-check-cases signoff-early cell-sources-case \
    eco-lint eco-model-test eco-vectors-check eco-bench pair-track-case \
    liberty-ports-case $(filter-out signoff-grade-front,$(GRADE_BENCH_CI)) grade-bench-self-test \
    eco2-lint eco2-model-test eco2-vectors-check eco2-bench eco2-released-sources \
    eco2-released-sources-case b0-spare-cases \
    c0-released-sources c0-released-sources-case c0-bench \
    clock-plan-synth clock-plan-synth-case reset-check-gates reset-check-gates-cases \
    d0-lint d0-model-test d0-vectors-check d0-bench d0-fault-cases d0-released-sources d0-released-sources-case \
    fix-lint fix-eco1-model-test fix-eco1-vectors-check fix-eco1-bench fix-eco2-model-test fix-eco2-vectors-check \
    fix-eco2-bench fix-c0-vectors-check fix-c0-bench fix-grade-vectors-check fix-grade-bench fix-fault-cases \
    floorplan-released-sizes \
    ci-signoff-checks floorplan-search-case floorplan-strip-case

# SIGN-OFF CHECKS OF CI, SIDE BY SIDE
# The front checks of every configuration (lock, design and bench; the release's two levels also mutants and
# coverage) and the early checks of each revision's synthesized netlists only read the patched copies and netlists
# and write folders of their own, so once the copies and netlists are built, one after another, they run
# CI_SIGNOFF_JOBS at a time, each with its output kept together. The release's early checks write the same folders
# as its front checks and stay in the ordered list above, before them.
CI_SIGNOFF_JOBS ?= 4
CI_SIGNOFF_CHECKS := signoff-front $(FIX_CI_SIGNOFF_CHECKS) signoff-d0-front d0-signoff-early

.PHONY: ci-signoff-inputs ci-signoff-checks
ci-signoff-inputs: layout-sizes fix-sources d0-source
	$(C0_MAKE) synth-slice synth-tile
	$(FIX_121_MAKE) synth-slice synth-tile
	$(FIX_131_MAKE) synth-slice synth-tile
	$(FIX_141_MAKE) synth-slice synth-tile
	$(FIX_151_MAKE) synth-slice synth-tile
	$(D0_MAKE) synth-slice synth-tile

ci-signoff-checks: ci-signoff-inputs
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_SIGNOFF_JOBS) $(CI_SIGNOFF_CHECKS)

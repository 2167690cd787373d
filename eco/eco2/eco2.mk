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
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench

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

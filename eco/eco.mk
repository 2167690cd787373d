# ECO 1: OUTPUT CLIPPING FLAG
# The 1.0 sources stay as they are. The ECO's patches are applied, in the order of their names, to a copy of the
# RTL, the model, the testbench and the bench vectors under build/eco1/src, which then builds and runs as the
# repository itself does.

ECO_NAME := dpd_tile_eco1
ECO_HOME := build/eco1
ECO_SRC := $(ECO_HOME)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases
ECO_DESIGN := eco/$(ECO_NAME).json
ECO_STAMP := $(ECO_SRC)/patched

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

# RELEASES 1.2.1 TO 1.5.1
# The handed-over levels of releases 1.2 to 1.5 with the two port fixes of revision D0: the slice's reset clears
# the basis delay line, and a LOAD reaches a slice whose disable waits for a boundary. Each release's fix is a new
# layout of its own levels, by their flow settings, outlines, pins and spare plans, from a copy of the release's
# sources with the fix patches applied. Included by the top Makefile after D0's includes.

FIX_HOME := build/fix
FIX_RTL_PATCHES := eco/fix/rtl_slice_reset.patch eco/d0/rtl_top.patch

# COPIES
# $(1) copy name, $(2) base copy's folder, $(3) base copy's stamp, $(4) base copy's content stamp, $(5) bench and
# model patches. The RTL fixes are applied first, then the bench and model patches, in the order given.
define fix_copy
FIX_$(1)_SRC := $(FIX_HOME)/$(1)/src
FIX_$(1)_STAMP := $(FIX_HOME)/$(1)/src/patched
FIX_$(1)_PATCHES := $(FIX_RTL_PATCHES) $(5)

$(FIX_HOME)/$(1)/source.sha: content-stamps-always $(3)
	$$(call content_stamp,$$(FIX_$(1)_PATCHES) $(4),fix $(1))

$(FIX_HOME)/$(1)/src/patched: $(FIX_HOME)/$(1)/source.sha
	rm -rf $$(FIX_$(1)_SRC)
	mkdir -p $$(FIX_$(1)_SRC)
	tar -cf - -C $(2) --exclude=__pycache__ --exclude=./patched --exclude=./build . | tar -xf - -C $$(FIX_$(1)_SRC)
	for patch in $$(FIX_$(1)_PATCHES); do \
	    patch -d $$(FIX_$(1)_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$$$patch || exit 1; \
	done
	@touch $$@

.PHONY: fix-$(1)-source
fix-$(1)-source: $(FIX_HOME)/$(1)/src/patched
endef

# Release 1.2's function (ECO 1's copy) carries its own bench and model changes, since it has no CLIP_CHAIN. B1's
# and C0's benches are the same, and take D0's.
FIX_ECO1_BENCH := eco/fix/eco1/bench.patch eco/fix/eco1/model.patch
FIX_ECO2_BENCH := eco/d0/bench.patch eco/d0/model.patch
$(eval $(call fix_copy,eco1,$(ECO_SRC),$(ECO_STAMP),$(ECO_HOME)/source.sha,$(FIX_ECO1_BENCH)))
$(eval $(call fix_copy,eco2,$(ECO2_SRC),$(ECO2_STAMP),$(ECO2_HOME)/source.sha,$(FIX_ECO2_BENCH)))
$(eval $(call fix_copy,c0,$(C0_SRC),$(C0_STAMP),$(C0_HOME)/source.sha,$(FIX_ECO2_BENCH)))

.PHONY: fix-sources
fix-sources: fix-eco1-source fix-eco2-source fix-c0-source

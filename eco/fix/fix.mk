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

# LEVELS
# Release R's levels are dpd_slice_R and dpd_tile_R. Each release is built by the make call of the levels that it
# fixes, with the design files and build folders pointed at its own; the outlines are the release's floorplan sizes.
# $(1) release
fix_level_variables = SLICE_DESIGN=designs/dpd_slice_$(1).json SLICE_SYNTH_DIR=build/dpd_slice_$(1)/synth \
    SYNTH_slice=build/dpd_slice_$(1)/synth/netlist.v TILE_DESIGN=designs/dpd_tile_$(1).json \
    TILE_SYNTH_DIR=build/dpd_tile_$(1)/synth SYNTH_tile=build/dpd_tile_$(1)/synth/netlist.v \
    SYN_DIR=$(FIX_HOME)/$(1)/syn LAYOUT_SLICE_HOME=build/dpd_slice_$(1)/layout \
    LAYOUT_TILE_HOME=build/dpd_tile_$(1)/layout LAYOUT_SLICE_AREA=$(LAYOUT_SLICE_AREA) \
    LAYOUT_TILE_AREA=$(LAYOUT_TILE_AREA)
fix_check_variables = TARGETS_BUILD=$(FIX_HOME)/$(1)/targets FLAT_BUILD=$(FIX_HOME)/$(1)/flat \
    CLOCK_PLAN_BUILD=$(FIX_HOME)/$(1)/clock_plan CHECKS_DIR=$(FIX_HOME)/$(1)/checks CELLS_BUILD=$(FIX_HOME)/$(1)/cells
fix_slice_results = build/dpd_slice_$(1)/layout/results/asap7/dpd_slice/base
fix_tile_results = build/dpd_tile_$(1)/layout/results/asap7/dpd_tile/base
fix_slice_lef = build/dpd_slice_$(1)/layout/views/dpd_slice.lef

FIX_RELEASES := 121 131 141 151
FIX_COPY_121 := eco1
FIX_COPY_131 := eco1
FIX_COPY_141 := eco2
FIX_COPY_151 := c0

# Release 1.2.1: release 1.0's slice and release 1.2's tile (ECO 1's function) at 1.125 GHz.
FIX_121_MAKE = $(MAKE) --no-print-directory $(call fix_level_variables,121)
FIX_121_CHECK_VARIABLES = $(call fix_check_variables,121)
FIX_121_CHECKS := targets-slice targets-tile flat-timing scan-check reset-check clock-plan cell-sources

# Release 1.3.1: the 1.2 GHz grade.
FIX_131_MAKE = $(MAKE) --no-print-directory $(GRADE_VARIABLES) $(call fix_level_variables,131)
FIX_131_CHECK_VARIABLES = $(GRADE_CHECK_VARIABLES) $(call fix_check_variables,131)
FIX_131_CHECKS = $(GRADE_CHECKS)

# Release 1.4.1: B0's slice and B1's function on B0's tile, with B0's spare plans. The tile's flow settings are
# B0's with a clock offset of its own at the slice clock pins.
FIX_141_MAKE = $(MAKE) --no-print-directory $(B0_VARIABLES) $(call fix_level_variables,141) \
    LAYOUT_CONFIG_dpd_tile=flow/dpd_tile_141/config.mk \
    LAYOUT_TILE_CTS_FILES='flow/scripts/spares_cts.tcl flow/dpd_tile_141/cts_prepare.tcl'
# The tile's starting utilization is an open item of the pending list: while its row stands, a miss there is
# reported as open and does not fail the checks.
FIX_141_UTILIZATION_ROW := fix141_utilization
FIX_141_CHECK_VARIABLES = $(call fix_check_variables,141) TARGETS_TILE_OPTIONS='--open utilization=$(FIX_141_UTILIZATION_ROW)'
FIX_141_CHECKS = $(B0_CHECKS)

# Release 1.5.1: C0's clock gates, outlines and spare plans. The cell power is held to C0's baseline, and the
# gated netlists' checks are C0's.
FIX_151_MAKE = $(MAKE) --no-print-directory $(C0_VARIABLES) $(call fix_level_variables,151)
FIX_151_TARGETS_SLICE_OPTIONS = --hold-sdc shift=constraints/$(C0_SLICE).shift.sdc \
    --power-report build/signoff/dpd_slice_151/report.json --power-baseline $(C0_POWER_BASELINE) \
    --power-level $(C0_SLICE) --open utilization=$(C0_UTILIZATION_ROW)
FIX_151_TARGETS_TILE_OPTIONS = --hold-sdc shift=constraints/$(C0_TILE).shift.sdc --hold-share-limit $(C0_TILE_HOLD_SHARE) \
    --power-report build/signoff/dpd_tile_151/report.json --power-baseline $(C0_POWER_BASELINE) \
    --power-level $(C0_TILE) --open utilization=$(C0_UTILIZATION_ROW)
FIX_151_CHECK_VARIABLES = $(C0_CHECK_VARIABLES) $(call fix_check_variables,151) \
    TARGETS_SLICE_OPTIONS='$(FIX_151_TARGETS_SLICE_OPTIONS)' TARGETS_TILE_OPTIONS='$(FIX_151_TARGETS_TILE_OPTIONS)' \
    SCAN_SLICE_NETLIST=$(call fix_slice_results,151)/6_final.v SCAN_TILE_NETLIST=$(call fix_tile_results,151)/6_final.v
FIX_151_CHECKS := $(C0_CHECKS)

# fix-R-TARGET runs TARGET of the released rules on release R's levels, for example fix-151-layout-tile-final.
define fix_release
fix-$(1)-%: layout-sizes fix-$(FIX_COPY_$(1))-source
	$$(FIX_$(1)_MAKE) $$*

.PHONY: fix-$(1)-layout fix-$(1)-checks
fix-$(1)-layout: layout-sizes fix-$(FIX_COPY_$(1))-source
	$$(FIX_$(1)_MAKE) layout-tile-final
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_release,$(release))))

# PROJECT CHECKS
# The checks of the levels that each release fixes, on its routed levels and sources, each into a folder of its
# own. Release 1.4.1 also runs B0's spare check, and release 1.5.1 C0's reset and spare checks, on their levels.
FIX_CHECK_TARGETS := $(addprefix fix-,$(addsuffix -checks,$(FIX_RELEASES)))
.PHONY: fix-checks $(FIX_CHECK_TARGETS)

fix-121-checks: layout-sizes fix-eco1-source
	status=0; for check in $(FIX_121_CHECKS); do \
	    $(FIX_121_MAKE) $(FIX_121_CHECK_VARIABLES) $$check || status=1; \
	done; exit $$status

fix-131-checks: grade-constraints layout-sizes fix-eco1-source
	status=0; for check in $(FIX_131_CHECKS); do \
	    $(FIX_131_MAKE) $(FIX_131_CHECK_VARIABLES) $$check || status=1; \
	done; exit $$status

fix-141-checks: layout-sizes fix-eco2-source
	@mkdir -p $(FIX_HOME)/141/checks
	status=0; for check in $(FIX_141_CHECKS); do \
	    $(FIX_141_MAKE) $(FIX_141_CHECK_VARIABLES) $$check || status=1; \
	done; \
	$(call b0_floorplan_check,dpd_slice,$(call fix_slice_results,141)/6_final.def,$(call fix_slice_results,141)/2_floorplan.def) \
	    > $(FIX_HOME)/141/checks/spares_dpd_slice.txt || status=1; \
	$(call b0_floorplan_check,dpd_tile,$(call fix_tile_results,141)/6_final.def,$(call fix_tile_results,141)/2_floorplan.def,\
	    --lef $(call fix_slice_lef,141) --open 'starting utilization=$(FIX_141_UTILIZATION_ROW)') \
	    > $(FIX_HOME)/141/checks/spares_dpd_tile.txt || status=1; \
	cat $(FIX_HOME)/141/checks/spares_dpd_slice.txt $(FIX_HOME)/141/checks/spares_dpd_tile.txt; exit $$status

fix-151-checks: layout-sizes fix-c0-source c0-constraints
	@mkdir -p $(FIX_HOME)/151/checks
	status=0; for check in $(FIX_151_CHECKS); do \
	    $(FIX_151_MAKE) $(FIX_151_CHECK_VARIABLES) RESET_GATES_SOURCE_DIR=$(FIX_c0_SRC) \
	        RESET_GATES_SOURCE_TARGET=fix-c0-source $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory reset-check CHECKS_DIR=$(FIX_HOME)/151/checks \
	    TILE_SOURCES='$(call design_files,designs/dpd_tile_151.json)' \
	    SLICE_SOURCES='$(call design_files,designs/dpd_slice_151.json) tb/macros/ICGx1_ASAP7_75t_R.v' || status=1; \
	$(call c0_floorplan_check,dpd_slice,$(call fix_slice_results,151)/6_final.def,$(call fix_slice_results,151)/2_floorplan.def) \
	    > $(FIX_HOME)/151/checks/spares_dpd_slice.txt || status=1; \
	$(call c0_floorplan_check,dpd_tile,$(call fix_tile_results,151)/6_final.def,$(call fix_tile_results,151)/2_floorplan.def,\
	    --lef $(call fix_slice_lef,151)) > $(FIX_HOME)/151/checks/spares_dpd_tile.txt || status=1; \
	cat $(FIX_HOME)/151/checks/spares_dpd_slice.txt $(FIX_HOME)/151/checks/spares_dpd_tile.txt; exit $$status

fix-checks:
	status=0; for check in $(FIX_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# PINS
# Every release keeps the pins of release 1.2's tile and of release 1.0's slice, held to the committed tables. The
# tile's LEF is written from the routed tile as the hand-off writes it.
FIX_SLICE_PINS := tests/cases/pins/dpd_slice_1_0.pins

define fix_pins
.PHONY: fix-$(1)-pin-compare
fix-$(1)-pin-compare: layout-sizes fix-$(FIX_COPY_$(1))-source
	$$(FIX_$(1)_MAKE) HANDOFF_WORK=$(FIX_HOME)/$(1)/handoff_work LAYOUT_TILE_ROUTED=layout-tile-final \
	    LAYOUT_ECO_VARIANT=base layout-tile-views
	status=0; \
	$$(PIN_COMPARE) compare $$(PINS_TABLE) $(FIX_HOME)/$(1)/handoff_work/dpd_tile/views/dpd_tile.lef || status=1; \
	$$(PIN_COMPARE) compare $(FIX_SLICE_PINS) $(call fix_slice_lef,$(1)) || status=1; \
	exit $$$$status
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_pins,$(release))))

# SIGN-OFF
# Each release's levels to GDS, the sign-off command on the slice and then on the tile, which reads the slice's
# report, and the project's checks and pin comparisons. Each step runs even when an earlier one fails, and a failed
# step leaves a mark that fails the target at its end. FIX_SIGNOFF_ARGS=--record writes the figures.
FIX_SIGNOFF_ARGS ?=

define fix_signoff
.PHONY: fix-$(1)-signoff fix-$(1)-release
fix-$(1)-signoff:
	@mkdir -p $(FIX_HOME)/$(1) && rm -f $(FIX_HOME)/$(1)/signoff.failed
	$$(MAKE) --no-print-directory fix-$(1)-layout || touch $(FIX_HOME)/$(1)/signoff.failed
	signoff run signoff/dpd_slice_$(1).toml -j 8 $$(FIX_SIGNOFF_ARGS) || touch $(FIX_HOME)/$(1)/signoff.failed
	signoff run signoff/dpd_tile_$(1).toml -j 8 $$(FIX_SIGNOFF_ARGS) || touch $(FIX_HOME)/$(1)/signoff.failed
	$$(MAKE) --no-print-directory fix-$(1)-checks || touch $(FIX_HOME)/$(1)/signoff.failed
	$$(MAKE) --no-print-directory fix-$(1)-pin-compare || touch $(FIX_HOME)/$(1)/signoff.failed
	@if [ -e $(FIX_HOME)/$(1)/signoff.failed ]; then echo "fix-$(1)-signoff: a step failed"; exit 1; fi

fix-$(1)-release:
	status=0; \
	signoff run signoff/dpd_slice_$(1).toml -j 8 --release || status=1; \
	signoff run signoff/dpd_tile_$(1).toml -j 8 --release || status=1; \
	exit $$$$status
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_signoff,$(release))))

# CONTINUOUS INTEGRATION
# The sign-off command's front checks of every release's two configurations, and its early checks of their
# synthesized netlists, each into a folder of its own.
define fix_ci
.PHONY: signoff-fix-$(1)-front fix-$(1)-signoff-early
signoff-fix-$(1)-front: fix-$(FIX_COPY_$(1))-source
	signoff run signoff/dpd_slice_$(1).toml --only lock,design,bench --out $(FIX_HOME)/front/dpd_slice_$(1)
	signoff run signoff/dpd_tile_$(1).toml --only lock,design,bench --out $(FIX_HOME)/front/dpd_tile_$(1)

fix-$(1)-signoff-early: layout-sizes fix-$(FIX_COPY_$(1))-source
	$$(FIX_$(1)_MAKE) synth-slice synth-tile
	signoff run signoff/dpd_slice_$(1).toml --early build/dpd_slice_$(1)/synth/netlist.v --out $(FIX_HOME)/early/dpd_slice_$(1)
	signoff run signoff/dpd_tile_$(1).toml --early build/dpd_tile_$(1)/synth/netlist.v --out $(FIX_HOME)/early/dpd_tile_$(1)
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_ci,$(release))))
FIX_CI_SIGNOFF_CHECKS := $(foreach release,$(FIX_RELEASES),signoff-fix-$(release)-front fix-$(release)-signoff-early)

# LINT
# Each fixed copy's tile with its slice, as the released copies are linted.
.PHONY: fix-lint
fix-lint: fix-sources
	for release in 121 141 151; do \
	    verilator --lint-only -Wall --top-module dpd_tile \
	        $$(python3 -c 'import json, sys; print(" ".join(sorted(json.load(open(sys.argv[1]))["files"])))' \
	        designs/dpd_tile_$$release.json) tb/macros/*.v || exit 1; \
	done

# PICTURES
# Each release's routed tile with its slices' abstracts, and release 1.2.1's slice, from their final DEFs.
define fix_picture
.PHONY: fix-$(1)-picture
fix-$(1)-picture:
	@mkdir -p $(FIX_HOME)/$(1)/pictures
	$$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_tile --def $(call fix_tile_results,$(1))/6_final.def \
	    --lef $$(PICTURE_CELL_LEFS) $$(ASAP7_DIR)/lef/fakeram_256x64.lef $$(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
	    $(call fix_slice_lef,$(1)) --width 800 --out $(FIX_HOME)/$(1)/pictures/dpd_tile_$(1).png \
	    2> $(FIX_HOME)/$(1)/pictures/dpd_tile_$(1).log || { cat $(FIX_HOME)/$(1)/pictures/dpd_tile_$(1).log; exit 1; }
	cp $(FIX_HOME)/$(1)/pictures/dpd_tile_$(1).png doc/dpd_tile_$(1).png
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_picture,$(release))))

.PHONY: fix-pictures
fix-pictures: $(foreach release,$(FIX_RELEASES),fix-$(release)-picture)
	@mkdir -p $(FIX_HOME)/121/pictures
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_slice --def $(call fix_slice_results,121)/6_final.def \
	    --lef $(PICTURE_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	    --width 440 --out $(FIX_HOME)/121/pictures/dpd_slice.png 2> $(FIX_HOME)/121/pictures/dpd_slice.log \
	    || { cat $(FIX_HOME)/121/pictures/dpd_slice.log; exit 1; }
	cp $(FIX_HOME)/121/pictures/dpd_slice.png doc/dpd_slice.png

# CASES
# The bad inputs of the project's checks that read routed layouts, on the levels that are built: the 1.125 GHz
# rules' cases on release 1.2.1's levels, and C0's on release 1.5.1's.
FIX_121_CASES := targets-case targets-hold-case flat-timing-cases clock-plan-cases

.PHONY: fix-cases fix-121-cases fix-151-cases fix-151-domain-case fix-151-open-case
fix-cases:
	status=0; \
	$(MAKE) --no-print-directory fix-121-cases || status=1; \
	$(MAKE) --no-print-directory fix-151-cases || status=1; \
	exit $$status

fix-121-cases: layout-sizes fix-eco1-source
	status=0; for case in $(FIX_121_CASES); do \
	    $(FIX_121_MAKE) $(FIX_121_CHECK_VARIABLES) $$case || status=1; \
	done; exit $$status

fix-151-cases: layout-sizes fix-c0-source c0-constraints
	status=0; \
	$(FIX_151_MAKE) $(FIX_151_CHECK_VARIABLES) targets-power-case \
	    TARGETS_POWER_CASE_REPORT=build/signoff/dpd_slice_151/report.json TARGETS_POWER_CASE_LEVEL=$(C0_SLICE) || status=1; \
	$(MAKE) --no-print-directory clock-plan-c0-case CLOCK_PLAN_BUILD=$(FIX_HOME)/151/clock_plan \
	    CLOCK_PLAN_C0_SLICE_RESULTS=$(call fix_slice_results,151) CLOCK_PLAN_C0_TILE_RESULTS=$(call fix_tile_results,151) \
	    || status=1; \
	$(MAKE) --no-print-directory fix-151-domain-case || status=1; \
	$(MAKE) --no-print-directory fix-151-open-case || status=1; \
	exit $$status

# The slice's hold classes with a second clock on the slice pin after the gate clocks are defined: they must stop.
fix-151-domain-case: layout-sizes fix-c0-source c0-constraints
	@mkdir -p $(FIX_HOME)/151/cases
	@if $(FIX_151_MAKE) $(FIX_151_CHECK_VARIABLES) TARGETS_BUILD=$(FIX_HOME)/151/cases/domain \
	    TARGETS_SLICE_OPTIONS='$(FIX_151_TARGETS_SLICE_OPTIONS) --hold-sdc shift=$(TARGETS_DOMAIN_CASE_SDC)' \
	    targets-slice > $(FIX_HOME)/151/cases/domain.txt 2>&1; then \
	    echo "case gate_two_masters.sdc: the hold classes took a gate clock with two masters"; exit 1; fi
	@grep -E '^dpd_slice hold buffers +cannot compute .*FAIL$$' $(FIX_HOME)/151/cases/domain.txt && \
	    grep -E 'has the masters \{clk clk_twin\}' $(FIX_HOME)/151/cases/domain.txt || \
	    { echo "case gate_two_masters.sdc: the two masters were not the failure"; \
	    tail -20 $(FIX_HOME)/151/cases/domain.txt; exit 1; }

# The spare check with a row that the pending list does not hold: the utilization must fail again.
fix-151-open-case:
	@mkdir -p $(FIX_HOME)/151/cases
	@if $(call c0_floorplan_check,dpd_slice,$(call fix_slice_results,151)/6_final.def,\
	    $(call fix_slice_results,151)/2_floorplan.def,--open 'starting utilization=no_such_row') \
	    > $(FIX_HOME)/151/cases/open.txt; then \
	    echo "case no_such_row: the check passed a utilization miss with no pending row"; exit 1; fi
	@grep -E '^fault: starting utilization' $(FIX_HOME)/151/cases/open.txt

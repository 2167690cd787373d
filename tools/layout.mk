# LAYOUT
# Included at the end of tools/tools.mk. The stock flow's make runs each level with laypnr as its OpenROAD, the
# settings in flow/LEVEL/config.mk and the hooks in flow/scripts. make -o keeps the flow's own synthesis out: the
# netlist and SDC are copied into its results folder when their content changes, and a stage's database is removed
# when the content of its scripts changes, so that a run starts again from the first changed stage. Each call of
# the flow is stopped after LAYOUT_TIMEOUT seconds, which is a failure.

LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_TIMEOUT ?= 600
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

LAYOUT_SIZES ?= build/pnr/floorplan
LAYOUT_CONFIG_dpd_slice ?= flow/dpd_slice/config.mk
LAYOUT_CONFIG_dpd_tile ?= flow/dpd_tile/config.mk
CONSTRAINTS_DIR ?= constraints
LAYOUT_SLICE_NETLIST ?= $(SYNTH_slice)
LAYOUT_SLICE_SDC ?= constraints/dpd_slice.func.sdc
LAYOUT_SLICE_AREA ?= $(dir $(SYNTH_slice))cell_usage.txt
LAYOUT_SLICE_HOME ?= build/dpd_slice/layout
LAYOUT_TILE_NETLIST ?= $(SYNTH_tile)
LAYOUT_TILE_SDC ?= constraints/dpd_tile.func.sdc
LAYOUT_TILE_AREA ?= $(dir $(SYNTH_tile))cell_usage.txt
LAYOUT_TILE_HOME ?= build/dpd_tile/layout
# Further hook scripts and plans of a level's floorplan, grid and clock-tree stages, such as the spare cells of
# revision B0.
LAYOUT_SLICE_FLOORPLAN_FILES ?=
LAYOUT_TILE_FLOORPLAN_FILES ?=
LAYOUT_SLICE_GRID_FILES ?=
LAYOUT_SLICE_CTS_FILES ?=
LAYOUT_TILE_GRID_FILES ?=
LAYOUT_TILE_CTS_FILES ?=

LAYOUT_SLICE_RESULTS = $(LAYOUT_SLICE_HOME)/results/asap7/dpd_slice/base
LAYOUT_SLICE_REPORTS = $(LAYOUT_SLICE_HOME)/reports/asap7/dpd_slice/base
LAYOUT_SLICE_STAMPS = $(LAYOUT_SLICE_HOME)/stamps
LAYOUT_SLICE_VIEWS ?= $(LAYOUT_SLICE_HOME)/views
LAYOUT_SLICE_LEF = $(LAYOUT_SLICE_VIEWS)/dpd_slice.lef
LAYOUT_SLICE_LIB = $(LAYOUT_SLICE_VIEWS)/dpd_slice_slow.lib $(LAYOUT_SLICE_VIEWS)/dpd_slice_fast.lib
LAYOUT_TILE_RESULTS = $(LAYOUT_TILE_HOME)/results/asap7/dpd_tile/base
LAYOUT_TILE_REPORTS = $(LAYOUT_TILE_HOME)/reports/asap7/dpd_tile/base
LAYOUT_TILE_STAMPS = $(LAYOUT_TILE_HOME)/stamps

# The platform sets DONT_USE_CELLS itself, so the project's list goes on the command line: no DFFHQx4, which has
# no scan twin, and no scan flops or clock gates beyond those of the netlist and the scan swap.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's GDS merge depends on a phony target that checks for KLayout, so any later call of the flow would merge
# the GDS again, with new time stamps, after sign-off has judged it. -o check-klayout keeps a merged GDS until its
# real inputs change.
# $(1) level, $(2) home, $(3) SDC, $(4) further variables
layout_make = timeout -k 30 $(LAYOUT_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG_$(1)) WORK_HOME=$(CURDIR)/$(2) FLOW_SDC=$(CURDIR)/$(3) \
    FLOORPLAN_SIZES=$(CURDIR)/$(LAYOUT_SIZES) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SKIP_REPORT_METRICS=1 REPAIR_HOOK=$(CURDIR)/tools/layout_repair.tcl $(4) \
    -o $(CURDIR)/$(2)/results/asap7/$(1)/base/1_2_yosys.v -o $(CURDIR)/$(2)/results/asap7/$(1)/base/1_2_yosys.sdc \
    -o check-klayout
LAYOUT_SLICE_MAKE = $(call layout_make,dpd_slice,$(LAYOUT_SLICE_HOME),$(LAYOUT_SLICE_SDC))
LAYOUT_TILE_MAKE = $(call layout_make,dpd_tile,$(LAYOUT_TILE_HOME),$(LAYOUT_TILE_SDC),\
    SLICE_VIEWS=$(CURDIR)/$(LAYOUT_SLICE_VIEWS) PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/layout_parts.tcl)

# Removes the databases in $(2) when the content of the files in $(1) changes; $@ holds their hashes.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else rm -f $(2); mv $@.new.$$$$ $@; fi
endef

define layout_copy
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endef

.PHONY: layout-always
layout-always:

# FLOORPLAN SIZES
# A level with outlines of its own, such as revision D0, gives the script's further options and the files that they
# read; the released levels give none.
LAYOUT_SIZES_OPTIONS :=
LAYOUT_SIZES_FILES :=
LAYOUT_SIZES_STAMP = $(if $(LAYOUT_SIZES_OPTIONS),$(LAYOUT_SIZES)/options.sha)

$(LAYOUT_SIZES)/options.sha: content-stamps-always
	$(call content_stamp,$(LAYOUT_SIZES_FILES),$(LAYOUT_SIZES_OPTIONS))

$(LAYOUT_SIZES)/plan.json: $(LAYOUT_SLICE_AREA) $(LAYOUT_TILE_AREA) flow/floorplan.py $(LAYOUT_SIZES_STAMP)
	@mkdir -p $(@D)
	python3 flow/floorplan.py --slice-report $(LAYOUT_SLICE_AREA) \
	    $(if $(LAYOUT_TILE_AREA),--tile-report $(LAYOUT_TILE_AREA)) --lef-dir $(ASAP7_DIR)/lef \
	    --liberty $(foreach vt,RVT LVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	    $(LAYOUT_SIZES_OPTIONS) --out $(LAYOUT_SIZES) > $(LAYOUT_SIZES)/derivation.txt \
	    || { cat $(LAYOUT_SIZES)/derivation.txt; exit 1; }
	@cat $(LAYOUT_SIZES)/derivation.txt

.PHONY: layout-sizes
layout-sizes: $(LAYOUT_SIZES)/plan.json

# SLICE
$(LAYOUT_SLICE_RESULTS)/1_2_yosys.v: $(LAYOUT_SLICE_NETLIST)
	$(layout_copy)

$(LAYOUT_SLICE_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SLICE_SDC)
	$(layout_copy)

# A new netlist or SDC takes the flow back to its first stage, which -o would otherwise skip.
$(LAYOUT_SLICE_STAMPS)/netlist.sha: layout-always $(LAYOUT_SLICE_RESULTS)/1_2_yosys.v \
    $(LAYOUT_SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout_stamp,$(LAYOUT_SLICE_RESULTS)/1_2_yosys.v $(LAYOUT_SLICE_RESULTS)/1_2_yosys.sdc,\
	    $(LAYOUT_SLICE_RESULTS)/1_synth.odb)

$(LAYOUT_SLICE_STAMPS)/floorplan.sha: layout-always $(LAYOUT_SIZES)/plan.json
	$(call layout_stamp,$(sort flow/dpd_slice/config.mk $(LAYOUT_CONFIG_dpd_slice)) $(LAYOUT_SIZES)/dpd_slice.mk flow/scripts/slice_floorplan.tcl \
	    flow/scripts/pins.tcl flow/scripts/scan_swap.tcl $(LAYOUT_SLICE_FLOORPLAN_FILES),$(LAYOUT_SLICE_RESULTS)/2_1_floorplan.odb)

$(LAYOUT_SLICE_STAMPS)/grid.sha: layout-always
	$(call layout_stamp,flow/scripts/slice_pdn.tcl flow/scripts/checks.tcl flow/scripts/floorplan_checks.tcl \
	    $(LAYOUT_SLICE_GRID_FILES),$(LAYOUT_SLICE_RESULTS)/2_4_floorplan_pdn.odb)

$(LAYOUT_SLICE_STAMPS)/place.sha: layout-always
	$(call layout_stamp,flow/scripts/scan_stitch.tcl flow/scripts/checks.tcl flow/scripts/place_checks.tcl,\
	    $(LAYOUT_SLICE_RESULTS)/3_1_place_gp_skip_io.odb)

LAYOUT_SLICE_INPUTS = $(LAYOUT_SLICE_RESULTS)/1_2_yosys.v $(LAYOUT_SLICE_RESULTS)/1_2_yosys.sdc \
    $(LAYOUT_SLICE_STAMPS)/netlist.sha $(LAYOUT_SLICE_STAMPS)/floorplan.sha $(LAYOUT_SLICE_STAMPS)/grid.sha \
    $(LAYOUT_SLICE_STAMPS)/place.sha

.PHONY: layout-slice-floorplan layout-slice-global-place layout-slice-check layout-slice-place
.PHONY: layout-slice-timing layout-slice-ir layout-slice-abstract
layout-slice-floorplan: $(LAYOUT_SLICE_INPUTS)
	$(LAYOUT_SLICE_MAKE) floorplan

layout-slice-global-place: $(LAYOUT_SLICE_INPUTS)
	$(LAYOUT_SLICE_MAKE) $(CURDIR)/$(LAYOUT_SLICE_RESULTS)/3_3_place_gp.odb

# The flow through global placement, its stage checks and the floorplan and scan targets: the CI job.
layout-slice-check: layout-slice-global-place
	python3 scripts/check_floorplan.py --design dpd_slice --platform $(ASAP7_DIR) --plan $(LAYOUT_SIZES)/plan.json \
	    --def $(LAYOUT_SLICE_RESULTS)/3_3_place_gp.def --floorplan-def $(LAYOUT_SLICE_RESULTS)/2_floorplan.def \
	    --config flow/dpd_slice/config.mk --limits signoff/dpd_slice.limits.toml

layout-slice-place: $(LAYOUT_SLICE_INPUTS)
	$(LAYOUT_SLICE_MAKE) place

layout-slice-timing: layout-slice-place
	$(LAYOUT_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_STAGE=3_place \
	    RUN_LOG_NAME_STEM=3_place_timing
	@sed -n '1,3p' $(LAYOUT_SLICE_REPORTS)/3_place_timing.rpt

# The top's M6 straps cross the slice every 2.7 um.
layout-slice-ir: layout-slice-place
	$(LAYOUT_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_ir.tcl IR_STAGE=3_place FEED_PITCH=2.7 IR_SHARE_PCT=1.0 \
	    RUN_LOG_NAME_STEM=3_place_ir

# Placement-stage views at the slow corner with an ideal clock: enough to floorplan and place the top.
layout-slice-abstract: layout-slice-place
	$(LAYOUT_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl ABSTRACT_STAGE=3_place \
	    RUN_LOG_NAME_STEM=abstract

# Clock tree and routing. Each call of the flow stops after LAYOUT_LATE_TIMEOUT seconds, since detailed routing
# runs far longer than the stages before it.
LAYOUT_LATE_TIMEOUT ?= 3600

$(LAYOUT_SLICE_STAMPS)/cts.sha: layout-always
	$(call layout_stamp,flow/dpd_slice/cts.mk $(sort flow/dpd_slice/flow.sdc $(wildcard $(dir $(LAYOUT_CONFIG_dpd_slice))flow.sdc)) $(LAYOUT_SLICE_SDC) \
	    flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_report.tcl $(LAYOUT_SLICE_CTS_FILES),\
	    $(LAYOUT_SLICE_RESULTS)/4_1_cts.odb)

$(LAYOUT_SLICE_STAMPS)/route.sha: layout-always
	$(call layout_stamp,flow/dpd_slice/route.mk flow/scripts/route_report.tcl flow/scripts/final_report.tcl,\
	    $(LAYOUT_SLICE_RESULTS)/5_1_grt.odb)

LAYOUT_SLICE_LATE_INPUTS = $(LAYOUT_SLICE_INPUTS) $(LAYOUT_SLICE_STAMPS)/cts.sha $(LAYOUT_SLICE_STAMPS)/route.sha

LAYOUT_SLICE_LATE_TARGETS = layout-slice-cts layout-slice-global-route layout-slice-route layout-slice-final
.PHONY: $(LAYOUT_SLICE_LATE_TARGETS) layout-slice-views
$(LAYOUT_SLICE_LATE_TARGETS): LAYOUT_TIMEOUT = $(LAYOUT_LATE_TIMEOUT)
layout-slice-cts: $(LAYOUT_SLICE_LATE_INPUTS)
	$(LAYOUT_SLICE_MAKE) cts

layout-slice-global-route: $(LAYOUT_SLICE_LATE_INPUTS)
	$(LAYOUT_SLICE_MAKE) grt

layout-slice-route: $(LAYOUT_SLICE_LATE_INPUTS)
	$(LAYOUT_SLICE_MAKE) route

# Filler, the final report with extracted parasitics and the merged GDS.
layout-slice-final: $(LAYOUT_SLICE_LATE_INPUTS)
	$(LAYOUT_SLICE_MAKE) finish

# The routed slice's GDS, LEF and one Liberty view a corner, each corner in a session of its own: with several
# corners loaded, every view takes the slow corner's clock-to-output. The views are written aside and copied only
# where their content changed, since the top's flow goes by their dates.
LAYOUT_SLICE_VIEW_FILES = dpd_slice.lef dpd_slice_slow.lib dpd_slice_typ.lib dpd_slice_fast.lib
layout-slice-views: layout-slice-final
	@mkdir -p $(LAYOUT_SLICE_VIEWS) $(LAYOUT_SLICE_HOME)/views_new
	for corner in slow typ fast; do \
	    $(LAYOUT_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner VIEW_STAGE=6_final \
	        VIEW_DIR=$(CURDIR)/$(LAYOUT_SLICE_HOME)/views_new RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@cp $(LAYOUT_SLICE_RESULTS)/6_final.gds $(LAYOUT_SLICE_HOME)/views_new/dpd_slice.gds
	@for file in $(LAYOUT_SLICE_VIEW_FILES) dpd_slice.gds; do \
	    cmp -s $(LAYOUT_SLICE_HOME)/views_new/$$file $(LAYOUT_SLICE_VIEWS)/$$file || \
	        cp $(LAYOUT_SLICE_HOME)/views_new/$$file $(LAYOUT_SLICE_VIEWS)/$$file; \
	done

# EQUIVALENCE
# The proof against the RTL takes the netlist of global placement, with the chains stitched.
EQUIV_NETLIST_slice = $(LAYOUT_SLICE_RESULTS)/3_3_place_gp.v
$(SYN_DIR)/dpd_slice.equiv.sha: $(EQUIV_NETLIST_slice)
$(LAYOUT_SLICE_RESULTS)/3_3_place_gp.v: layout-slice-global-place

# TILE
$(LAYOUT_TILE_RESULTS)/1_2_yosys.v: $(LAYOUT_TILE_NETLIST)
	$(layout_copy)

$(LAYOUT_TILE_RESULTS)/1_2_yosys.sdc: $(LAYOUT_TILE_SDC)
	$(layout_copy)

$(LAYOUT_TILE_STAMPS)/netlist.sha: layout-always $(LAYOUT_TILE_RESULTS)/1_2_yosys.v \
    $(LAYOUT_TILE_RESULTS)/1_2_yosys.sdc
	$(call layout_stamp,$(LAYOUT_TILE_RESULTS)/1_2_yosys.v $(LAYOUT_TILE_RESULTS)/1_2_yosys.sdc,\
	    $(LAYOUT_TILE_RESULTS)/1_synth.odb)

$(LAYOUT_TILE_STAMPS)/floorplan.sha: layout-always $(LAYOUT_SIZES)/plan.json
	$(call layout_stamp,$(sort flow/dpd_tile/config.mk $(LAYOUT_CONFIG_dpd_tile)) $(LAYOUT_SIZES)/dpd_tile.mk flow/scripts/tile_floorplan.tcl \
	    flow/dpd_tile/wire_rc.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl $(LAYOUT_SLICE_LEF) \
	    $(LAYOUT_SLICE_LIB) $(LAYOUT_TILE_FLOORPLAN_FILES),\
	    $(LAYOUT_TILE_RESULTS)/1_synth.odb)

$(LAYOUT_TILE_STAMPS)/grid.sha: layout-always
	$(call layout_stamp,flow/scripts/tile_pdn.tcl flow/scripts/checks.tcl flow/scripts/floorplan_checks.tcl \
	    $(LAYOUT_TILE_GRID_FILES),$(LAYOUT_TILE_RESULTS)/2_4_floorplan_pdn.odb)

$(LAYOUT_TILE_STAMPS)/place.sha: layout-always
	$(call layout_stamp,flow/scripts/scan_stitch.tcl flow/scripts/checks.tcl flow/scripts/place_checks.tcl \
	    tools/layout_parts.tcl,\
	    $(LAYOUT_TILE_RESULTS)/3_1_place_gp_skip_io.odb)

LAYOUT_TILE_INPUTS = layout-slice-views $(LAYOUT_TILE_RESULTS)/1_2_yosys.v $(LAYOUT_TILE_RESULTS)/1_2_yosys.sdc \
    $(LAYOUT_TILE_STAMPS)/netlist.sha $(LAYOUT_TILE_STAMPS)/floorplan.sha $(LAYOUT_TILE_STAMPS)/grid.sha \
    $(LAYOUT_TILE_STAMPS)/place.sha

.PHONY: layout-tile-floorplan layout-tile-global-place layout-tile-check layout-tile-place layout-tile-timing
layout-tile-floorplan: $(LAYOUT_TILE_INPUTS)
	$(LAYOUT_TILE_MAKE) floorplan

layout-tile-global-place: $(LAYOUT_TILE_INPUTS)
	$(LAYOUT_TILE_MAKE) $(CURDIR)/$(LAYOUT_TILE_RESULTS)/3_3_place_gp.odb

layout-tile-check: layout-tile-global-place
	python3 scripts/check_floorplan.py --design dpd_tile --platform $(ASAP7_DIR) --plan $(LAYOUT_SIZES)/plan.json \
	    --def $(LAYOUT_TILE_RESULTS)/3_3_place_gp.def --floorplan-def $(LAYOUT_TILE_RESULTS)/2_floorplan.def \
	    --config flow/dpd_tile/config.mk --limits signoff/dpd_tile.limits.toml --lef $(LAYOUT_SLICE_LEF)

layout-tile-place: $(LAYOUT_TILE_INPUTS)
	$(LAYOUT_TILE_MAKE) place

layout-tile-timing: layout-tile-place
	$(LAYOUT_TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_STAGE=3_place \
	    RUN_LOG_NAME_STEM=3_place_timing
	@sed -n '1,3p' $(LAYOUT_TILE_REPORTS)/3_place_timing.rpt

$(LAYOUT_TILE_STAMPS)/cts.sha: layout-always
	$(call layout_stamp,flow/dpd_tile/cts.mk $(sort flow/dpd_tile/flow.sdc $(wildcard $(dir $(LAYOUT_CONFIG_dpd_tile))flow.sdc)) $(LAYOUT_TILE_SDC) \
	    flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_report.tcl $(LAYOUT_TILE_CTS_FILES),\
	    $(LAYOUT_TILE_RESULTS)/4_1_cts.odb)

$(LAYOUT_TILE_STAMPS)/route.sha: layout-always
	$(call layout_stamp,flow/dpd_tile/route.mk flow/scripts/route_report.tcl flow/scripts/final_report.tcl \
	    flow/scripts/tile_final_prepare.tcl flow/scripts/route_prepare.tcl,\
	    $(LAYOUT_TILE_RESULTS)/5_1_grt.odb)

LAYOUT_TILE_LATE_INPUTS = $(LAYOUT_TILE_INPUTS) $(LAYOUT_TILE_STAMPS)/cts.sha $(LAYOUT_TILE_STAMPS)/route.sha

LAYOUT_TILE_LATE_TARGETS = layout-tile-cts layout-tile-global-route layout-tile-route layout-tile-final
.PHONY: $(LAYOUT_TILE_LATE_TARGETS)
$(LAYOUT_TILE_LATE_TARGETS): LAYOUT_TIMEOUT = $(LAYOUT_LATE_TIMEOUT)
layout-tile-cts: $(LAYOUT_TILE_LATE_INPUTS)
	$(LAYOUT_TILE_MAKE) cts

layout-tile-global-route: $(LAYOUT_TILE_LATE_INPUTS)
	$(LAYOUT_TILE_MAKE) grt

layout-tile-route: $(LAYOUT_TILE_LATE_INPUTS)
	$(LAYOUT_TILE_MAKE) route

layout-tile-final: $(LAYOUT_TILE_LATE_INPUTS)
	$(LAYOUT_TILE_MAKE) finish

# CHECK CASES
# Each case must make its check fail: the floorplan check on a small slice with known faults, and the stage
# checks on the saved slice floorplan with one fault each.
.PHONY: layout-check-cases
layout-check-cases: layout-slice-floorplan
	@if python3 scripts/check_floorplan.py --design dpd_slice --platform $(ASAP7_DIR) \
	    --def tests/cases/floorplan/bad_slice.def --floorplan-def tests/cases/floorplan/bad_slice.def \
	    --plan tests/cases/floorplan/bad_slice.plan.json --config flow/dpd_slice/config.mk \
	    --limits signoff/dpd_slice.limits.toml > $(LAYOUT_SLICE_HOME)/case_bad_slice.log; then \
	    echo "case bad_slice.def: the floorplan check passed known faults"; exit 1; fi
	@echo "case bad_slice.def:"; grep -E '^fault|FAIL' $(LAYOUT_SLICE_HOME)/case_bad_slice.log
	@for case in unmatched.sdc unconstrained.sdc macro_overlap.tcl open_supply.tcl; do \
	    case $$case in \
	        *.sdc) settings="FLOW_SDC=$(CURDIR)/tests/cases/floorplan/flow/$$case CHECK_FAULT=" ;; \
	        *) settings="CHECK_FAULT=$(CURDIR)/tests/cases/floorplan/flow/$$case" ;; \
	    esac; \
	    if $(LAYOUT_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_case.tcl \
	        CHECK_BASE_SDC=$(CURDIR)/$(LAYOUT_SLICE_SDC) $$settings RUN_LOG_NAME_STEM=case_$$case \
	        > $(LAYOUT_SLICE_HOME)/case_$$case.log 2>&1; then \
	        echo "case $$case: the checks passed a known fault"; exit 1; \
	    fi; \
	    echo "case $$case:"; grep -E '^check .*FAIL|^  ' $(LAYOUT_SLICE_HOME)/case_$$case.log | head -n 4; \
	done

# HAND-OFF VIEWS
# The tile's GDS, LEF and Liberty views are written as the slice's are, one corner a session, from the routed
# results of ECO 1, which this step only reads: its logs and views go to a work folder of their own.
HANDOFF_WORK ?= build/handoff_work
LAYOUT_TILE_ROUTED ?= layout-eco
LAYOUT_TILE_VIEWS ?= $(HANDOFF_WORK)/dpd_tile/views
# Parasitics of the views, the hand-off SDC and the mode views in place of the routed results' own SPEF.
LAYOUT_SLICE_VIEW_SPEF ?=
LAYOUT_TILE_VIEW_SPEF ?=
LAYOUT_SLICE_SPEF_SETTING = $(if $(LAYOUT_SLICE_VIEW_SPEF), VIEW_SPEF=$(CURDIR)/$(LAYOUT_SLICE_VIEW_SPEF))
LAYOUT_TILE_SPEF_SETTING = $(if $(LAYOUT_TILE_VIEW_SPEF), VIEW_SPEF=$(CURDIR)/$(LAYOUT_TILE_VIEW_SPEF))
LAYOUT_TILE_VIEWS_MAKE = $(call layout_make,dpd_tile,$(HANDOFF_WORK)/dpd_tile,$(LAYOUT_TILE_SDC),\
    SLICE_VIEWS=$(CURDIR)/$(LAYOUT_SLICE_VIEWS) RESULTS_DIR=$(CURDIR)/$(LAYOUT_ECO_RESULTS) VIEW_STRAP_PINS=M8$(LAYOUT_TILE_SPEF_SETTING))

.PHONY: layout-tile-views
layout-tile-views: $(LAYOUT_TILE_ROUTED)
	@mkdir -p $(LAYOUT_TILE_VIEWS)
	for corner in slow typ fast; do \
	    $(LAYOUT_TILE_VIEWS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	        VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(LAYOUT_TILE_VIEWS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(LAYOUT_ECO_RESULTS)/6_final.gds $(LAYOUT_TILE_VIEWS)/dpd_tile.gds

# Each mode's constraints as integration reads them, with the sign-off helper's reference pins written in. One
# session a mode, with every corner loaded.
LAYOUT_HANDOFF_SDC ?= $(HANDOFF_WORK)/sdc
LAYOUT_SLICE_SDC_MAKE = $(call layout_make,dpd_slice,$(HANDOFF_WORK)/dpd_slice,$(LAYOUT_SLICE_SDC),\
    RESULTS_DIR=$(CURDIR)/$(LAYOUT_SLICE_RESULTS)$(LAYOUT_SLICE_SPEF_SETTING))
LAYOUT_TILE_SDC_MAKE = $(call layout_make,dpd_tile,$(HANDOFF_WORK)/dpd_tile,$(LAYOUT_TILE_SDC),\
    SLICE_VIEWS=$(CURDIR)/$(LAYOUT_SLICE_VIEWS) RESULTS_DIR=$(CURDIR)/$(LAYOUT_ECO_RESULTS)$(LAYOUT_TILE_SPEF_SETTING))

.PHONY: layout-slice-sdc layout-tile-sdc
layout-slice-sdc: layout-slice-final
	for mode in func shift; do \
	    $(LAYOUT_SLICE_SDC_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_sdc.tcl CORNERS='slow typ fast' \
	        VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/dpd_slice.$$mode.sdc \
	        VIEW_DIR=$(CURDIR)/$(LAYOUT_HANDOFF_SDC) RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done

layout-tile-sdc: $(LAYOUT_TILE_ROUTED)
	for mode in func shift; do \
	    $(LAYOUT_TILE_SDC_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_sdc.tcl CORNERS='slow typ fast' \
	        VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/dpd_tile.$$mode.sdc \
	        VIEW_DIR=$(CURDIR)/$(LAYOUT_HANDOFF_SDC) RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done

# The slice's functional views for the hand-off alone, beside those that the tile is built with, one corner a
# session.
LAYOUT_SLICE_HANDOFF_VIEWS ?= $(HANDOFF_WORK)/dpd_slice/views

.PHONY: layout-slice-handoff-views
layout-slice-handoff-views: layout-slice-final
	@mkdir -p $(LAYOUT_SLICE_HANDOFF_VIEWS)
	for corner in slow typ fast; do \
	    $(LAYOUT_SLICE_SDC_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	        VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(LAYOUT_SLICE_HANDOFF_VIEWS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(LAYOUT_SLICE_RESULTS)/6_final.gds $(LAYOUT_SLICE_HANDOFF_VIEWS)/dpd_slice.gds

# MODE VIEWS
# The shift views of both levels, the scan_en sessions whose scan_en arcs go into them, and the reset pins' delays
# at the tile, each corner in a session of its own, from the same routed results as the functional views. A tile
# shift session reads the slice clock gates' setting after the shift constraints. The tile's scan_en session
# reads the slices as their shift views with their scan_en arcs, since the functional views have none; the other
# tile sessions read the functional slice views, as sign-off does.
LAYOUT_SLICE_MODE_VIEWS ?= $(HANDOFF_WORK)/dpd_slice/mode_views
LAYOUT_TILE_MODE_VIEWS ?= $(HANDOFF_WORK)/dpd_tile/mode_views
LAYOUT_TILE_SHIFT_SLICES ?= $(HANDOFF_WORK)/dpd_tile/slice_shift
LAYOUT_RESET_PINS := rst_dsp_n rst_dac_n rst_obs_n rst_fab_n
LAYOUT_RESET_TRANSITIONS := 0 5 10 15 20 30 40 60 80 120 160 240 320
LAYOUT_SLICE_MODE_MAKE = $(LAYOUT_SLICE_SDC_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_views.tcl \
    VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(LAYOUT_SLICE_MODE_VIEWS)
LAYOUT_TILE_MODE_MAKE = $(LAYOUT_TILE_SDC_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_views.tcl \
    VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(LAYOUT_TILE_MODE_VIEWS)
LAYOUT_TILE_RESET_SESSION = VIEW_RESET_PINS='$(LAYOUT_RESET_PINS)' \
    VIEW_RESET_TRANSITIONS='$(LAYOUT_RESET_TRANSITIONS)'
LAYOUT_TILE_SHIFT_SDCS = $(CURDIR)/$(CONSTRAINTS_DIR)/dpd_tile.shift.sdc $(CURDIR)/$(CONSTRAINTS_DIR)/dpd_tile.shift_gates.sdc

.PHONY: layout-slice-mode-views layout-tile-mode-views
layout-slice-mode-views: layout-slice-final
	@mkdir -p $(LAYOUT_SLICE_MODE_VIEWS)
	for corner in slow typ fast; do \
	    $(LAYOUT_SLICE_MODE_MAKE) CORNERS=$$corner VIEW_SDCS='$(CURDIR)/$(CONSTRAINTS_DIR)/dpd_slice.shift.sdc' \
	        VIEW_LIBRARY=dpd_slice_shift_$$corner RUN_LOG_NAME_STEM=shift_$$corner || exit 1; \
	    $(LAYOUT_SLICE_MODE_MAKE) CORNERS=$$corner \
	        VIEW_SDCS='$(CURDIR)/$(CONSTRAINTS_DIR)/dpd_slice.shift.sdc $(CURDIR)/$(CONSTRAINTS_DIR)/dpd_slice.scan_en.sdc' \
	        VIEW_LIBRARY=dpd_slice_scan_en_$$corner RUN_LOG_NAME_STEM=scan_en_$$corner || exit 1; \
	done

layout-tile-mode-views: $(LAYOUT_TILE_ROUTED) handoff-slice-liberty
	@mkdir -p $(LAYOUT_TILE_MODE_VIEWS) $(LAYOUT_TILE_SHIFT_SLICES)
	cp $(LAYOUT_SLICE_LEF) $(LAYOUT_TILE_SHIFT_SLICES)/
	for corner in slow typ fast; do \
	    cp $(HANDOFF_SLICE_LIBS)/dpd_slice_shift_$$corner.lib $(LAYOUT_TILE_SHIFT_SLICES)/dpd_slice_$$corner.lib; \
	done
	for corner in slow typ fast; do \
	    $(LAYOUT_TILE_MODE_MAKE) CORNERS=$$corner VIEW_SDCS='$(CURDIR)/$(CONSTRAINTS_DIR)/dpd_tile.func.sdc' \
	        $(LAYOUT_TILE_RESET_SESSION) VIEW_RESET_FILE=$(CURDIR)/$(LAYOUT_TILE_MODE_VIEWS)/resets_func_$$corner.tsv \
	        RUN_LOG_NAME_STEM=resets_func_$$corner || exit 1; \
	    $(LAYOUT_TILE_MODE_MAKE) CORNERS=$$corner \
	        VIEW_SDCS='$(LAYOUT_TILE_SHIFT_SDCS)' VIEW_LIBRARY=dpd_tile_shift_$$corner $(LAYOUT_TILE_RESET_SESSION) \
	        VIEW_RESET_FILE=$(CURDIR)/$(LAYOUT_TILE_MODE_VIEWS)/resets_shift_$$corner.tsv \
	        RUN_LOG_NAME_STEM=shift_$$corner || exit 1; \
	    $(LAYOUT_TILE_MODE_MAKE) CORNERS=$$corner SLICE_VIEWS=$(CURDIR)/$(LAYOUT_TILE_SHIFT_SLICES) \
	        VIEW_SDCS='$(LAYOUT_TILE_SHIFT_SDCS) $(CURDIR)/$(CONSTRAINTS_DIR)/dpd_tile.scan_en.sdc' \
	        VIEW_LIBRARY=dpd_tile_scan_en_$$corner RUN_LOG_NAME_STEM=scan_en_$$corner || exit 1; \
	done

# ECO 1
# The ECO stage works on the routed tile of the release, which it only reads, and writes its database as the
# fill stage of a flow variant of its own. The flow's final report and GDS merge then run on it as on the release,
# and the worst paths through the new cells are reported from the final database.
# The stage is run again only when the content of its script, its edits or the routed tile changes.
LAYOUT_ECO_VARIANT := eco1
LAYOUT_ECO_RESULTS = $(LAYOUT_TILE_HOME)/results/asap7/dpd_tile/$(LAYOUT_ECO_VARIANT)
LAYOUT_ECO_REPORTS = $(LAYOUT_TILE_HOME)/reports/asap7/dpd_tile/$(LAYOUT_ECO_VARIANT)
LAYOUT_ECO_LOGS = $(LAYOUT_TILE_HOME)/logs/asap7/dpd_tile/$(LAYOUT_ECO_VARIANT)

$(LAYOUT_TILE_STAMPS)/eco.sha: layout-always $(ECO_EDITS)
	$(call layout_stamp,flow/scripts/eco_apply.tcl flow/scripts/eco_report.tcl $(ECO_EDITS) \
	    $(LAYOUT_TILE_RESULTS)/6_final.odb,\
	    $(LAYOUT_ECO_RESULTS)/6_final.gds)

.PHONY: layout-eco
layout-eco: LAYOUT_TIMEOUT = $(LAYOUT_LATE_TIMEOUT)
layout-eco: layout-tile-final $(ECO_EDITS) $(LAYOUT_TILE_STAMPS)/eco.sha
	@if [ -f $(LAYOUT_ECO_RESULTS)/6_final.gds ]; then echo "layout-eco: up to date"; else \
	    rm -rf $(LAYOUT_ECO_RESULTS) $(LAYOUT_ECO_REPORTS) $(LAYOUT_ECO_LOGS) && \
	    mkdir -p $(LAYOUT_ECO_RESULTS) $(LAYOUT_ECO_REPORTS) $(LAYOUT_ECO_LOGS) && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl \
	        ECO_BASE=$(CURDIR)/$(LAYOUT_TILE_RESULTS) ECO_EDITS=$(CURDIR)/$(ECO_EDITS) \
	        ECO_REPORTS=$(CURDIR)/$(LAYOUT_ECO_REPORTS) RUN_LOG_NAME_STEM=6_0_eco && \
	    cp $(LAYOUT_TILE_RESULTS)/6_final.sdc $(LAYOUT_ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(LAYOUT_TILE_RESULTS)/6_final.sdc $(LAYOUT_ECO_RESULTS)/6_final.sdc && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_ECO_VARIANT) do-6_report do-gds && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl \
	        ECO_REPORTS=$(CURDIR)/$(LAYOUT_ECO_REPORTS) RUN_LOG_NAME_STEM=6_eco_report; \
	fi

# METAL-ONLY ECO
# A change on spare cells works on the routed tile as ECO 1 does, which it only reads, and writes its database as
# the fill stage of a flow variant of its own; its edits take spares and route the changed nets, and add, remove,
# move or resize no cell. The flow's final report and GDS merge then run on it, and the worst paths through the
# taken spares are reported from the final database.
LAYOUT_SPARE_ECO_VARIANT ?= b1
LAYOUT_SPARE_ECO_EDITS ?=
LAYOUT_SPARE_ECO_RESULTS = $(LAYOUT_TILE_HOME)/results/asap7/dpd_tile/$(LAYOUT_SPARE_ECO_VARIANT)
LAYOUT_SPARE_ECO_REPORTS = $(LAYOUT_TILE_HOME)/reports/asap7/dpd_tile/$(LAYOUT_SPARE_ECO_VARIANT)
LAYOUT_SPARE_ECO_LOGS = $(LAYOUT_TILE_HOME)/logs/asap7/dpd_tile/$(LAYOUT_SPARE_ECO_VARIANT)

$(LAYOUT_TILE_STAMPS)/spare_eco.sha: layout-always $(LAYOUT_SPARE_ECO_EDITS)
	$(call layout_stamp,flow/scripts/eco_spares_apply.tcl flow/scripts/eco_report.tcl $(LAYOUT_SPARE_ECO_EDITS) \
	    $(LAYOUT_TILE_RESULTS)/6_final.odb,\
	    $(LAYOUT_SPARE_ECO_RESULTS)/6_final.gds)

.PHONY: layout-spare-eco
layout-spare-eco: LAYOUT_TIMEOUT = $(LAYOUT_LATE_TIMEOUT)
layout-spare-eco: layout-tile-final $(LAYOUT_SPARE_ECO_EDITS) $(LAYOUT_TILE_STAMPS)/spare_eco.sha
	@if [ -f $(LAYOUT_SPARE_ECO_RESULTS)/6_final.gds ]; then echo "layout-spare-eco: up to date"; else \
	    rm -rf $(LAYOUT_SPARE_ECO_RESULTS) $(LAYOUT_SPARE_ECO_REPORTS) $(LAYOUT_SPARE_ECO_LOGS) && \
	    mkdir -p $(LAYOUT_SPARE_ECO_RESULTS) $(LAYOUT_SPARE_ECO_REPORTS) $(LAYOUT_SPARE_ECO_LOGS) && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_SPARE_ECO_VARIANT) run \
	        RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares_apply.tcl ECO_BASE=$(CURDIR)/$(LAYOUT_TILE_RESULTS) \
	        ECO_EDITS=$(CURDIR)/$(LAYOUT_SPARE_ECO_EDITS) ECO_REPORTS=$(CURDIR)/$(LAYOUT_SPARE_ECO_REPORTS) \
	        RUN_LOG_NAME_STEM=6_0_eco && \
	    cp $(LAYOUT_TILE_RESULTS)/6_final.sdc $(LAYOUT_SPARE_ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(LAYOUT_TILE_RESULTS)/6_final.sdc $(LAYOUT_SPARE_ECO_RESULTS)/6_final.sdc && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_SPARE_ECO_VARIANT) do-6_report do-gds && \
	    $(LAYOUT_TILE_MAKE) FLOW_VARIANT=$(LAYOUT_SPARE_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report.tcl \
	        ECO_REPORTS=$(CURDIR)/$(LAYOUT_SPARE_ECO_REPORTS) RUN_LOG_NAME_STEM=6_eco_report; \
	fi

# Setup slack at the drivers of the nets listed in SLACK_NETS on the routed tile, written to SLACK_FILE, for a
# change that must choose its spares by timing.
SLACK_NETS ?=
SLACK_FILE ?=
.PHONY: layout-tile-slacks
layout-tile-slacks: layout-tile-final
	$(LAYOUT_TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/net_slacks.tcl SLACK_NETS=$(CURDIR)/$(SLACK_NETS) \
	    SLACK_FILE=$(CURDIR)/$(SLACK_FILE) RUN_LOG_NAME_STEM=net_slacks

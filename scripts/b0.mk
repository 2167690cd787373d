# REVISION B0
# dpd_slice_b0 and dpd_tile_b0 are release 1.2's function (ECO 1's sources) at 1.125 GHz with spare cells, built by
# the same rules as the 1.125 GHz levels in a make call of their own that points every level variable at B0's design
# files, flow settings and build folders. B0 keeps the 1.125 GHz constraints, outlines and floorplan sizes.
B0_SLICE := dpd_slice_b0
B0_TILE := dpd_tile_b0
B0_SLICE_HOME := build/$(B0_SLICE)
B0_TILE_HOME := build/$(B0_TILE)
B0_BUILD := build/b0
B0_SPARE_FILES = flow/scripts/spares.tcl flow/scripts/spares_floorplan.tcl
B0_SLICE_PLAN := flow/$(B0_SLICE)/spares.txt
B0_TILE_PLAN := flow/$(B0_TILE)/spares.txt

B0_VARIABLES = SLICE_DESIGN=designs/$(B0_SLICE).json SLICE_SYNTH_DIR=$(B0_SLICE_HOME)/synth \
    SYNTH_slice=$(B0_SLICE_HOME)/synth/netlist.v \
    TILE_DESIGN=designs/$(B0_TILE).json TILE_SYNTH_DIR=$(B0_TILE_HOME)/synth SYNTH_tile=$(B0_TILE_HOME)/synth/netlist.v \
    SYN_DIR=$(B0_BUILD)/syn LAYOUT_SLICE_HOME=$(B0_SLICE_HOME)/layout LAYOUT_TILE_HOME=$(B0_TILE_HOME)/layout \
    LAYOUT_CONFIG_dpd_slice=flow/$(B0_SLICE)/config.mk LAYOUT_CONFIG_dpd_tile=flow/$(B0_TILE)/config.mk \
    LAYOUT_SLICE_GRID_FILES='$(B0_SPARE_FILES) $(B0_SLICE_PLAN)' LAYOUT_SLICE_CTS_FILES=flow/scripts/spares_cts.tcl \
    LAYOUT_TILE_GRID_FILES='$(B0_SPARE_FILES) $(B0_TILE_PLAN)' LAYOUT_TILE_CTS_FILES=flow/scripts/spares_cts.tcl \
    LAYOUT_SLICE_AREA=$(LAYOUT_SLICE_AREA) LAYOUT_TILE_AREA=$(LAYOUT_TILE_AREA)
B0_MAKE = $(MAKE) --no-print-directory $(B0_VARIABLES)

# b0-TARGET runs TARGET of the 1.125 GHz rules on B0's levels, for example b0-layout-slice-place.
b0-%: layout-sizes eco-source
	$(B0_MAKE) $*

# SPARE PLANS
# Each level's plan comes from a placement of B0's own netlist without spares, in a build folder of its own, so
# that the clusters follow B0's logic. The plans are committed; this target writes them again.
B0_PLAIN_VARIABLES = $(B0_VARIABLES) LAYOUT_CONFIG_dpd_slice=flow/dpd_slice/config.mk \
    LAYOUT_CONFIG_dpd_tile=flow/dpd_tile/config.mk LAYOUT_SLICE_GRID_FILES= LAYOUT_SLICE_CTS_FILES= \
    LAYOUT_TILE_GRID_FILES= LAYOUT_TILE_CTS_FILES= \
    LAYOUT_SLICE_HOME=$(B0_BUILD)/plain/dpd_slice LAYOUT_TILE_HOME=$(B0_BUILD)/plain/dpd_tile
B0_PLAIN_SLICE_DEF := $(B0_BUILD)/plain/dpd_slice/results/asap7/dpd_slice/base/3_3_place_gp.def
B0_PLAIN_TILE_DEF := $(B0_BUILD)/plain/dpd_tile/results/asap7/dpd_tile/base/3_3_place_gp.def
SPARE_LEFS = $(foreach vt,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: b0-spare-plans
b0-spare-plans: layout-sizes eco-source
	$(MAKE) --no-print-directory $(B0_PLAIN_VARIABLES) layout-slice-global-place layout-tile-global-place
	python3 scripts/spare_plan.py --design dpd_slice --def $(B0_PLAIN_SLICE_DEF) $(SPARE_LEFS) --area 41.6 \
	    --clock clk --bin 24 --source "the global placement of revision B0's slice without spares" --out $(B0_SLICE_PLAN)
	python3 scripts/spare_plan.py --design dpd_tile --def $(B0_PLAIN_TILE_DEF) $(SPARE_LEFS) --area 34.4 \
	    --clock clk_dsp --bin 40 --source "the global placement of revision B0's tile without spares" --out $(B0_TILE_PLAN)

# Both levels of B0 to GDS, with the slice's views.
.PHONY: b0-layout
b0-layout: layout-sizes eco-source
	$(B0_MAKE) layout-tile-final

# FLOORPLAN AND SPARE CHECKS
# The release's floorplan check on B0's levels, with every spare held to its plan at the floorplan and in the
# placed or final database: present, tied, unread, placed FIXED near its point and clocked from its plan's clock.
B0_SLICE_RESULTS = $(B0_SLICE_HOME)/layout/results/asap7/dpd_slice/base
B0_TILE_RESULTS = $(B0_TILE_HOME)/layout/results/asap7/dpd_tile/base
B0_SLICE_LEF = $(B0_SLICE_HOME)/layout/views/dpd_slice.lef
# $(1) level, $(2) DEF, $(3) floorplan DEF, $(4) further arguments
b0_floorplan_check = python3 scripts/check_floorplan.py --design $(1) --platform $(ASAP7_DIR) \
    --plan $(LAYOUT_SIZES)/plan.json --def $(2) --floorplan-def $(3) --config flow/$(1)_b0/config.mk \
    --limits signoff/$(1).limits.toml --spares flow/$(1)_b0/spares.txt $(4)

.PHONY: b0-layout-check b0-spare-check b0-spare-cases
b0-layout-check: layout-sizes eco-source
	$(B0_MAKE) layout-slice-global-place
	$(call b0_floorplan_check,dpd_slice,$(B0_SLICE_RESULTS)/3_3_place_gp.def,$(B0_SLICE_RESULTS)/2_floorplan.def)

b0-spare-check:
	@mkdir -p $(B0_BUILD)/checks
	status=0; \
	$(call b0_floorplan_check,dpd_slice,$(B0_SLICE_RESULTS)/6_final.def,$(B0_SLICE_RESULTS)/2_floorplan.def) \
	    > $(B0_BUILD)/checks/spares_dpd_slice.txt || status=1; \
	$(call b0_floorplan_check,dpd_tile,$(B0_TILE_RESULTS)/6_final.def,$(B0_TILE_RESULTS)/2_floorplan.def,\
	    --lef $(B0_SLICE_LEF)) > $(B0_BUILD)/checks/spares_dpd_tile.txt || status=1; \
	cat $(B0_BUILD)/checks/spares_dpd_slice.txt $(B0_BUILD)/checks/spares_dpd_tile.txt; exit $$status

# Each case damages B0's slice floorplan and must make the check fail on its damage: one cluster taken out, and
# one spare gate's input taken off its tie.
B0_CASE_CLUSTER := region_1_3_0
B0_CASE_FLOATING := spare_region_1_3_1_nand2_3/A
b0-spare-cases: layout-sizes eco-source
	$(B0_MAKE) layout-slice-floorplan
	@mkdir -p $(B0_BUILD)/cases
	python3 tests/cases/spares/damage.py --def $(B0_SLICE_RESULTS)/2_floorplan.def --drop-cluster $(B0_CASE_CLUSTER) \
	    --out $(B0_BUILD)/cases/missing_cluster.def
	python3 tests/cases/spares/damage.py --def $(B0_SLICE_RESULTS)/2_floorplan.def --float $(B0_CASE_FLOATING) \
	    --out $(B0_BUILD)/cases/floating_input.def
	@for case in missing_cluster floating_input; do \
	    if $(call b0_floorplan_check,dpd_slice,$(B0_BUILD)/cases/$$case.def,$(B0_BUILD)/cases/$$case.def) \
	        > $(B0_BUILD)/cases/$$case.txt; then echo "case $$case: the spare check passed it"; exit 1; fi; \
	done
	@grep -E '^fault: floorplan: cluster $(B0_CASE_CLUSTER) holds 0 of' $(B0_BUILD)/cases/missing_cluster.txt || \
	    { echo "case missing_cluster: the missing cluster was not the failure"; exit 1; }
	@grep -E '^fault: floorplan: $(B0_CASE_FLOATING) is floating' $(B0_BUILD)/cases/floating_input.txt || \
	    { echo "case floating_input: the floating input was not the failure"; exit 1; }

# PROJECT CHECKS ON B0
# The release's checks on B0's routed levels and sources, each into a folder of its own.
B0_CHECK_VARIABLES = TARGETS_BUILD=$(B0_BUILD)/targets FLAT_BUILD=$(B0_BUILD)/flat \
    CLOCK_PLAN_BUILD=$(B0_BUILD)/clock_plan CHECKS_DIR=$(B0_BUILD)/checks CELLS_BUILD=$(B0_BUILD)/cells
B0_CHECKS := targets-slice targets-tile flat-timing scan-check reset-check clock-plan cell-sources

.PHONY: b0-checks
b0-checks: layout-sizes eco-source
	status=0; for check in $(B0_CHECKS); do \
	    $(B0_MAKE) $(B0_CHECK_VARIABLES) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory b0-spare-check || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION OF B0
# The sign-off command's front checks of both B0 configurations, and the early sign-off of B0's synthesized
# netlists, each into a folder of its own.
.PHONY: signoff-b0-front b0-signoff-early
signoff-b0-front: eco-source
	signoff run signoff/$(B0_SLICE).toml --only lock,design,bench --out $(B0_BUILD)/front/$(B0_SLICE)
	signoff run signoff/$(B0_TILE).toml --only lock,design,bench --out $(B0_BUILD)/front/$(B0_TILE)

b0-signoff-early: layout-sizes eco-source
	$(B0_MAKE) synth-slice synth-tile
	signoff run signoff/$(B0_SLICE).toml --early $(B0_SLICE_HOME)/synth/netlist.v --out $(B0_BUILD)/early/$(B0_SLICE)
	signoff run signoff/$(B0_TILE).toml --early $(B0_TILE_HOME)/synth/netlist.v --out $(B0_BUILD)/early/$(B0_TILE)

# PINS OF B0
# B0's tile keeps every pin of release 1.2's tile, with its size and origin (the committed table of release 1.2's
# hand-off LEF), and B0's slice keeps every pin of release 1.0's slice. The tile's LEF is written from B0's routed
# tile as the hand-off writes it.
B0_HANDOFF_WORK := $(B0_BUILD)/handoff_work
.PHONY: b0-pin-compare
b0-pin-compare: layout-sizes eco-source
	$(B0_MAKE) HANDOFF_WORK=$(B0_HANDOFF_WORK) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
	    layout-tile-views
	status=0; \
	$(PIN_COMPARE) compare $(PINS_TABLE) $(B0_HANDOFF_WORK)/dpd_tile/views/dpd_tile.lef || status=1; \
	$(PIN_COMPARE) compare $(LAYOUT_SLICE_LEF) $(B0_SLICE_LEF) || status=1; \
	exit $$status

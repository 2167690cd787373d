# AREA BREAKDOWN
# A revision's routed slice and tile (C0's by default, AREA_REVISION=d0 for D0's) by synthesized unit and cell
# class, with what the flow adds, setup slack by unit at SS and the outline's inputs against its plan. AREA_BUILD is
# only read.
# The slack is read with sign-off's own extraction at SS, so that each level's worst matches its sign-off report.
AREA_BUILD ?= build
AREA_REVISION ?= c0
AREA_OUT ?= build/$(AREA_REVISION)/area
AREA_SLICE := dpd_slice_$(AREA_REVISION)
AREA_TILE := dpd_tile_$(AREA_REVISION)
# C0 was sized by the released plan, D0 by its own.
AREA_PLAN_c0 := pnr/floorplan
AREA_PLAN_d0 := d0/floorplan
AREA_THREADS := 4
# The hold classes of the targets script on the same routed levels, made after its clock-gate domain fix.
AREA_HOLD_CLASSES ?= $(AREA_BUILD)/$(AREA_REVISION)/targets
AREA_LEF_DIR = $(ASAP7_DIR)/lef
AREA_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
AREA_SLICE_VIEWS = $(AREA_BUILD)/$(AREA_SLICE)/layout/views
AREA_SLICE_MACROS := fakeram_256x64 fakeram_256x128
AREA_TILE_MACROS := fakeram_256x64 fakeregfile_128x64
AREA_CELL_LEFS = $(AREA_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(AREA_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
AREA_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,$(AREA_LIB_DIR)/asap7sc7p5t_$(group)))

# $(1) level, $(2) design, $(3) LEF and $(4) SS Liberty of its macros and blocks
area_breakdown = python3 scripts/area_breakdown.py --level $(1) --top $(2) \
    --netlist $(AREA_BUILD)/$(1)/synth/netlist.v --cell-usage $(AREA_BUILD)/$(1)/synth/cell_usage.txt \
    --units $(AREA_BUILD)/$(1)/synth/units.tsv --summary $(AREA_BUILD)/$(1)/synth/summary.txt \
    --def $(AREA_BUILD)/$(1)/layout/results/asap7/$(2)/base/6_final.def \
    --spef $(AREA_BUILD)/signoff/$(1)/parasitics/SS.spef --sdc constraints/$(2).func.sdc \
    $(addprefix --lef ,$(AREA_CELL_LEFS) $(3)) $(addprefix --liberty ,$(AREA_CELL_LIBS) $(4)) \
    --hold-classes $(AREA_HOLD_CLASSES)/$(2)_hold.rst --signoff-report $(AREA_BUILD)/signoff/$(1)/report.json \
    --plan $(AREA_BUILD)/$(AREA_PLAN_$(AREA_REVISION))/plan.json --threads $(AREA_THREADS) --out $(AREA_OUT)/$(1)

.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(AREA_OUT)
	set -o pipefail; $(call area_breakdown,$(AREA_SLICE),dpd_slice,$(AREA_SLICE_MACROS:%=$(AREA_LEF_DIR)/%.lef),\
	    $(AREA_SLICE_MACROS:%=$(AREA_LIB_DIR)/%.lib)) | tee $(AREA_OUT)/$(AREA_SLICE).rst
	set -o pipefail; $(call area_breakdown,$(AREA_TILE),dpd_tile,\
	    $(AREA_TILE_MACROS:%=$(AREA_LEF_DIR)/%.lef) $(AREA_SLICE_VIEWS)/dpd_slice.lef,\
	    $(AREA_TILE_MACROS:%=$(AREA_LIB_DIR)/%.lib) $(AREA_SLICE_VIEWS)/dpd_slice_slow.lib) \
	    | tee $(AREA_OUT)/$(AREA_TILE).rst

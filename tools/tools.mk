# SYNTHESIS AND EQUIVALENCE
# Included by the top Makefile, which runs from the repository's root. Every stage depends on a stamp that holds the
# hashes of its inputs and is rewritten only when they change, so a new date alone never reruns a stage.

SYN_DIR ?= build/syn
SYNTH_TCL := tools/synth.tcl
EQUIV_JOB := tools/equiv_job.py
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl
# Words for the synthesis command of a level's own netlists, empty for the released levels.
SYNTH_STRATEGY :=

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Writes the stamp $@ from the files in $(1) and the words in $(2), and touches it only if its content changed.
# Side-by-side makes evaluate the same stamps, so each writes a scratch file named by its own shell's process id:
# with one shared name, one make compared or moved the other's half-written file and rebuilt the copy behind it.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: content-stamps-always
content-stamps-always:

# LEVELS
SLICE_DESIGN := designs/dpd_slice.json
SLICE_SOURCES := $(call design_files,$(SLICE_DESIGN))
SLICE_SDC := constraints/dpd_slice.func.sdc
SLICE_SYNTH_DIR := build/dpd_slice/synth
SYNTH_slice := $(SLICE_SYNTH_DIR)/netlist.v

TILE_DESIGN := designs/dpd_tile.json
TILE_SOURCES := $(call design_files,$(TILE_DESIGN))
TILE_SDC := constraints/dpd_tile.func.sdc
TILE_SYNTH_DIR := build/dpd_tile/synth
SYNTH_tile := $(TILE_SYNTH_DIR)/netlist.v

# The layout include comes here: it uses the synthesis outputs above and may set the netlists proved below.
include tools/layout.mk

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
$(SYN_DIR)/dpd_slice.synth.sha: content-stamps-always
	$(call content_stamp,$(SYNTH_TCL) $(SLICE_DESIGN) $(SLICE_SOURCES) $(SLICE_SDC) $(SIGNOFF_SDC_HELPER) \
	    $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(GATESYN_VERSION)' dpd_slice $(SYNTH_STRATEGY))

$(SYN_DIR)/dpd_tile.synth.sha: content-stamps-always
	$(call content_stamp,$(SYNTH_TCL) $(TILE_DESIGN) $(TILE_SOURCES) $(TILE_SDC) $(SIGNOFF_SDC_HELPER) \
	    $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(GATESYN_VERSION)' dpd_tile blackbox dpd_slice $(SYNTH_STRATEGY))

$(SYNTH_slice): $(SYN_DIR)/dpd_slice.synth.sha
	@mkdir -p $(SYN_DIR) $(@D)
	printf '%s\n' $(SLICE_SOURCES) > $(SYN_DIR)/dpd_slice.files
	SYNTH_STRATEGY='$(SYNTH_STRATEGY)' gatesyn $(SYNTH_TCL) dpd_slice $(@D) $(SLICE_SDC) $(SYN_DIR)/dpd_slice.files \
	    > $(@D)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(SYNTH_tile): $(SYN_DIR)/dpd_tile.synth.sha
	@mkdir -p $(SYN_DIR) $(@D)
	printf '%s\n' $(TILE_SOURCES) > $(SYN_DIR)/dpd_tile.files
	SYNTH_STRATEGY='$(SYNTH_STRATEGY)' gatesyn $(SYNTH_TCL) dpd_tile $(@D) $(TILE_SDC) $(SYN_DIR)/dpd_tile.files \
	    dpd_slice > $(@D)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# The ECO's RTL with the release's settings: the reference for its equivalence and the source of its new cells.
$(SYN_DIR)/dpd_tile_eco1.synth.sha: content-stamps-always $(ECO_STAMP)
	$(call content_stamp,$(SYNTH_TCL) $(ECO_DESIGN) $(ECO_SOURCES) $(TILE_SDC) $(SIGNOFF_SDC_HELPER) \
	    $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(GATESYN_VERSION)' dpd_tile_eco1 blackbox dpd_slice)

# The stamp covers the content of the patched sources, so a fresh copy of them alone never synthesizes again.
$(ECO_SYNTH): $(SYN_DIR)/dpd_tile_eco1.synth.sha
	@mkdir -p $(SYN_DIR) $(@D)
	printf '%s\n' $(ECO_SOURCES) > $(SYN_DIR)/dpd_tile_eco1.files
	gatesyn $(SYNTH_TCL) dpd_tile $(@D) $(TILE_SDC) $(SYN_DIR)/dpd_tile_eco1.files dpd_slice > $(@D)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# ECO 2's RTL with the release's settings: the reference for revision B1's equivalence and for its new logic.
$(SYN_DIR)/dpd_tile_b1.synth.sha: content-stamps-always $(ECO2_STAMP)
	$(call content_stamp,$(SYNTH_TCL) $(ECO2_DESIGN) $(ECO2_SOURCES) $(TILE_SDC) $(SIGNOFF_SDC_HELPER) \
	    $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),'$(GATESYN_VERSION)' dpd_tile_b1 blackbox dpd_slice)

$(ECO2_SYNTH): $(SYN_DIR)/dpd_tile_b1.synth.sha
	@mkdir -p $(SYN_DIR) $(@D)
	printf '%s\n' $(ECO2_SOURCES) > $(SYN_DIR)/dpd_tile_b1.files
	gatesyn $(SYNTH_TCL) dpd_tile $(@D) $(TILE_SDC) $(SYN_DIR)/dpd_tile_b1.files dpd_slice > $(@D)/synth.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# A metal-only change's new logic, written as a module of its own, mapped onto the spare cells' types alone.
# $(1) module file, $(2) output netlist, $(3) the spare plan that names the types
SPARE_SYNTH_TCL := tools/spare_synth.tcl
spare_synth = gatesyn $(SPARE_SYNTH_TCL) $(1) $(2) $(3) > $(2:.v=.log) 2>&1 || { rm -f $(2); tail -n 30 $(2:.v=.log); exit 1; }

$(addprefix $(SLICE_SYNTH_DIR)/,cell_usage.txt units.tsv summary.txt): $(SYNTH_slice) ;
$(addprefix $(TILE_SYNTH_DIR)/,cell_usage.txt units.tsv summary.txt): $(SYNTH_tile) ;

.PHONY: synth-slice synth-tile
synth-slice: $(SYNTH_slice)
synth-tile: $(SYNTH_tile)

# EQUIVALENCE
# The layout flow points EQUIV_NETLIST_slice at its own netlist once the scan chains are stitched. The scan outputs
# are taken off both designs and scan_en is held low, so the proof is of the functional mode.
EQUIV_NETLIST_slice ?= $(SYNTH_slice)
EQUIV_NETLIST_tile ?= $(SYNTH_tile)
EQUIV_WALL_S ?= 1200
EQUIV_slice := $(SYN_DIR)/equiv/dpd_slice/passed
EQUIV_tile := $(SYN_DIR)/equiv/dpd_tile/passed

# $(1) level name, $(2) design file, $(3) sources, $(4) netlist, $(5) stages folder, $(6) extra gatesyn ref words,
# $(7) extra equiv_job.py words
define equiv_recipe
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "gatesyn ref --top $(1) -> $(@D)/in/reference.v"
	@gatesyn ref --top $(1) --remove-port scan_out $(6) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	    --findings $(@D)/in/reference.v.found \
	    -o $(@D)/in/reference.v $(3) > $(@D)/reference.log 2>&1 || { tail -n 30 $(@D)/reference.log; exit 1; }
	@echo "equiv_job.py $(4) -> $(@D)/job.yaml"
	@python3 $(EQUIV_JOB) --design $(2) --netlist $(4) --job $(@D) --stages $(5) --remove-port scan_out \
	    --hold scan_en=0 --wall $(EQUIV_WALL_S) $(7) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))
	@echo "eqcheck --config $(@D)/job.yaml"
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	@grep -m1 'Verdict' $(@D)/run.log
	@touch $@
endef

$(SYN_DIR)/dpd_slice.equiv.sha: content-stamps-always $(EQUIV_NETLIST_slice) $(SYNTH_slice)
	$(call content_stamp,$(EQUIV_JOB) $(SLICE_DESIGN) $(SLICE_SOURCES) $(EQUIV_NETLIST_slice),\
	    '$(GATESYN_VERSION)' '$(EQCHECK_VERSION)' $(EQUIV_WALL_S))

$(SYN_DIR)/dpd_tile.equiv.sha: content-stamps-always $(EQUIV_NETLIST_tile) $(SYNTH_tile)
	$(call content_stamp,$(EQUIV_JOB) $(TILE_DESIGN) $(TILE_SOURCES) $(EQUIV_NETLIST_tile),\
	    '$(GATESYN_VERSION)' '$(EQCHECK_VERSION)' $(EQUIV_WALL_S))

$(EQUIV_slice): $(SYN_DIR)/dpd_slice.equiv.sha $(SYNTH_slice)
	$(call equiv_recipe,dpd_slice,$(SLICE_DESIGN),$(SLICE_SOURCES),$(EQUIV_NETLIST_slice),$(SLICE_SYNTH_DIR)/stages,,)

$(EQUIV_tile): $(SYN_DIR)/dpd_tile.equiv.sha $(SYNTH_tile)
	$(call equiv_recipe,dpd_tile,$(TILE_DESIGN),$(TILE_SOURCES),$(EQUIV_NETLIST_tile),$(TILE_SYNTH_DIR)/stages,\
	    --blackbox dpd_slice,)

.PHONY: equiv-slice equiv-tile
equiv-slice: $(EQUIV_slice)
equiv-tile: $(EQUIV_tile)

# TOOLS PRESENT
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy signoff verilator; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
include tools/sim.mk
include tools/pair.mk

# THE 1.2 GHZ GRADE
# The grade's levels, dpd_slice_1g2 and dpd_tile_1g2, are built by the same rules as the 1.125 GHz levels, in a
# make call of their own that points every level variable at the grade's design files, constraints, flow settings
# and build folders. The grade keeps the 1.125 GHz outlines, so its floorplan sizes are those of the release's
# first synthesis. The tile's patched sources are those of ECO 1.
GRADE := 1g2
GRADE_SLICE := dpd_slice_$(GRADE)
GRADE_TILE := dpd_tile_$(GRADE)
GRADE_SLICE_HOME := build/$(GRADE_SLICE)
GRADE_TILE_HOME := build/$(GRADE_TILE)

GRADE_VARIABLES = SLICE_DESIGN=designs/$(GRADE_SLICE).json SLICE_SDC=constraints/$(GRADE_SLICE).func.sdc \
    SLICE_SYNTH_DIR=$(GRADE_SLICE_HOME)/synth SYNTH_slice=$(GRADE_SLICE_HOME)/synth/netlist.v \
    TILE_DESIGN=designs/$(GRADE_TILE).json TILE_SDC=constraints/$(GRADE_TILE).func.sdc \
    TILE_SYNTH_DIR=$(GRADE_TILE_HOME)/synth SYNTH_tile=$(GRADE_TILE_HOME)/synth/netlist.v \
    SYN_DIR=build/grade_$(GRADE)/syn \
    LAYOUT_SLICE_SDC=constraints/$(GRADE_SLICE).func.sdc LAYOUT_SLICE_HOME=$(GRADE_SLICE_HOME)/layout \
    LAYOUT_CONFIG_dpd_slice=flow/$(GRADE_SLICE)/config.mk \
    LAYOUT_TILE_SDC=constraints/$(GRADE_TILE).func.sdc LAYOUT_TILE_HOME=$(GRADE_TILE_HOME)/layout \
    LAYOUT_CONFIG_dpd_tile=flow/$(GRADE_TILE)/config.mk \
    LAYOUT_SLICE_AREA=$(LAYOUT_SLICE_AREA) LAYOUT_TILE_AREA=$(LAYOUT_TILE_AREA)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

# grade-TARGET runs TARGET of the 1.125 GHz rules on the grade's levels, for example grade-layout-slice-place.
grade-%: layout-sizes eco-source
	$(GRADE_MAKE) $*

# CONSTRAINTS UNDER THE MODULE NAMES
# The project's checks find a level's constraints as MODULE.MODE.sdc in one folder. The grade's folder links each
# name to the grade's file; the scan_en sessions and the slice clock gates' setting serve both grades.
GRADE_CONSTRAINTS := build/grade_$(GRADE)/constraints
GRADE_SDC_LINKS := $(foreach level,dpd_slice dpd_tile,$(foreach mode,func shift,$(GRADE_CONSTRAINTS)/$(level).$(mode).sdc)) \
    $(GRADE_CONSTRAINTS)/dpd_slice.scan_en.sdc $(GRADE_CONSTRAINTS)/dpd_tile.scan_en.sdc \
    $(GRADE_CONSTRAINTS)/dpd_tile.shift_gates.sdc

$(GRADE_CONSTRAINTS)/%.sdc: layout-always
	@mkdir -p $(@D)
	@level=$$(echo $* | cut -d. -f1); rest=$$(echo $* | cut -d. -f2-); \
	source=constraints/$${level}_$(GRADE).$$rest.sdc; [ -f $$source ] || source=constraints/$*.sdc; \
	ln -sfn $(CURDIR)/$$source $@

.PHONY: grade-constraints
grade-constraints: $(GRADE_SDC_LINKS)

# PROJECT CHECKS ON THE GRADE
# The checks of the release, run on the grade's routed levels and sources, each into a folder of its own.
GRADE_BUILD := build/grade_$(GRADE)
GRADE_CHECK_VARIABLES = CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) TARGETS_BUILD=$(GRADE_BUILD)/targets \
    TARGETS_SLICE_LIMITS=signoff/$(GRADE_SLICE).limits.toml TARGETS_TILE_LIMITS=signoff/$(GRADE_TILE).limits.toml \
    FLAT_BUILD=$(GRADE_BUILD)/flat CLOCK_PLAN_BUILD=$(GRADE_BUILD)/clock_plan CHECKS_DIR=$(GRADE_BUILD)/checks \
    CELLS_BUILD=$(GRADE_BUILD)/cells
GRADE_CHECKS := targets-slice targets-tile flat-timing scan-check reset-check clock-plan cell-sources

.PHONY: grade-checks grade-layout
grade-checks: grade-constraints layout-sizes eco-source
	status=0; for check in $(GRADE_CHECKS); do \
	    $(GRADE_MAKE) $(GRADE_CHECK_VARIABLES) $$check || status=1; \
	done; exit $$status

# Both levels of the grade to GDS, with the slice's views.
grade-layout: layout-sizes eco-source
	$(GRADE_MAKE) layout-tile-final

# SIGN-OFF OF THE GRADE
# The sign-off command on both levels of the grade, then the project's checks on them. Each step runs even when an
# earlier one fails. GRADE_SIGNOFF_ARGS=--record writes the grade's figures to runs/signoff.csv; make signoff passes
# its own arguments on.
GRADE_SIGNOFF_ARGS ?=
.PHONY: grade-signoff grade-release
grade-signoff: grade-layout
	status=0; \
	signoff run signoff/$(GRADE_SLICE).toml -j 8 $(GRADE_SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(GRADE_TILE).toml -j 8 $(GRADE_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

grade-release:
	status=0; \
	signoff run signoff/$(GRADE_SLICE).toml -j 8 --release || status=1; \
	signoff run signoff/$(GRADE_TILE).toml -j 8 --release || status=1; \
	exit $$status

# HAND-OFF OF THE GRADE
# The release's hand-off rules on the grade's routed levels, with the grade's constraints and reset bound, into a
# hand-off folder of its own whose level folders carry the module names, as the hand-off checks read them. Each
# level's views are also reached by the grade's level name under the release's hand-off folder. Sign-off's delay
# from a reset pin exceeded the routed session's by up to 13.8 ps at single endpoints of the grade's tile (rst_dsp_n
# in shift mode, run 14), against 3.4 ps at 1.125 GHz, so the grade's reset arcs take a margin of 15 ps.
GRADE_HANDOFF := build/handoff_$(GRADE)
GRADE_SIGNOFF_RUNS ?= build/signoff
GRADE_HANDOFF_VARIABLES = CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) HANDOFF_DIR=$(GRADE_HANDOFF) \
    HANDOFF_WORK=$(GRADE_BUILD)/handoff_work LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
    HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_RUNS)/$(GRADE_TILE)/timing HANDOFF_RESET_BOUND=833.3 \
    HANDOFF_RESET_MARGIN=15

.PHONY: grade-handoff
grade-handoff: grade-constraints layout-sizes eco-source
	$(GRADE_MAKE) $(GRADE_HANDOFF_VARIABLES) handoff-slice handoff-tile
	@mkdir -p $(HANDOFF_DIR)
	ln -sfn $(CURDIR)/$(GRADE_HANDOFF)/dpd_slice $(HANDOFF_DIR)/$(GRADE_SLICE)
	ln -sfn $(CURDIR)/$(GRADE_HANDOFF)/dpd_tile $(HANDOFF_DIR)/$(GRADE_TILE)

# RELEASE FIGURES OF THE GRADE
# Workload power at each corner on the grade's clocks, and the grade's hand-off Liberty against its routed levels
# and sign-off runs, pin by pin, as for the release. The grade's written reasons carry its own bounds.
GRADE_SLICE_RESULTS = $(GRADE_SLICE_HOME)/layout/results/asap7/dpd_slice/base
GRADE_TILE_RESULTS = $(GRADE_TILE_HOME)/layout/results/asap7/dpd_tile/base
GRADE_RELEASE_FILES = --platform $(ASAP7_DIR) --slice-results $(GRADE_SLICE_RESULTS) \
    --tile-results $(GRADE_TILE_RESULTS) --signoff-runs $(GRADE_SIGNOFF_RUNS) --slice-run $(GRADE_SLICE) \
    --tile-run $(GRADE_TILE) --timeout $(RELEASE_TIMEOUT)

.PHONY: grade-power-corners grade-liberty-ports
grade-power-corners: eco-source
	python3 scripts/power_corners.py --timer $(POWER_TIMER) --simulator '$(SIM_VERILATE)' --bench-root $(ECO_SRC) \
	    --workload tests/cases/grade_$(GRADE)/workload --period 0.8333 --sdc constraints/$(GRADE_TILE).func.sdc \
	    --limits signoff/$(GRADE_SLICE).limits.toml signoff/$(GRADE_TILE).limits.toml \
	    --tile-toml signoff/$(GRADE_TILE).toml $(GRADE_RELEASE_FILES) --threads $(RELEASE_THREADS) \
	    --jobs $(RELEASE_JOBS) --reasons scripts/release_reasons_$(GRADE).toml --build $(GRADE_BUILD)/release

grade-liberty-ports:
	python3 scripts/liberty_ports.py --timer $(PORTS_TIMER) --handoff $(GRADE_HANDOFF) $(GRADE_RELEASE_FILES) \
	    --threads $(PORTS_THREADS) --jobs $(PORTS_JOBS) --scan-en-sdc '$(PORTS_SCAN_EN_SDC)' \
	    --shift-gates $(PORTS_SHIFT_GATES) --reasons scripts/release_reasons_$(GRADE).toml --build $(GRADE_BUILD)/release

# PICTURE OF THE GRADE
.PHONY: grade-picture
grade-picture: layout-sizes eco-source
	$(GRADE_MAKE) PICTURE_DIR=$(GRADE_BUILD)/pictures LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
	    picture-tile
	cp $(GRADE_BUILD)/pictures/dpd_tile.png doc/$(GRADE_TILE).png

# EARLY SIGN-OFF OF THE GRADE
# Each level's synthesized netlist, as CI checks the release's tile; the reports go to a folder of their own.
.PHONY: grade-signoff-early
grade-signoff-early: layout-sizes eco-source
	$(GRADE_MAKE) synth-slice synth-tile
	signoff run signoff/$(GRADE_SLICE).toml --early $(GRADE_SLICE_HOME)/synth/netlist.v --out $(GRADE_BUILD)/early/$(GRADE_SLICE)
	signoff run signoff/$(GRADE_TILE).toml --early $(GRADE_TILE_HOME)/synth/netlist.v --out $(GRADE_BUILD)/early/$(GRADE_TILE)

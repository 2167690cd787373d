# HAND-OFF OF REVISION C0
# C0's slice and tile views are written by the release's hand-off rules from an extraction of their own, with the
# kit's rules and via resistances as sign-off extracts them, and that SPEF is handed over. Each hand-off SDC then
# gives the early and late clock arrival at the register that sign-off counts each budget from. Included by the top
# Makefile after C0's include.

C0_HANDOFF := build/handoff_c0
C0_HANDOFF_WORK := $(C0_HOME)/handoff_work

# CONSTRAINTS
# Every file that the hand-off reads under the release's names, C0's own where it has one: the shift constraints
# of both levels, beside the scan_en constraints and the clock-gate settings of their shift sessions.
C0_HANDOFF_CONSTRAINTS := $(C0_HANDOFF_WORK)/constraints
C0_HANDOFF_SDC_LINKS := $(foreach level,dpd_slice dpd_tile,$(foreach mode,func shift scan_en,\
    $(C0_HANDOFF_CONSTRAINTS)/$(level).$(mode).sdc)) $(foreach level,dpd_slice dpd_tile,\
    $(C0_HANDOFF_CONSTRAINTS)/$(level).shift_gates.sdc)

$(C0_HANDOFF_CONSTRAINTS)/%.sdc: layout-always
	@mkdir -p $(@D)
	@level=$$(echo $* | cut -d. -f1); rest=$$(echo $* | cut -d. -f2-); \
	source=constraints/$${level}_c0.$$rest.sdc; [ -f $$source ] || source=constraints/$*.sdc; \
	ln -sfn $(CURDIR)/$$source $@

.PHONY: c0-handoff-constraints
c0-handoff-constraints: $(C0_HANDOFF_SDC_LINKS)

# EXTRACTION
# The router's extraction of a routed level, which the flow writes as 6_final.spef, takes the same rules and via
# resistances as sign-off's. On B1's tile sign-off's extractor gave 28 % less grounded and 27 % more coupling
# capacitance and 1.3 % more resistance, and a reset path 18 ps more delay, so the views take sign-off's extractor.
HANDOFF_EXTRACTOR ?= openroad
HANDOFF_VIA_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
HANDOFF_CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL SRAM,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef)

# $(1) routed DEF, $(2) further LEFs, $(3) SPEF
define handoff_extract
	@mkdir -p $(dir $(3))
	SPEF_LEFS='$(HANDOFF_CELL_LEFS) $(2)' SPEF_DEF=$(1) SPEF_VIA_OHMS='$(HANDOFF_VIA_OHMS)' \
	    SPEF_RULES=$(ASAP7_DIR)/rcx_patterns.rules SPEF_OUT=$(3) \
	    $(HANDOFF_EXTRACTOR) -no_splash -no_init -threads 4 -exit scripts/handoff_spef.tcl > $(3).log 2>&1 \
	    || { tail -n 20 $(3).log; exit 1; }
	@grep -q '^spef: .* extracted to ' $(3).log || { tail -n 20 $(3).log; exit 1; }
endef

C0_SLICE_SPEF = $(C0_HANDOFF_WORK)/spef/dpd_slice.spef
C0_TILE_SPEF = $(C0_HANDOFF_WORK)/spef/dpd_tile.spef

$(C0_SLICE_SPEF): $(C0_SLICE_RESULTS)/6_final.def scripts/handoff_spef.tcl
	$(call handoff_extract,$<,,$@)

$(C0_TILE_SPEF): $(C0_TILE_RESULTS)/6_final.def $(C0_SLICE_LEF) scripts/handoff_spef.tcl
	$(call handoff_extract,$<,$(C0_SLICE_LEF),$@)

# REFERENCE ARRIVALS
# $(1) level, $(2) routed results, $(3) SPEF, $(4) sign-off run, $(5) hand-off folder, $(6) work folder, $(7) further
# arguments, $(8) folder of the sign-off runs (C0's if empty)
handoff_arrivals = python3 scripts/handoff_arrivals.py --level $(1) --platform $(ASAP7_DIR) --netlist $(2)/6_final.v \
    --spef $(3) --signoff $(or $(8),$(C0_SIGNOFF_RUNS))/$(4)/timing --sdc-dir $(6)/sdc --out $(5)/$(1) \
    --work $(6)/arrivals $(7)

# VIEWS
# The release's rules with the slice's views written aside from those that the tile was built with, which the tile's
# sessions still read, as sign-off does. On B1 with sign-off's extraction the routed session's delay from a reset
# pin came within 0.1 ps of sign-off's at every endpoint (17.9 ps short with the router's, at
# u_summer/con_sync_reg[3] in shift mode at TT, 11.6 ps of it on the wires of net2449 and net2028, whose far sinks
# get more of the capacitance), so C0's reset arcs keep the release's 5 ps margin.
C0_HANDOFF_RESET_MARGIN ?= 5
# $(1) hand-off folder, $(2) work folder, $(3) slice SPEF, $(4) tile SPEF
c0_handoff_variables = HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) HANDOFF_RESET_MARGIN=$(C0_HANDOFF_RESET_MARGIN) \
    HANDOFF_SLICE_VIEWS_RULE=layout-slice-handoff-views HANDOFF_SLICE_VIEWS=$(2)/dpd_slice/views \
    LAYOUT_SLICE_VIEW_SPEF=$(3) LAYOUT_TILE_VIEW_SPEF=$(4) HANDOFF_SPEF_dpd_slice=$(3) HANDOFF_SPEF_dpd_tile=$(4)

# HOLD MARGINS
# The views are timed with no driver on the clock pins, and their tables give the tree's delay to some port
# registers a few ps shorter than the routed tile with the SDC's driver, so those hold arcs come out optimistic:
# by up to 5.7 ps at ch_data[2] and 5.4 ps at rx_in[73] at SS, and 7.8 ps at scan_en, whose worst hold end is a
# converter FIFO word behind u_gate_fifo_word_3. The slice's scan_en hold arc, whose worst end is the clock-gating
# check at the test enable of u_store/u_gate_shadow_coef_2, is up to 8.5 ps optimistic against the routed slice.
# Every hold arc of these pins is raised by its margin (ps), so that none is optimistic. The release's hand-off
# rules take no option for it, so the views read the margins from HANDOFF_HOLD_MARGINS, each as LEVEL:PIN=PS.
C0_HANDOFF_TILE_HOLD_MARGINS ?= ch_*=3 rx_in*=3 scan_in*=3 scan_en=5
C0_HANDOFF_SLICE_HOLD_MARGINS ?= scan_en=9

C0_HANDOFF_VARIABLES = $(call c0_handoff_variables,$(C0_HANDOFF),$(C0_HANDOFF_WORK),$(C0_SLICE_SPEF),$(C0_TILE_SPEF)) \
    CONSTRAINTS_DIR=$(C0_HANDOFF_CONSTRAINTS) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
    HANDOFF_SIGNOFF=$(C0_SIGNOFF_RUNS)/$(C0_TILE)/timing

.PHONY: c0-handoff
c0-handoff: export HANDOFF_HOLD_MARGINS = $(addprefix dpd_tile:,$(C0_HANDOFF_TILE_HOLD_MARGINS)) \
    $(addprefix dpd_slice:,$(C0_HANDOFF_SLICE_HOLD_MARGINS))
c0-handoff: c0-handoff-constraints layout-sizes c0-source $(C0_SLICE_SPEF) $(C0_TILE_SPEF)
	$(C0_MAKE) $(C0_HANDOFF_VARIABLES) handoff-slice handoff-tile
	$(call handoff_arrivals,dpd_slice,$(C0_SLICE_RESULTS),$(C0_SLICE_SPEF),$(C0_SLICE),$(C0_HANDOFF),$(C0_HANDOFF_WORK))
	$(call handoff_arrivals,dpd_tile,$(C0_TILE_RESULTS),$(C0_TILE_SPEF),$(C0_TILE),$(C0_HANDOFF),$(C0_HANDOFF_WORK),\
	    --slice-views $(C0_SLICE_HOME)/layout/views --shift-gates $(C0_HANDOFF_CONSTRAINTS)/dpd_tile.shift_gates.sdc)
	@mkdir -p $(HANDOFF_DIR)
	ln -sfn $(CURDIR)/$(C0_HANDOFF)/dpd_slice $(HANDOFF_DIR)/$(C0_SLICE)
	ln -sfn $(CURDIR)/$(C0_HANDOFF)/dpd_tile $(HANDOFF_DIR)/$(C0_TILE)

# TRIAL ON REVISION B1
# C0's hand-off rules on B1's tile and B0's slice, into C0_TRIAL. The layout targets of the released levels are
# taken as they stand (make -o), so that no stamp or copy of theirs is renewed.
C0_TRIAL ?= $(C0_HOME)/handoff_trial
C0_TRIAL_SLICE_SPEF = $(C0_TRIAL)/work/spef/dpd_slice.spef
C0_TRIAL_TILE_SPEF = $(C0_TRIAL)/work/spef/dpd_tile.spef

.PHONY: c0-handoff-trial
c0-handoff-trial:
	$(call handoff_extract,$(B0_SLICE_RESULTS)/6_final.def,,$(C0_TRIAL_SLICE_SPEF))
	$(call handoff_extract,$(ECO2_RESULTS)/6_final.def,$(B0_SLICE_LEF),$(C0_TRIAL_TILE_SPEF))
	$(B0_MAKE) $(filter-out HANDOFF_DIR=% HANDOFF_WORK=% HANDOFF_RESET_MARGIN=%,$(B1_HANDOFF_VARIABLES)) \
	    $(call c0_handoff_variables,$(C0_TRIAL)/handoff,$(C0_TRIAL)/work,$(C0_TRIAL_SLICE_SPEF),$(C0_TRIAL_TILE_SPEF)) \
	    -o layout-slice-final -o layout-tile-final -o layout-spare-eco -o layout-slice-views handoff-slice handoff-tile
	$(call handoff_arrivals,dpd_slice,$(B0_SLICE_RESULTS),$(C0_TRIAL_SLICE_SPEF),$(B0_SLICE),$(C0_TRIAL)/handoff,\
	    $(C0_TRIAL)/work)
	$(call handoff_arrivals,dpd_tile,$(ECO2_RESULTS),$(C0_TRIAL_TILE_SPEF),$(ECO2_NAME),$(C0_TRIAL)/handoff,\
	    $(C0_TRIAL)/work,--slice-views $(B0_SLICE_HOME)/layout/views --shift-gates constraints/dpd_tile.shift_gates.sdc)

# RELEASE FIGURES OF C0
# Workload power at each corner on C0's bench, and C0's hand-off Liberty against its routed levels, with the SPEF
# handed over, and its sign-off runs. No reason may cover an optimistic difference, so every pin that is optimistic
# by more than 5 ps in any mode or corner fails.
C0_RELEASE_FILES = --platform $(ASAP7_DIR) --slice-results $(C0_SLICE_RESULTS) --tile-results $(C0_TILE_RESULTS) \
    --signoff-runs $(C0_SIGNOFF_RUNS) --slice-run $(C0_SLICE) --tile-run $(C0_TILE) --timeout $(RELEASE_TIMEOUT)
# $(1) hand-off folder, $(2) constraints folder, $(3) slice SPEF, $(4) tile SPEF, $(5) reasons (C0's if empty)
c0_ports_arguments = --timer $(PORTS_TIMER) --handoff $(1) --slice-spef $(3) --tile-spef $(4) \
    --threads $(PORTS_THREADS) --jobs $(PORTS_JOBS) --scan-en-sdc '$(2)/{level}.scan_en.sdc' \
    --shift-gates $(2)/dpd_tile.shift_gates.sdc --reasons $(or $(5),scripts/release_reasons_c0.toml) --pessimistic-only

.PHONY: c0-power-corners c0-liberty-ports c0-liberty-ports-trial c0-ports-reasons-case
c0-power-corners: c0-source
	python3 scripts/power_corners.py --timer $(POWER_TIMER) --simulator '$(SIM_VERILATE)' --bench-root $(C0_SRC) \
	    --tile-toml signoff/$(C0_TILE).toml $(C0_RELEASE_FILES) --threads $(RELEASE_THREADS) \
	    --jobs $(RELEASE_JOBS) --build $(C0_HOME)/release

c0-liberty-ports: c0-handoff-constraints
	python3 scripts/liberty_ports.py $(C0_RELEASE_FILES) \
	    $(call c0_ports_arguments,$(C0_HANDOFF),$(C0_HANDOFF_CONSTRAINTS),$(C0_SLICE_SPEF),$(C0_TILE_SPEF)) \
	    --slice-shift-gates $(C0_HANDOFF_CONSTRAINTS)/dpd_slice.shift_gates.sdc --build $(C0_HOME)/release

c0-liberty-ports-trial:
	python3 scripts/liberty_ports.py $(B1_RELEASE_FILES) \
	    $(call c0_ports_arguments,$(C0_TRIAL)/handoff,constraints,$(C0_TRIAL_SLICE_SPEF),$(C0_TRIAL_TILE_SPEF)) \
	    --build $(C0_TRIAL)/release

# The case gives the comparison a reasons file with B1's optimistic reasons, which must be refused before any session.
c0-ports-reasons-case:
	@mkdir -p $(C0_HOME)/cases
	@if python3 scripts/liberty_ports.py $(B1_RELEASE_FILES) \
	    $(call c0_ports_arguments,$(C0_HANDOFF),constraints,$(C0_SLICE_SPEF),$(C0_TILE_SPEF)) \
	    --reasons scripts/release_reasons_b1.toml --build $(C0_HOME)/cases/optimistic_reason \
	    > $(C0_HOME)/cases/optimistic_reason.log 2>&1; then \
	    echo "case optimistic_reason: the comparison took a reason for optimistic differences"; exit 1; fi
	@grep -E "^liberty ports: FAIL: .*release_reasons_b1.toml: reason 'clock latency' covers optimistic differences" \
	    $(C0_HOME)/cases/optimistic_reason.log || \
	    { echo "case optimistic_reason: the failure was not the optimistic reason"; \
	      cat $(C0_HOME)/cases/optimistic_reason.log; exit 1; }

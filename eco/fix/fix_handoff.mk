# HAND-OFF OF RELEASES 1.2.1 TO 1.5.1
# Each release's views are written by C0's hand-off rules on its own routed levels, with the constraints, reset
# bound and reset margin of the levels that it fixes. The views of releases 1.2 to 1.4 were written from the
# router's extraction, which left them up to 19 ps optimistic at the ports, so every release takes C0's extraction
# and the reference arrivals of its own sign-off runs, and none may be optimistic by more than 5 ps. Included by the
# top Makefile after eco/fix/fix.mk.

FIX_SIGNOFF_RUNS ?= build/signoff
FIX_HANDOFF_THREADS ?= 4
FIX_HANDOFF_SDCS := dpd_slice.func.sdc dpd_slice.shift.sdc dpd_slice.scan_en.sdc dpd_tile.func.sdc \
    dpd_tile.shift.sdc dpd_tile.scan_en.sdc dpd_tile.shift_gates.sdc

# The routed levels are taken as they stand (make -o), so that the hand-off renews no layout stamp and no view that
# the tile was built with.
FIX_KEEP_LAYOUTS := -o layout-slice-final -o layout-slice-views -o layout-tile-final

# RELEASED SETTINGS
# A constraint file of the released levels carries their suffix where it differs from the 1.125 GHz file. The
# grade's reset arcs are bounded by its period, and the grade's and B1's tiles kept reset margins of 15 and 20 ps.
FIX_SDC_SUFFIX_121 :=
FIX_SDC_SUFFIX_131 := _1g2
FIX_SDC_SUFFIX_141 :=
FIX_SDC_SUFFIX_151 := _c0
FIX_RESET_BOUND_121 := 888.9
FIX_RESET_BOUND_131 := 833.3
FIX_RESET_BOUND_141 := 888.9
FIX_RESET_BOUND_151 := 888.9
FIX_RESET_MARGIN_121 := 5
FIX_RESET_MARGIN_131 := 15
FIX_RESET_MARGIN_141 := 20
FIX_RESET_MARGIN_151 := 5

# Release 1.5.1's slice gates its clocks as C0's does, and its shift sessions read C0's gate settings.
FIX_EXTRA_SDCS_151 := dpd_slice.shift_gates.sdc
FIX_PORTS_OPTIONS_151 = --slice-shift-gates $(FIX_151_SDC)/dpd_slice.shift_gates.sdc

# The grade's workload runs at its own period, from the run folders of release 1.3.1.
FIX_POWER_OPTIONS_131 = --workload $(FIX_GRADE_CASES)/workload --period $(GRADE_PERIOD_NS) \
    --sdc constraints/$(GRADE_TILE).func.sdc --limits signoff/$(GRADE_SLICE).limits.toml \
    signoff/$(GRADE_TILE).limits.toml

# HOLD MARGINS
# Release 1.2.1's tile has ten inputs whose nets run 11.4 to 22.1 fF from the pin to the input buffer (scan_in[0]
# 1.2 fF), which the views carry as pin capacitance. The hold arcs of eight of them come out optimistic at SS or TT
# against the sign-off report: scan_in[15] by 8.4 ps, scan_in[11] 7.5, scan_in[12] 7.0, ahb_haddr[5] and scan_in[14]
# 6.2, ahb_haddr[0] 6.0, ahb_haddr[6] 5.8 and rx_in[15] 5.2 ps.
FIX_121_TILE_HOLD_MARGINS ?= ahb_haddr[0]=2 ahb_haddr[5]=2 ahb_haddr[6]=1 rx_in[15]=1 scan_in[11]=3 scan_in[12]=3 \
    scan_in[14]=2 scan_in[15]=4
FIX_121_SLICE_HOLD_MARGINS ?=
# The grade's tile of release 1.3.1 has 26 inputs whose nets run 10.6 to 27.4 fF from the pin to the input buffer
# (rx_in[0] 3.6 fF). The hold arcs of 25 of them come out optimistic at SS or TT against the sign-off report:
# scan_in[11] by 12.9 ps, rx_in[203] 12.7, scan_in[12] 9.6, rx_in[202] 8.3, rx_in[256] 7.5, scan_in[13] 7.0 and the
# others 5.1 to 6.8 ps. Each takes what brings it within 5 ps, which leaves no hold arc more than 1 ps pessimistic.
FIX_131_TILE_HOLD_MARGINS ?= rx_in[12]=2 rx_in[13]=1 rx_in[23]=1 rx_in[30]=1 rx_in[35]=1 rx_in[123]=1 rx_in[124]=2 \
    rx_in[176]=2 rx_in[177]=2 rx_in[181]=1 rx_in[185]=1 rx_in[193]=1 rx_in[194]=2 rx_in[199]=1 rx_in[202]=4 \
    rx_in[203]=8 rx_in[209]=1 rx_in[256]=3 scan_in[11]=8 scan_in[12]=5 scan_in[13]=3 scan_in[16]=1 scan_in[17]=2 \
    scan_in[18]=1 ch_sync=2
FIX_131_SLICE_HOLD_MARGINS ?=
# Release 1.4.1's tile has eleven inputs whose nets run 11.0 to 22.4 fF from the pin to the input buffer (scan_in[0]
# 1.7 fF). The hold arcs of eight of them come out optimistic at SS or TT against the sign-off report: scan_in[12]
# by 11.8 ps, scan_in[11] 8.9, scan_in[14] 7.8, rx_in[23] 7.8, rx_in[149] 6.0 and rx_in[14], rx_in[138] and rx_in[10]
# 5.3 to 5.6 ps.
FIX_141_TILE_HOLD_MARGINS ?= rx_in[10]=1 rx_in[14]=1 rx_in[23]=3 rx_in[138]=1 rx_in[149]=2 scan_in[11]=4 \
    scan_in[12]=7 scan_in[14]=3
FIX_141_SLICE_HOLD_MARGINS ?=
# Release 1.5.1's tile keeps C0's pins, and the router put the input buffers of six of them far from the pin. The
# views carry those nets as pin capacitance, so their hold arcs come out optimistic: ch_sync by 7.6 ps (21.8 fF at
# the pin), rx_in[187] 6.0, rx_in[198] 5.8, rx_in[86] 5.5, ahb_haddr[7] 5.1 ps and rx_in[134] just over 5 ps, each
# at SS or TT against the sign-off report. The slice's scan_en hold arc is 7.0 ps optimistic at SS against the
# routed slice.
FIX_151_TILE_HOLD_MARGINS ?= ch_sync=3 rx_in[187]=2 rx_in[198]=1 rx_in[86]=1 rx_in[134]=1 ahb_haddr[7]=1
FIX_151_SLICE_HOLD_MARGINS ?= scan_en=3

# RULES OF EACH RELEASE
# $(1) release
define fix_handoff
FIX_$(1)_HANDOFF := build/handoff_$(1)
FIX_$(1)_WORK := $(FIX_HOME)/$(1)/handoff
FIX_$(1)_SDC := $(FIX_HOME)/$(1)/handoff/constraints
FIX_$(1)_SLICE_SPEF := $(FIX_HOME)/$(1)/handoff/spef/dpd_slice.spef
FIX_$(1)_TILE_SPEF := $(FIX_HOME)/$(1)/handoff/spef/dpd_tile.spef
FIX_$(1)_RELEASE := $(FIX_HOME)/$(1)/release
FIX_$(1)_REASONS := scripts/release_reasons_$(1).toml

# Constraints
.PHONY: fix-$(1)-handoff-constraints
fix-$(1)-handoff-constraints:
	@mkdir -p $$(FIX_$(1)_SDC)
	@for name in $(FIX_HANDOFF_SDCS) $(FIX_EXTRA_SDCS_$(1)); do \
	    level=$$$${name%%.*}; source=constraints/$$$${level}$(FIX_SDC_SUFFIX_$(1)).$$$${name#*.}; \
	    [ -f $$$$source ] || source=constraints/$$$$name; \
	    [ -f $$$$source ] || { echo "fix-$(1)-handoff-constraints: no file for $$$$name"; exit 1; }; \
	    ln -sfn $$(CURDIR)/$$$$source $$(FIX_$(1)_SDC)/$$$$name; \
	done

# Extraction
$$(FIX_$(1)_SLICE_SPEF): $(call fix_slice_results,$(1))/6_final.def scripts/handoff_spef.tcl
	$$(call handoff_extract,$$<,,$$@)

$$(FIX_$(1)_TILE_SPEF): $(call fix_tile_results,$(1))/6_final.def $(call fix_slice_lef,$(1)) scripts/handoff_spef.tcl
	$$(call handoff_extract,$$<,$(call fix_slice_lef,$(1)),$$@)

# Views
FIX_$(1)_C0_VARIABLES = \
    $$(call c0_handoff_variables,$$(FIX_$(1)_HANDOFF),$$(FIX_$(1)_WORK),$$(FIX_$(1)_SLICE_SPEF),$$(FIX_$(1)_TILE_SPEF))
FIX_$(1)_HANDOFF_VARIABLES = $$(filter-out HANDOFF_RESET_MARGIN=%,$$(FIX_$(1)_C0_VARIABLES)) \
    HANDOFF_RESET_MARGIN=$(FIX_RESET_MARGIN_$(1)) HANDOFF_RESET_BOUND=$(FIX_RESET_BOUND_$(1)) \
    CONSTRAINTS_DIR=$$(FIX_$(1)_SDC) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
    HANDOFF_SIGNOFF=$$(FIX_SIGNOFF_RUNS)/dpd_tile_$(1)/timing LAYOUT_THREADS=$$(FIX_HANDOFF_THREADS)

# $$(1) level, $$(2) routed results, $$(3) SPEF, $$(4) further arguments
fix_$(1)_arrivals = $$(call handoff_arrivals,$$(1),$$(2),$$(3),$$(1)_$(1),$$(FIX_$(1)_HANDOFF),$$(FIX_$(1)_WORK),\
    $$(4),$(FIX_SIGNOFF_RUNS))

.PHONY: fix-$(1)-handoff
fix-$(1)-handoff: export HANDOFF_HOLD_MARGINS = $$(addprefix dpd_tile:,$$(FIX_$(1)_TILE_HOLD_MARGINS)) \
    $$(addprefix dpd_slice:,$$(FIX_$(1)_SLICE_HOLD_MARGINS))
fix-$(1)-handoff: fix-$(1)-handoff-constraints $$(FIX_$(1)_SLICE_SPEF) $$(FIX_$(1)_TILE_SPEF)
	$$(FIX_$(1)_MAKE) $$(FIX_$(1)_HANDOFF_VARIABLES) $$(FIX_KEEP_LAYOUTS) handoff-slice handoff-tile
	$$(call fix_$(1)_arrivals,dpd_slice,$(call fix_slice_results,$(1)),$$(FIX_$(1)_SLICE_SPEF),)
	$$(call fix_$(1)_arrivals,dpd_tile,$(call fix_tile_results,$(1)),$$(FIX_$(1)_TILE_SPEF),\
	    --slice-views build/dpd_slice_$(1)/layout/views --shift-gates $$(FIX_$(1)_SDC)/dpd_tile.shift_gates.sdc)

# Release figures
FIX_$(1)_RELEASE_FILES = --platform $$(ASAP7_DIR) --slice-results $(call fix_slice_results,$(1)) \
    --tile-results $(call fix_tile_results,$(1)) --signoff-runs $$(FIX_SIGNOFF_RUNS) --slice-run dpd_slice_$(1) \
    --tile-run dpd_tile_$(1) --timeout $$(RELEASE_TIMEOUT)

.PHONY: fix-$(1)-liberty-ports fix-$(1)-power-corners fix-$(1)-pair
fix-$(1)-liberty-ports: fix-$(1)-handoff-constraints
	python3 scripts/liberty_ports.py $$(FIX_$(1)_RELEASE_FILES) \
	    $$(call c0_ports_arguments,$$(FIX_$(1)_HANDOFF),$$(FIX_$(1)_SDC),$$(FIX_$(1)_SLICE_SPEF),$$(FIX_$(1)_TILE_SPEF),\
	    $$(FIX_$(1)_REASONS)) $$(FIX_PORTS_OPTIONS_$(1)) --build $$(FIX_$(1)_RELEASE)

fix-$(1)-power-corners: fix-$(FIX_COPY_$(1))-source
	python3 scripts/power_corners.py --timer $$(POWER_TIMER) --simulator '$$(SIM_VERILATE)' \
	    --bench-root $$(FIX_$(FIX_COPY_$(1))_SRC) --tile-toml signoff/dpd_tile_$(1).toml $$(FIX_$(1)_RELEASE_FILES) \
	    $$(FIX_POWER_OPTIONS_$(1)) --reasons $$(FIX_$(1)_REASONS) --threads $$(RELEASE_THREADS) \
	    --jobs $$(RELEASE_JOBS) --build $$(FIX_$(1)_RELEASE)

fix-$(1)-pair:
	$$(MAKE) --no-print-directory PAIR_DIR=$(FIX_HOME)/$(1)/pair HANDOFF_DIR=$$(FIX_$(1)_HANDOFF) pair-r0 pair-mx
endef
$(foreach release,$(FIX_RELEASES),$(eval $(call fix_handoff,$(release))))

# ALL RELEASES
# Every step of every release runs even when an earlier one fails, and the target fails if any did.
FIX_HANDOFF_STEPS := handoff liberty-ports power-corners pair

.PHONY: fix-handoff
fix-handoff:
	status=0; for release in $(FIX_RELEASES); do \
	    for step in $(FIX_HANDOFF_STEPS); do $(MAKE) --no-print-directory fix-$$release-$$step || status=1; done; \
	done; exit $$status

# CASES
# The hand-off's own cases on release 1.2.1's views, written again with its margins into a folder of their own,
# which the cases change: a LEF without one pin, a shift view without
# the arcs of one pin and a reset slack past the margin each fail. The port comparison refuses a reasons file that
# covers optimistic differences before any session, and the trial's cases run at release 1.2.1's pitch.
.PHONY: fix-handoff-cases fix-121-handoff-cases fix-121-ports-reasons-case
fix-handoff-cases:
	status=0; \
	$(MAKE) --no-print-directory fix-121-handoff-cases || status=1; \
	$(MAKE) --no-print-directory fix-121-ports-reasons-case || status=1; \
	$(MAKE) --no-print-directory PAIR_DIR=$(FIX_HOME)/121/pair HANDOFF_DIR=$(FIX_121_HANDOFF) pair-cases || status=1; \
	exit $$status

fix-121-handoff-cases: export HANDOFF_HOLD_MARGINS = $(addprefix dpd_tile:,$(FIX_121_TILE_HOLD_MARGINS))
fix-121-handoff-cases: fix-121-handoff-constraints $(FIX_121_SLICE_SPEF) $(FIX_121_TILE_SPEF)
	$(FIX_121_MAKE) $(FIX_121_HANDOFF_VARIABLES) HANDOFF_DIR=$(FIX_HOME)/121/cases/handoff $(FIX_KEEP_LAYOUTS) \
	    handoff-cases

fix-121-ports-reasons-case: fix-121-handoff-constraints
	@mkdir -p $(FIX_HOME)/121/cases
	@if python3 scripts/liberty_ports.py $(FIX_121_RELEASE_FILES) \
	    $(call c0_ports_arguments,$(FIX_121_HANDOFF),$(FIX_121_SDC),$(FIX_121_SLICE_SPEF),$(FIX_121_TILE_SPEF),\
	    scripts/release_reasons_b1.toml) --build $(FIX_HOME)/121/cases/optimistic_reason \
	    > $(FIX_HOME)/121/cases/optimistic_reason.log 2>&1; then \
	    echo "case optimistic_reason: the comparison took a reason for optimistic differences"; exit 1; fi
	@grep -E "^liberty ports: FAIL: .*release_reasons_b1.toml: reason 'clock latency' covers optimistic differences" \
	    $(FIX_HOME)/121/cases/optimistic_reason.log || \
	    { echo "case optimistic_reason: the failure was not the optimistic reason"; \
	      cat $(FIX_HOME)/121/cases/optimistic_reason.log; exit 1; }

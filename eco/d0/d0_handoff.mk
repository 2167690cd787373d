# HAND-OFF OF REVISION D0
# D0's slice and tile views are written by C0's hand-off rules, from an extraction with sign-off's rules and via
# resistances, and each hand-off SDC gets the reference arrivals of D0's own sign-off runs. D0 is timed by C0's
# constraints, so its sessions read C0's constraint links. Included by the top Makefile after D0's include.

D0_HANDOFF := build/handoff_d0

# EXTRACTION
D0_SLICE_SPEF = $(D0_HANDOFF_WORK)/spef/dpd_slice.spef
D0_TILE_SPEF = $(D0_HANDOFF_WORK)/spef/dpd_tile.spef

$(D0_SLICE_SPEF): $(D0_SLICE_RESULTS)/6_final.def scripts/handoff_spef.tcl
	$(call handoff_extract,$<,,$@)

$(D0_TILE_SPEF): $(D0_TILE_RESULTS)/6_final.def $(D0_SLICE_LEF) scripts/handoff_spef.tcl
	$(call handoff_extract,$<,$(D0_SLICE_LEF),$@)

# HOLD MARGINS
# With the pin maps scaled to D0's edges, some tile inputs have long nets from the pin to their first cell, which the
# views carry as pin capacitance, and the views make their hold path faster than the routed tile. On the mended tile
# (run 26) without margins rx_in[256] is 12.6 ps optimistic at SS, rx_in[255] 11.5 ps, rx_in[201] 6.9 ps, rx_in[200]
# 6.6 ps and rx_in[94] 5.2 ps at TT; they take 9, 8, 3, 3 and 2 ps, which leaves each within 5 ps on both sides at
# every corner. The tile's scan_en takes 3 ps, since the views are timed with no driver on the clock pins (6.4 ps
# without). The slice's scan_en arc is 9.2 ps optimistic at SS and takes 7 ps. Two patterns that match one pin would
# not add up, so the pins are listed singly.
D0_HANDOFF_TILE_HOLD_MARGINS ?= rx_in[256]=9 rx_in[255]=8 rx_in[201]=3 rx_in[200]=3 rx_in[94]=2 scan_en=3
D0_HANDOFF_SLICE_HOLD_MARGINS ?= scan_en=7

# VIEWS
D0_HANDOFF_VARIABLES = $(call c0_handoff_variables,$(D0_HANDOFF),$(D0_HANDOFF_WORK),$(D0_SLICE_SPEF),$(D0_TILE_SPEF)) \
    CONSTRAINTS_DIR=$(C0_HANDOFF_CONSTRAINTS) LAYOUT_TILE_ROUTED=layout-tile-final LAYOUT_ECO_VARIANT=base \
    HANDOFF_SIGNOFF=$(D0_SIGNOFF_RUNS)/$(D0_TILE)/timing

.PHONY: d0-handoff
d0-handoff: export HANDOFF_HOLD_MARGINS = $(addprefix dpd_tile:,$(D0_HANDOFF_TILE_HOLD_MARGINS)) \
    $(addprefix dpd_slice:,$(D0_HANDOFF_SLICE_HOLD_MARGINS))
d0-handoff: c0-handoff-constraints d0-source $(D0_SLICE_SPEF) $(D0_TILE_SPEF)
	$(D0_MAKE) $(D0_HANDOFF_VARIABLES) handoff-slice handoff-tile
	$(call handoff_arrivals,dpd_slice,$(D0_SLICE_RESULTS),$(D0_SLICE_SPEF),$(D0_SLICE),$(D0_HANDOFF),$(D0_HANDOFF_WORK),,\
	    $(D0_SIGNOFF_RUNS))
	$(call handoff_arrivals,dpd_tile,$(D0_TILE_RESULTS),$(D0_TILE_SPEF),$(D0_TILE),$(D0_HANDOFF),$(D0_HANDOFF_WORK),\
	    --slice-views $(D0_SLICE_HOME)/layout/views --shift-gates $(C0_HANDOFF_CONSTRAINTS)/dpd_tile.shift_gates.sdc,\
	    $(D0_SIGNOFF_RUNS))
	@mkdir -p $(HANDOFF_DIR)
	ln -sfn $(CURDIR)/$(D0_HANDOFF)/dpd_slice $(HANDOFF_DIR)/$(D0_SLICE)
	ln -sfn $(CURDIR)/$(D0_HANDOFF)/dpd_tile $(HANDOFF_DIR)/$(D0_TILE)

# RELEASE FIGURES OF D0
# Workload power at each corner on D0's copy of the bench, and D0's hand-off Liberty against its routed levels and
# sign-off runs, under C0's rule: every pin optimistic by more than 5 ps in any mode or corner fails. D0's reasons
# give its own pessimistic differences.
D0_RELEASE_FILES = --platform $(ASAP7_DIR) --slice-results $(D0_SLICE_RESULTS) --tile-results $(D0_TILE_RESULTS) \
    --signoff-runs $(D0_SIGNOFF_RUNS) --slice-run $(D0_SLICE) --tile-run $(D0_TILE) --timeout $(RELEASE_TIMEOUT)

.PHONY: d0-power-corners d0-liberty-ports
d0-power-corners: d0-source
	python3 scripts/power_corners.py --timer $(POWER_TIMER) --simulator '$(SIM_VERILATE)' --bench-root $(D0_SRC) \
	    --tile-toml signoff/$(D0_TILE).toml $(D0_RELEASE_FILES) --threads $(RELEASE_THREADS) \
	    --jobs $(RELEASE_JOBS) --build $(D0_HOME)/release

d0-liberty-ports: c0-handoff-constraints
	python3 scripts/liberty_ports.py $(D0_RELEASE_FILES) \
	    $(call c0_ports_arguments,$(D0_HANDOFF),$(C0_HANDOFF_CONSTRAINTS),$(D0_SLICE_SPEF),$(D0_TILE_SPEF),\
	    scripts/release_reasons_d0.toml) \
	    --slice-shift-gates $(C0_HANDOFF_CONSTRAINTS)/dpd_slice.shift_gates.sdc --build $(D0_HOME)/release

# TWO-TILE TRIAL ON D0
# The trial's rules on two D0 tiles, in a folder of their own, at the pitch that D0's LEF gives.
D0_PAIR_DIR := build/pair_d0

.PHONY: d0-pair
d0-pair:
	$(MAKE) --no-print-directory PAIR_DIR=$(D0_PAIR_DIR) HANDOFF_DIR=$(D0_HANDOFF) pair-r0 pair-mx

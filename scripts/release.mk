# RELEASE FIGURES
# Workload power at each corner, and each level's hand-off Liberty timed against the routed level at its ports.
# Both read the routed results, hand-off views and sign-off runs named below and rebuild nothing, so a missing
# input fails the target. The tile of release 1.1 is the database of ECO 1, with its patched bench and its own
# sign-off run.
RELEASE_BUILD := build/release
RELEASE_SLICE_RESULTS ?= $(LAYOUT_SLICE_RESULTS)
RELEASE_TILE_RESULTS ?= $(LAYOUT_ECO_RESULTS)
RELEASE_TILE_RUN ?= $(ECO_NAME)
RELEASE_BENCH ?= $(ECO_SRC)
RELEASE_HANDOFF ?= $(HANDOFF_DIR)
RELEASE_SIGNOFF ?= build/signoff
RELEASE_THREADS ?= 4
RELEASE_JOBS ?= 2
RELEASE_TIMEOUT ?= 900
RELEASE_FILES = --platform $(ASAP7_DIR) --slice-results $(RELEASE_SLICE_RESULTS) \
    --tile-results $(RELEASE_TILE_RESULTS) --signoff-runs $(RELEASE_SIGNOFF) --tile-run $(RELEASE_TILE_RUN)
RELEASE_INPUTS = $(RELEASE_FILES) --threads $(RELEASE_THREADS) --jobs $(RELEASE_JOBS) --timeout $(RELEASE_TIMEOUT)

# The power sessions read both levels flat, which the router's timer does in seconds. The activity comes from the
# bench's workload run on the routed netlists, about half an hour, and is kept while its inputs are unchanged.
POWER_TIMER ?= $(LAYOUT_EXE)
POWER_ARGS = --timer $(POWER_TIMER) --simulator '$(SIM_VERILATE)' --bench-root $(RELEASE_BENCH) \
    --tile-toml signoff/$(RELEASE_TILE_RUN).toml $(RELEASE_INPUTS)

# The port sessions run in sta, as sign-off does. The router's timer counts a -reference_pin budget from the
# reference register's early arrival for a maximum as well, which puts the slice's output slacks 20 ps below
# sign-off's at SS. Two sessions of two threads keep the target within four threads.
PORTS_TIMER ?= sta
PORTS_THREADS ?= 2
PORTS_JOBS ?= 2
PORTS_SCAN_EN_SDC ?= constraints/{level}.scan_en.sdc
PORTS_SHIFT_GATES ?= constraints/dpd_tile.shift_gates.sdc
PORTS_ARGS = --timer $(PORTS_TIMER) --handoff $(RELEASE_HANDOFF) $(RELEASE_FILES) --timeout $(RELEASE_TIMEOUT) \
    --threads $(PORTS_THREADS) --jobs $(PORTS_JOBS) --scan-en-sdc '$(PORTS_SCAN_EN_SDC)' \
    --shift-gates $(PORTS_SHIFT_GATES)

.PHONY: power-corners liberty-ports release-cases liberty-ports-case
# Releases 1.2.1 and 1.3.1 side by side, then releases 1.4.1 and 1.5.1, since each spends most of its time in its
# own workload simulation, then revision D0; the target fails if any does. The copies that they share are made
# first, so that no two of them build one.
power-corners:
	@mkdir -p $(RELEASE_BUILD)
	$(MAKE) --no-print-directory fix-sources d0-source
	status=0; \
	for pair in "121 131" "141 151"; do \
	    set -- $$pair; \
	    $(MAKE) --no-print-directory fix-$$1-power-corners > $(RELEASE_BUILD)/fix_$$1_power_corners.log 2>&1 & first=$$!; \
	    $(MAKE) --no-print-directory fix-$$2-power-corners > $(RELEASE_BUILD)/fix_$$2_power_corners.log 2>&1 & second=$$!; \
	    wait $$first || status=1; \
	    wait $$second || status=1; \
	    cat $(RELEASE_BUILD)/fix_$$1_power_corners.log $(RELEASE_BUILD)/fix_$$2_power_corners.log; \
	done; \
	$(MAKE) --no-print-directory d0-power-corners || status=1; \
	exit $$status

liberty-ports:
	status=0; \
	for release in $(FIX_RELEASES); do $(MAKE) --no-print-directory fix-$$release-liberty-ports || status=1; done; \
	$(MAKE) --no-print-directory d0-liberty-ports || status=1; \
	exit $$status

# Each case must fail for its own reason. The first four fail before any session: a hand-off folder without the
# slice's fast Liberty, a sign-off timing report cut short inside a line, a power run without the FF corner and a
# sign-off report without its power figures. The tile's views as the hand-off writes them before correction lack
# the shift views, and their functional reset arcs are optimistic. A slice shift view with scan_in[0]'s hold arc
# 20 ps optimistic and a tile shift view without scan_en's arcs each fail at that pin. To save time, the cases
# that run sessions time only the level and kind that they change.
RELEASE_CASES := $(RELEASE_BUILD)/cases
release-cases:
	@rm -rf $(RELEASE_CASES) && mkdir -p $(RELEASE_CASES)/handoff $(RELEASE_CASES)/signoff/$(RELEASE_TILE_RUN)
	cp -rs $(abspath $(RELEASE_HANDOFF))/. $(RELEASE_CASES)/handoff/
	rm $(RELEASE_CASES)/handoff/dpd_slice/dpd_slice_fast.lib
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --handoff $(RELEASE_CASES)/handoff \
	    --build $(RELEASE_CASES)/no_fast > $(RELEASE_CASES)/no_fast.log 2>&1; then \
	    echo "case no_fast: the port timing ran without the slice's fast Liberty"; exit 1; fi
	@grep -E '^liberty ports: FAIL: missing input dpd_slice FF Liberty' $(RELEASE_CASES)/no_fast.log
	cp -rs $(abspath $(RELEASE_SIGNOFF))/. $(RELEASE_CASES)/signoff/
	rm $(RELEASE_CASES)/signoff/dpd_slice/timing/func/TT/sta.tsv
	offset=$$(grep -b -m 100 '^slack' $(RELEASE_SIGNOFF)/dpd_slice/timing/func/TT/sta.tsv | tail -1 | cut -d: -f1); \
	    head -c $$((offset + 20)) $(RELEASE_SIGNOFF)/dpd_slice/timing/func/TT/sta.tsv \
	    > $(RELEASE_CASES)/signoff/dpd_slice/timing/func/TT/sta.tsv
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --signoff-runs $(RELEASE_CASES)/signoff \
	    --build $(RELEASE_CASES)/cut > $(RELEASE_CASES)/cut.log 2>&1; then \
	    echo "case cut: the port timing read a sign-off report cut short"; exit 1; fi
	@grep -E '^liberty ports: FAIL: .*sta.tsv line [0-9]+: unreadable' $(RELEASE_CASES)/cut.log
	@if python3 scripts/power_corners.py $(POWER_ARGS) --corners SS TT --build $(RELEASE_CASES)/no_ff \
	    > $(RELEASE_CASES)/no_ff.log 2>&1; then \
	    echo "case no_ff: the power ran without the FF corner"; exit 1; fi
	@grep -E '^power corners: FAIL: corner FF missing' $(RELEASE_CASES)/no_ff.log
	rm $(RELEASE_CASES)/signoff/$(RELEASE_TILE_RUN)/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(RELEASE_SIGNOFF)/$(RELEASE_TILE_RUN)/report.json \
	    $(RELEASE_CASES)/signoff/$(RELEASE_TILE_RUN)/report.json
	@if python3 scripts/power_corners.py $(POWER_ARGS) --signoff-runs $(RELEASE_CASES)/signoff \
	    --build $(RELEASE_CASES)/no_power > $(RELEASE_CASES)/no_power.log 2>&1; then \
	    echo "case no_power: the power ran against a sign-off report without its power figures"; exit 1; fi
	@grep -E '^power corners: FAIL: .*report.json: missing section power' $(RELEASE_CASES)/no_power.log
	$(call ports_case_views,views_11)
	rm $(RELEASE_CASES)/views/views_11/dpd_tile/*.lib
	cp -s $(foreach corner,slow typ fast,$(abspath $(HANDOFF_WORK))/dpd_tile/views/dpd_tile_$(corner).lib) \
	    $(RELEASE_CASES)/views/views_11/dpd_tile/
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --handoff $(RELEASE_CASES)/views/views_11 \
	    --build $(RELEASE_CASES)/views_11 > $(RELEASE_CASES)/views_11.log 2>&1; then \
	    echo "case views_11: the port timing passed the tile's views without shift views"; exit 1; fi
	@grep -E '^liberty ports: FAIL: missing input dpd_tile SS shift Liberty' $(RELEASE_CASES)/views_11.log
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --handoff $(RELEASE_CASES)/views/views_11 --levels dpd_tile \
	    --kinds func --build $(RELEASE_CASES)/views_11_func > $(RELEASE_CASES)/views_11_func.log 2>&1; then \
	    echo "case views_11: the port timing passed the tile's optimistic reset arcs"; exit 1; fi
	@grep -E '^liberty ports: FAIL: dpd_tile func SS rst_dsp_n setup: optimistic reset difference \+[0-9.]+ ps against the routed level$$' \
	    $(RELEASE_CASES)/views_11_func.log
	$(call ports_case_views,scan_hold)
	rm $(RELEASE_CASES)/views/scan_hold/dpd_slice/dpd_slice_shift_slow.lib
	python3 tests/cases/release/edit_liberty.py $(RELEASE_HANDOFF)/dpd_slice/dpd_slice_shift_slow.lib \
	    $(RELEASE_CASES)/views/scan_hold/dpd_slice/dpd_slice_shift_slow.lib --pin 'scan_in[0]' --hold-optimistic 20
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --handoff $(RELEASE_CASES)/views/scan_hold --levels dpd_slice \
	    --kinds shift --build $(RELEASE_CASES)/scan_hold > $(RELEASE_CASES)/scan_hold.log 2>&1; then \
	    echo "case scan_hold: the port timing passed an optimistic scan_in hold arc"; exit 1; fi
	@grep -E '^liberty ports: FAIL: dpd_slice shift SS scan_in\[0\] hold: optimistic difference \+[0-9.]+ ps of the Liberty against the routed level, no reason covers it$$' \
	    $(RELEASE_CASES)/scan_hold.log
	$(call ports_case_views,no_scan_en)
	rm $(RELEASE_CASES)/views/no_scan_en/dpd_tile/dpd_tile_shift_slow.lib
	python3 tests/cases/release/edit_liberty.py $(RELEASE_HANDOFF)/dpd_tile/dpd_tile_shift_slow.lib \
	    $(RELEASE_CASES)/views/no_scan_en/dpd_tile/dpd_tile_shift_slow.lib --pin scan_en --drop-arcs
	@if python3 scripts/liberty_ports.py $(PORTS_ARGS) --handoff $(RELEASE_CASES)/views/no_scan_en --levels dpd_tile \
	    --kinds shift --build $(RELEASE_CASES)/no_scan_en > $(RELEASE_CASES)/no_scan_en.log 2>&1; then \
	    echo "case no_scan_en: the port timing passed a shift view without scan_en's arcs"; exit 1; fi
	@grep -E '^liberty ports: FAIL: dpd_tile shift SS scan_en setup: no timing arc in the shift view$$' \
	    $(RELEASE_CASES)/no_scan_en.log

# $(1) case: a hand-off folder of links to the release's views, whose changed files the case replaces
define ports_case_views
	rm -rf $(RELEASE_CASES)/views/$(1) && mkdir -p $(RELEASE_CASES)/views/$(1)
	cp -rs $(abspath $(RELEASE_HANDOFF))/. $(RELEASE_CASES)/views/$(1)/
endef

# PORT COMPARISON ON A TABLE
# The comparison alone, on a committed table and without a build: the table passes, and each change to it fails
# for its own reason. The reasons lose the sign of their first entry in the last case.
PORTS_TABLE := tests/cases/release/ports.tsv
PORTS_TABLE_CASES := build/release_table_cases
PORTS_COMPARE = python3 scripts/port_compare.py
comma := ,
liberty-ports-case:
	@rm -rf $(PORTS_TABLE_CASES) && mkdir -p $(PORTS_TABLE_CASES)
	$(PORTS_COMPARE) --table $(PORTS_TABLE) --build $(PORTS_TABLE_CASES)/good
	$(call ports_table_case,optimistic_reset,dpd_tile func SS rst_dsp_n setup,routed+0.5,\
	    dpd_tile func SS rst_dsp_n setup: optimistic reset difference \+0\.5 ps against the routed level$$)
	$(call ports_table_case,one_side,dpd_tile shift SS scan_out[0] hold,none,\
	    dpd_tile shift SS scan_out\[0\] hold: timed on one side only$(comma) by the routed level$$)
	$(call ports_table_case,wrong_sign,dpd_tile func SS ch_sync setup,routed-8,\
	    dpd_tile func SS ch_sync setup: pessimistic difference -8\.0 ps of the Liberty against the routed level$(comma) no reason covers it$$)
	sed '0,/^sign = /{/^sign = /d}' scripts/release_reasons.toml > $(PORTS_TABLE_CASES)/unsigned.toml
	@if $(PORTS_COMPARE) --table $(PORTS_TABLE) --reasons $(PORTS_TABLE_CASES)/unsigned.toml \
	    --build $(PORTS_TABLE_CASES)/unsigned > $(PORTS_TABLE_CASES)/unsigned.log 2>&1; then \
	    echo "case unsigned: the comparison took a reason without a sign"; exit 1; fi
	@grep -E '^liberty ports: FAIL: .*unsigned.toml: \[\[liberty\]\] entry 1 \(clock latency\) has no sign' \
	    $(PORTS_TABLE_CASES)/unsigned.log

# $(1) case, $(2) row, $(3) its new Liberty figure, $(4) the failure line after its prefix
define ports_table_case
	python3 tests/cases/release/break_table.py $(PORTS_TABLE) $(PORTS_TABLE_CASES)/$(1).tsv --row '$(2)' --liberty $(3)
	@if $(PORTS_COMPARE) --table $(PORTS_TABLE_CASES)/$(1).tsv --build $(PORTS_TABLE_CASES)/$(1) \
	    > $(PORTS_TABLE_CASES)/$(1).log 2>&1; then echo "case $(1): the comparison passed it"; exit 1; fi
	@grep -E '^liberty ports: FAIL: $(strip $(4))' $(PORTS_TABLE_CASES)/$(1).log
endef

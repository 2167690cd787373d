# PROJECT CHECKS
# Included at the end of the top Makefile, after tools/tools.mk, which brings the simulator's command lines.
# Each check fails when its simulation is missing, crashes, times out or leaves a result it cannot read.

CHECKS_DIR := build/checks

# RESET
# The RTL in four states: every reset at its minimum length with the clocks running, then no unknown value
# at the control outputs, with the slices disabled and after enabling them.
RESET_DIR := $(CHECKS_DIR)/reset
RESET_TILE_SOURCES = $(TILE_SOURCES) $(wildcard tb/macros/*.v)
RESET_SLICE_SOURCES = $(SLICE_SOURCES) $(wildcard tb/macros/fakeram_*.v)

# $(1) level, $(2) sources, $(3) log name
define reset_recipe
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(3).log $(RESET_DIR)/$(3).status
	@$(call sim_run,tb_reset_$(1),$(2) tests/reset/tb_reset_$(1).sv,,,$(RESET_DIR)/$(3).log)
endef

.PHONY: reset-check reset-check-tile reset-check-slice reset-check-cases
reset-check: reset-check-slice reset-check-tile

reset-check-tile:
	$(call reset_recipe,tile,$(RESET_TILE_SOURCES),dpd_tile)
	@python3 tests/reset/read_result.py --log $(RESET_DIR)/dpd_tile.log --name "reset dpd_tile"

reset-check-slice:
	$(call reset_recipe,slice,$(RESET_SLICE_SOURCES),dpd_slice)
	@python3 tests/reset/read_result.py --log $(RESET_DIR)/dpd_slice.log --name "reset dpd_slice"

# Each case drops one reset assignment from a copy of the RTL, and the check must fail on it.
RESET_CASES := $(RESET_DIR)/cases

reset-check-cases:
	@rm -rf $(RESET_CASES) && mkdir -p $(RESET_CASES)
	@python3 tests/cases/reset_bad/make_bad_rtl.py fifo_read_pointer --out $(RESET_CASES)/fifo_read_pointer > /dev/null
	$(call reset_recipe,tile,$(filter-out rtl/dpd_converter_fifo.sv,$(RESET_TILE_SOURCES)) \
	    $(RESET_CASES)/fifo_read_pointer/dpd_converter_fifo.sv,case_fifo_read_pointer)
	@if python3 tests/reset/read_result.py --log $(RESET_DIR)/case_fifo_read_pointer.log \
	    --name "case fifo_read_pointer"; then echo "the reset check passed a known fault"; exit 1; fi
	@python3 tests/cases/reset_bad/make_bad_rtl.py slice_shadow --out $(RESET_CASES)/slice_shadow > /dev/null
	$(call reset_recipe,slice,$(filter-out rtl/dpd_slice_store.sv,$(RESET_SLICE_SOURCES)) \
	    $(RESET_CASES)/slice_shadow/dpd_slice_store.sv,case_slice_shadow)
	@if python3 tests/reset/read_result.py --log $(RESET_DIR)/case_slice_shadow.log \
	    --name "case slice_shadow"; then echo "the reset check passed a known fault"; exit 1; fi

# RESET OF THE CLOCK GATES
# Revision C0's RTL on the same benches, with a monitor bound into every clock gate and memory wrapper: after
# reset no gate enable, gated clock or macro clock pin may be unknown on a clock edge. The sources default to
# C0's copy, which c0-source makes, listed in B0's order; the slice also needs the gate wrapper and the gate cell's
# model. Another source folder takes RESET_GATES_SOURCE_TARGET, the target that makes it, or none.
# Note that an unknown gated clock still has rising edges in simulation, which run a synchronous reset, so a
# gate left closed through its group's reset is caught only where an unknown value outlasts the reset.
RESET_GATES_SOURCE_DIR ?= build/c0/src
RESET_GATES_SOURCE_TARGET ?= c0-source
RESET_GATES_TILE_SOURCES ?= $(addprefix $(RESET_GATES_SOURCE_DIR)/rtl/,\
    $(notdir $(call design_files,designs/dpd_tile_b0.json))) $(wildcard tb/macros/*.v)
RESET_GATES_SLICE_SOURCES ?= $(addprefix $(RESET_GATES_SOURCE_DIR)/rtl/,\
    $(notdir $(call design_files,designs/dpd_slice_b0.json)) dpd_clock_gate.sv) \
    $(wildcard tb/macros/fakeram_*.v) tb/macros/ICGx1_ASAP7_75t_R.v

# $(1) level, $(2) sources, $(3) log name
define reset_gates_recipe
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(3).log $(RESET_DIR)/$(3).status
	@$(call sim_run,tb_reset_$(1),$(2) tests/reset/gate_monitor.sv tests/reset/tb_reset_$(1).sv,\
	    $(if $(filter tile,$(1)),GATE_MONITOR_TILE,GATE_MONITOR_SLICE),,$(RESET_DIR)/$(3).log)
endef

.PHONY: reset-check-gates reset-check-gates-tile reset-check-gates-slice reset-check-gates-cases
reset-check-gates: reset-check-gates-slice reset-check-gates-tile

reset-check-gates-tile: $(RESET_GATES_SOURCE_TARGET)
	$(call reset_gates_recipe,tile,$(RESET_GATES_TILE_SOURCES),gates_dpd_tile)
	@python3 tests/reset/read_result.py --gates --log $(RESET_DIR)/gates_dpd_tile.log --name "reset gates dpd_tile"

reset-check-gates-slice: $(RESET_GATES_SOURCE_TARGET)
	$(call reset_gates_recipe,slice,$(RESET_GATES_SLICE_SOURCES),gates_dpd_slice)
	@python3 tests/reset/read_result.py --gates --log $(RESET_DIR)/gates_dpd_slice.log --name "reset gates dpd_slice"

# The case holds one macro gate open through a request flop without reset. The output check alone passes on
# it, so the monitor must fail it and name the gate.
RESET_GATES_CASES := $(RESET_DIR)/gates_cases

reset-check-gates-cases: $(RESET_GATES_SOURCE_TARGET)
	@rm -rf $(RESET_GATES_CASES) && mkdir -p $(RESET_GATES_CASES)
	@python3 tests/cases/reset_bad/make_bad_gate.py slice_config_ram --source-dir $(RESET_GATES_SOURCE_DIR) \
	    --out $(RESET_GATES_CASES)/slice_config_ram > /dev/null
	$(call reset_gates_recipe,slice,$(filter-out %/dpd_slice_store.sv,$(RESET_GATES_SLICE_SOURCES)) \
	    $(RESET_GATES_CASES)/slice_config_ram/dpd_slice_store.sv,gates_case_slice_config_ram)
	@if python3 tests/reset/read_result.py --gates --log $(RESET_DIR)/gates_case_slice_config_ram.log \
	    --name "gates case slice_config_ram"; then echo "the gate check passed a known fault"; exit 1; fi
	@grep -q "gate .*\.u_store\.u_gate_config_ram enable is unknown" $(RESET_DIR)/gates_case_slice_config_ram.log \
	    || { echo "the gate check did not name u_store.u_gate_config_ram"; exit 1; }

# SCAN SHIFT
# The stitched netlists of global placement. Every chain is traced in the netlist, shifted at 100 MHz with
# scan_en and scan_mode high, and must give back its pattern after exactly its traced length. The slice's
# chains run on the slice netlist; the tile's own chains on the tile netlist, with the slices as shells.
# SCAN_*_LAYOUT names the layout target that makes each netlist; set it empty to take the netlist as it is.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MAX_LENGTH := 400
SCAN_SLICE_CHAINS := 16
SCAN_TILE_CHAINS := 24
SCAN_SLICE_NETLIST ?= $(LAYOUT_SLICE_RESULTS)/3_3_place_gp.v
SCAN_TILE_NETLIST ?= $(LAYOUT_TILE_RESULTS)/3_3_place_gp.v
SCAN_SLICE_LAYOUT ?= layout-slice-global-place
SCAN_TILE_LAYOUT ?= layout-tile-global-place
SCAN_SLICE_DIR ?= $(SCAN_DIR)/dpd_slice
SCAN_TILE_MODELS = tests/scan/dpd_slice_stub.sv $(wildcard tb/macros/fake*.v)
SCAN_SLICE_MODELS = $(wildcard tb/macros/fakeram_*.v)

# $(1) top, $(2) netlist, $(3) chains, $(4) defines, $(5) models, $(6) folder
define scan_recipe
	@rm -rf $(6) && mkdir -p $(6)
	@python3 tests/scan/scan_chains.py prepare --netlist $(2) --top $(1) --chains $(3) \
	    --max-length $(SCAN_MAX_LENGTH) --out $(6)
	@$(call sim_run_gates,tb_scan,tests/scan/tb_scan.sv $(5) $(6)/netlist.v,$(4),$$(cat $(6)/plusargs),$(6)/shift.log)
endef

scan_judge = python3 tests/scan/scan_chains.py check --top $(1) --chains $(2) --max-length $(SCAN_MAX_LENGTH) --out $(3)

.PHONY: scan-check scan-check-slice scan-check-tile scan-check-cases
scan-check: scan-check-slice scan-check-tile

scan-check-slice: $(SCAN_SLICE_LAYOUT)
	$(call scan_recipe,dpd_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS),,$(SCAN_SLICE_MODELS),$(SCAN_SLICE_DIR))
	@$(call scan_judge,dpd_slice,$(SCAN_SLICE_CHAINS),$(SCAN_SLICE_DIR)) | tee $(SCAN_SLICE_DIR)/result.txt; \
	    exit $${PIPESTATUS[0]}

scan-check-tile: $(SCAN_TILE_LAYOUT)
	$(call scan_recipe,dpd_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS),SCAN_TILE,$(SCAN_TILE_MODELS),$(SCAN_DIR)/dpd_tile)
	@$(call scan_judge,dpd_tile,$(SCAN_TILE_CHAINS),$(SCAN_DIR)/dpd_tile) | tee $(SCAN_DIR)/dpd_tile/result.txt; \
	    exit $${PIPESTATUS[0]}

# Each case damages one chain of the slice netlist, and the check must fail on it: a flop whose scan enable
# is tied low (seen only in simulation) and a flop left out of its chain (seen in the trace).
SCAN_CASES := $(SCAN_DIR)/cases
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

scan-check-cases: $(SCAN_SLICE_LAYOUT)
	@rm -rf $(SCAN_CASES) && mkdir -p $(SCAN_CASES)
	@for fault in enable skip; do \
	    python3 tests/cases/scan_bad/break_chain.py $$fault --netlist $(SCAN_SLICE_NETLIST) --top dpd_slice \
	        --chains $(SCAN_SLICE_CHAINS) --out $(SCAN_CASES)/$$fault.v || exit 1; \
	    if $(CHECKS_MAKE) scan-check-slice SCAN_SLICE_LAYOUT= SCAN_SLICE_NETLIST=$(SCAN_CASES)/$$fault.v \
	        SCAN_SLICE_DIR=$(SCAN_CASES)/$$fault > $(SCAN_CASES)/$$fault.log 2>&1; then \
	        echo "case $$fault: the scan check passed a known fault"; exit 1; fi; \
	    echo "case $$fault:"; grep -E '^ *[0-9].*FAIL|^FAIL' $(SCAN_CASES)/$$fault.log | sed 's/^/    /'; \
	done

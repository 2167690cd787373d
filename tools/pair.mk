# TWO-TILE TRIAL
# Included at the end of tools/tools.mk. The trial reads the tile's hand-off views alone and rebuilds nothing else,
# so a missing view fails it. laypnr lays out the pair with flow/pair/pair.tcl in each placement, and the project's
# scripts check the result. A run is repeated when the content of one of its inputs changes, and each call of the
# router is stopped after PAIR_TIMEOUT seconds, which is a failure.
HANDOFF_DIR ?= build/handoff
PAIR_DIR ?= build/pair
PAIR_THREADS ?= 4
PAIR_TIMEOUT ?= 1200
PAIR_TILE = $(HANDOFF_DIR)/dpd_tile
PAIR_VIEWS = $(PAIR_TILE)/dpd_tile.lef $(PAIR_TILE)/dpd_tile_slow.lib
PAIR_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
PAIR_CELL_LEF = $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
PAIR_BUFFER := BUFx4_ASAP7_75t_R
PAIR_MARGIN := 25.92
PAIR_CHANNEL := 40
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null)

PAIR_TRACKS = python3 scripts/pair_tracks.py
PAIR_CHECKS = python3 scripts/pair_checks.py --tech-lef $(PAIR_TECH_LEF) --lef $(PAIR_CELL_LEF) $(PAIR_TILE)/dpd_tile.lef \
    --table $(PAIR_DIR)/stand_in.txt --tile-grid flow/scripts/tile_pdn.tcl

# PLACEMENTS
# Each run has a folder of its own under PAIR_DIR, with the options of its plan, the last stage that it routes and
# an optional edit of the routed database that stands for a known fault.
PAIR_PLAN_r0 := --south-orient R0 --channel $(PAIR_CHANNEL)
PAIR_PLAN_mx := --south-orient MX --channel $(PAIR_CHANNEL)
PAIR_STAGE_r0 := route
PAIR_STAGE_mx := route

.PRECIOUS: $(PAIR_DIR)/%/plan.tcl $(PAIR_DIR)/%/run.sha $(PAIR_DIR)/%/route.log

# NETLIST AND PLAN
$(PAIR_DIR)/dpd_pair.v: $(PAIR_TILE)/dpd_tile.lef scripts/pair_netlist.py
	@mkdir -p $(@D)
	python3 scripts/pair_netlist.py --lef $< --buffer $(PAIR_BUFFER) --netlist $@.new --table $(PAIR_DIR)/stand_in.txt
	@mv $@.new $@

$(PAIR_DIR)/stand_in.txt: $(PAIR_DIR)/dpd_pair.v ;

$(PAIR_DIR)/%/plan.tcl: $(PAIR_TILE)/dpd_tile.lef scripts/pair_tracks.py content-stamps-always
	@mkdir -p $(@D)
	$(PAIR_TRACKS) plan --tech-lef $(PAIR_TECH_LEF) --lef $< --tracks $(ASAP7_DIR)/openRoad/make_tracks.tcl \
	    --margin $(PAIR_MARGIN) $(PAIR_PLAN_$*) --out $@.new > $(@D)/plan.txt || { cat $(@D)/plan.txt; exit 1; }
	@cat $(@D)/plan.txt
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ROUTER
$(PAIR_DIR)/%/run.sha: content-stamps-always $(PAIR_DIR)/%/plan.tcl $(PAIR_DIR)/dpd_pair.v $(PAIR_VIEWS)
	$(call content_stamp,flow/pair/pair.tcl $(PAIR_DIR)/dpd_pair.v $(PAIR_DIR)/stand_in.txt $(@D)/plan.tcl \
	    $(PAIR_VIEWS) $(PAIR_FAULT_$*),'$(LAYOUT_VERSION)' $(PAIR_STAGE_$*) $(PAIR_THREADS))

$(PAIR_DIR)/%/route.log: $(PAIR_DIR)/%/run.sha
	@rm -f $(@D)/*.def $(@D)/*.rpt $(@D)/route.guide
	cd $(@D) && PLATFORM_DIR=$(ASAP7_DIR) PAIR_OUT=. PAIR_PLAN=plan.tcl PAIR_STAGE=$(PAIR_STAGE_$*) \
	    PAIR_THREADS=$(PAIR_THREADS) PAIR_TILE_LEF=$(CURDIR)/$(PAIR_TILE)/dpd_tile.lef \
	    PAIR_TILE_LIB=$(CURDIR)/$(PAIR_TILE)/dpd_tile_slow.lib PAIR_NETLIST=$(CURDIR)/$(PAIR_DIR)/dpd_pair.v \
	    PAIR_TABLE=$(CURDIR)/$(PAIR_DIR)/stand_in.txt PAIR_FAULT=$(if $(PAIR_FAULT_$*),$(CURDIR)/$(PAIR_FAULT_$*)) \
	    /usr/bin/time -f 'router: %e s wall, %M kB peak' timeout -k 30 $(PAIR_TIMEOUT) \
	    $(LAYOUT_EXE) -exit $(CURDIR)/flow/pair/pair.tcl > route.log.new 2>&1 || { tail -n 20 route.log.new; exit 1; }
	@tail -n 1 $@.new
	@mv $@.new $@

# CHECKS
# The track rule on the floorplan and again on the routed layout, whose tracks the router may have moved, then the
# result checks. Each writes its figures beside the run.
define pair_checks
	@for stage in floorplan routed; do \
	    $(PAIR_TRACKS) check --tech-lef $(PAIR_TECH_LEF) --lef $(PAIR_TILE)/dpd_tile.lef --def $(1)/$$stage.def \
	        --report $(1)/tracks_$$stage.txt > $(1)/tracks_$$stage.log || { cat $(1)/tracks_$$stage.log; exit 1; }; \
	    echo "$(2), $$stage: $$(tail -n 1 $(1)/tracks_$$stage.log)"; \
	done
	$(PAIR_CHECKS) --name '$(2)' --def $(1)/routed.def --log $(1)/route.log --guides $(1)/route.guide \
	    --drc $(1)/drc.rpt --supply-prefix $(1)/supply_ --strap-report $(1)/straps.txt --record $(1)/checks.txt
endef

.PHONY: pair pair-views pair-r0 pair-mx
# The trial of each handed-over release at the pitch of its own LEF, the channel's picture from release 1.2.1's,
# then D0's.
pair:
	status=0; \
	for release in $(FIX_RELEASES); do $(MAKE) --no-print-directory fix-$$release-pair || status=1; done; \
	$(MAKE) --no-print-directory PAIR_DIR=$(FIX_HOME)/121/pair HANDOFF_DIR=build/handoff_121 pair-picture || status=1; \
	$(MAKE) --no-print-directory d0-pair || status=1; \
	exit $$status

pair-views:
	@for view in $(PAIR_VIEWS); do [ -f $$view ] || { echo "pair: missing hand-off view $$view"; exit 1; }; done

pair-r0: pair-views $(PAIR_DIR)/r0/route.log
	$(call pair_checks,$(PAIR_DIR)/r0,pair R0/R0)

pair-mx: pair-views $(PAIR_DIR)/mx/route.log
	$(call pair_checks,$(PAIR_DIR)/mx,pair R0/MX)

# CASES
# Each bad input must fail its check with the expected line: the unsnapped pitch the track rule at the
# floorplan, a channel far too narrow the global route, and edits of the routed R0 layout the result checks,
# among them the M6 straps beside the south tile put back on the north tile's phase.
PAIR_PLAN_unsnapped := --south-orient R0 --channel $(PAIR_CHANNEL) --pitch 242.77
PAIR_STAGE_unsnapped := floorplan
PAIR_PLAN_narrow := --south-orient R0 --channel 8
PAIR_STAGE_narrow := global
PAIR_CASE_EDITS := open_net unfed_cell far_cell north_phase bare_strap
$(foreach edit,$(PAIR_CASE_EDITS),$(eval PAIR_PLAN_$(edit) := $(PAIR_PLAN_r0)))
$(foreach edit,$(PAIR_CASE_EDITS),$(eval PAIR_STAGE_$(edit) := route))
$(foreach edit,$(PAIR_CASE_EDITS),$(eval PAIR_FAULT_$(edit) := tests/cases/pair/$(edit).tcl))

# $(1) case, $(2) command, $(3) expected line (extended regular expression)
define pair_case
	@mkdir -p $(PAIR_DIR)/$(1)
	@if $(2) > $(PAIR_DIR)/$(1)/case.log 2>&1; then echo "case $(1): the check passed a known fault"; exit 1; fi
	@grep -E '$(3)' $(PAIR_DIR)/$(1)/case.log | sed 's/^/case $(1): /' | grep . || \
	    { echo "case $(1): not the expected failure"; cat $(PAIR_DIR)/$(1)/case.log; exit 1; }

endef

.PHONY: pair-cases
pair-cases: pair-views $(foreach case,r0 unsnapped narrow $(PAIR_CASE_EDITS),$(PAIR_DIR)/$(case)/route.log)
	$(call pair_case,unsnapped,$(PAIR_TRACKS) check --tech-lef $(PAIR_TECH_LEF) --lef $(PAIR_TILE)/dpd_tile.lef \
	    --def $(PAIR_DIR)/unsnapped/floorplan.def,^FAIL: 271 of 271 M6 pins of u_north lie off the M6 tracks)
	$(call pair_case,narrow,$(PAIR_CHECKS) --stage global --def $(PAIR_DIR)/narrow/global.def \
	    --log $(PAIR_DIR)/narrow/route.log --guides $(PAIR_DIR)/narrow/route.guide,^FAIL: global route overflow [1-9])
	$(call pair_case,open_net,$(PAIR_CHECKS) --def $(PAIR_DIR)/open_net/routed.def \
	    --log $(PAIR_DIR)/open_net/route.log --guides $(PAIR_DIR)/open_net/route.guide \
	    --drc $(PAIR_DIR)/open_net/drc.rpt --supply-prefix $(PAIR_DIR)/open_net/supply_,^FAIL: 1 open nets)
	$(call pair_case,unfed_cell,$(PAIR_CHECKS) --def $(PAIR_DIR)/unfed_cell/routed.def \
	    --log $(PAIR_DIR)/unfed_cell/route.log --guides $(PAIR_DIR)/unfed_cell/route.guide \
	    --drc $(PAIR_DIR)/unfed_cell/drc.rpt --supply-prefix $(PAIR_DIR)/unfed_cell/supply_,^FAIL: 1 cells without VDD)
	$(call pair_case,far_cell,$(PAIR_CHECKS) --def $(PAIR_DIR)/far_cell/routed.def \
	    --log $(PAIR_DIR)/far_cell/route.log --guides $(PAIR_DIR)/far_cell/route.guide \
	    --drc $(PAIR_DIR)/far_cell/drc.rpt --supply-prefix $(PAIR_DIR)/far_cell/supply_,^FAIL: stand-in cell .* over 20 um)
	$(call pair_case,north_phase,$(PAIR_CHECKS) --def $(PAIR_DIR)/north_phase/routed.def \
	    --log $(PAIR_DIR)/north_phase/route.log --guides $(PAIR_DIR)/north_phase/route.guide \
	    --drc $(PAIR_DIR)/north_phase/drc.rpt \
	    --supply-prefix $(PAIR_DIR)/north_phase/supply_,^FAIL: 152 of 152 M6 straps beside u_south .* -184.0 nm)
	$(call pair_case,bare_strap,$(PAIR_CHECKS) --def $(PAIR_DIR)/bare_strap/routed.def \
	    --log $(PAIR_DIR)/bare_strap/route.log --guides $(PAIR_DIR)/bare_strap/route.guide \
	    --drc $(PAIR_DIR)/bare_strap/drc.rpt \
	    --supply-prefix $(PAIR_DIR)/bare_strap/supply_,^FAIL: 2 M6 straps lack a via below or above)
	$(call pair_case,violation,$(PAIR_CHECKS) --def $(PAIR_DIR)/r0/routed.def --log $(PAIR_DIR)/r0/route.log \
	    --guides $(PAIR_DIR)/r0/route.guide --drc tests/cases/pair/short.rpt \
	    --supply-prefix $(PAIR_DIR)/r0/supply_,^FAIL: 1 detailed-route violations)

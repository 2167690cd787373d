# TWO-TILE TRIAL: PICTURE AND TRACK CASE
# The router's part of the trial is in tools/pair.mk. These targets call Python alone.
PAIR_DIR ?= build/pair
PAIR_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(HANDOFF_DIR)/dpd_tile/dpd_tile.lef

# The routed channel of the R0/R0 placement, drawn from its DEF and copied to doc/.
.PHONY: pair-picture
pair-picture: $(PAIR_DIR)/r0/route.log
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design dpd_pair --def $(PAIR_DIR)/r0/routed.def \
	    --lef $(PAIR_PICTURE_LEFS) --width 1600 --window $$(cat $(PAIR_DIR)/r0/channel_window.txt) \
	    --out $(PAIR_DIR)/pair_channel.png 2> $(PAIR_DIR)/picture.log || { cat $(PAIR_DIR)/picture.log; exit 1; }
	cp $(PAIR_DIR)/pair_channel.png doc/pair_channel.png

# The track rule on a small tile of a few pins: both snapped pitches must pass and 242.77 um must fail. It needs
# no build folder.
PAIR_CASE_DIR := tests/cases/pair
PAIR_CASE_TRACKS = python3 scripts/pair_tracks.py check --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    --lef $(PAIR_CASE_DIR)/few_pins.lef

.PHONY: pair-track-case
pair-track-case:
	@for snap in R0:242.816 MX:242.802; do \
	    python3 scripts/pair_tracks.py plan --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	        --lef $(PAIR_CASE_DIR)/few_pins.lef --tracks $(ASAP7_DIR)/openRoad/make_tracks.tcl --margin 25.92 \
	        --channel 40 --south-orient $${snap%:*} --out /dev/null | grep "snaps to a pitch of $${snap#*:} um" || \
	        { echo "case few_pins.lef: the south tile in $${snap%:*} does not snap to $${snap#*:} um"; exit 1; }; \
	done
	@for case in snapped mirrored; do \
	    $(PAIR_CASE_TRACKS) --def $(PAIR_CASE_DIR)/$$case.def | tail -n 1 | grep '^PASS' || \
	        { echo "case $$case.def: the track rule failed a snapped pitch"; exit 1; }; \
	done
	@if $(PAIR_CASE_TRACKS) --def $(PAIR_CASE_DIR)/unsnapped.def > /tmp/pair_unsnapped.$$$$.log; then \
	    echo "case unsnapped.def: the track rule passed the pitch of 242.77 um"; exit 1; fi; \
	grep -E '^FAIL: 3 of 3 M6 pins of u_north lie off the M6 tracks, worst \+18.0 nm' /tmp/pair_unsnapped.$$$$.log || \
	    { cat /tmp/pair_unsnapped.$$$$.log; rm -f /tmp/pair_unsnapped.$$$$.log; exit 1; }; \
	rm -f /tmp/pair_unsnapped.$$$$.log

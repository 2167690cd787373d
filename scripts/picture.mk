# FLOORPLAN PICTURES
# Both levels drawn from their routed DEFs with KLayout, then copied to doc/.
PICTURE_DIR ?= build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) level, $(2) DEF, $(3) further LEFs, $(4) width in pixels
define picture_recipe
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --design $(1) --def $(2) --lef $(PICTURE_CELL_LEFS) $(3) \
	    --width $(4) --out $(PICTURE_DIR)/$(1).png 2> $(PICTURE_DIR)/$(1).log || { cat $(PICTURE_DIR)/$(1).log; exit 1; }
endef

.PHONY: picture picture-slice picture-tile
# The handed-over levels: the tiles of releases 1.2.1 to 1.5.1 and release 1.2.1's slice, then D0's tile.
picture:
	$(MAKE) --no-print-directory fix-pictures
	$(MAKE) --no-print-directory d0-picture

picture-slice: layout-slice-final
	$(call picture_recipe,dpd_slice,$(LAYOUT_SLICE_RESULTS)/6_final.def,\
	    $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef,440)

# The tile of release 1.1 is the ECO's database.
picture-tile: $(LAYOUT_TILE_ROUTED)
	$(call picture_recipe,dpd_tile,$(LAYOUT_ECO_RESULTS)/6_final.def,\
	    $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(LAYOUT_SLICE_LEF),800)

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

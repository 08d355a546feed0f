# ============================================================================
# floorplans.mk
# Outline, regions and starting utilization of each floorplan
# ============================================================================

# Included by the Makefile and by flow/config.mk, with FLOORPLAN set by the
# Makefile's grade. The die and core are in um on the site (0.054 um) and
# row (0.27 um) grid, with a 2.16 um margin. REGION_WIDTHS are the planned
# widths in um, west to east, of the west port band, fetch control, the west
# bank column, the bank channel, the east bank column, decode and the east
# port band; the floorplan scales the four logic regions to the core and
# keeps the bank columns and the channel. START_UTILIZATION is the starting
# utilization (%) of the synthesized netlist that the project's checks hold
# each floorplan to, within a point.
FLOORPLAN ?= 770

ifeq ($(FLOORPLAN),c800)
# Compact derivative: 85% of the area of the 770 MHz outline (specification,
# section 6.6): 2,591 sites by 725 rows, 27,388.2 um2, height/width 1.399.
# The starting utilization is the figure measured at its floorplan.
FLOORPLAN_DIE        := 0 0 139.914 195.750
FLOORPLAN_CORE       := 2.16 2.16 137.754 193.590
FLOORPLAN_ASPECT     := 1.412
# Widths corrected from the cells that each region placed in the first
# placement, so that the four logic regions start at one density
REGION_WIDTHS        := 5.3 33.3 17 20 17 40.3 2.7
START_UTILIZATION    := 55.5
else ifeq ($(FLOORPLAN),rf800)
# Register-file derivative: 80% of the area of the 770 MHz outline
# (specification, section 6.7): 2,514 sites by 704 rows, 25,804.5 um2,
# height/width 1.400. Its bank block is four sub-columns of register files
# with two channels, so REGION_WIDTHS are the west port band, fetch control,
# the west channel, the east channel, decode and the east port band; the
# floorplan scales the four logic regions to what the bank block leaves. The
# channels are 1 and 2.2 um wider than planned, since they also take
# each bank's write-data registers (flow/anchors.tcl).
FLOORPLAN_DIE        := 0 0 135.756 190.080
FLOORPLAN_CORE       := 2.16 2.16 133.596 187.920
FLOORPLAN_ASPECT     := 1.413
REGION_WIDTHS        := 5.3 22 5.9 12.1 38.1 2.7
START_UTILIZATION    := 54.8
else ifeq ($(FLOORPLAN),770)
# Outline fixed at RTL freeze: 46% starting utilization of the frozen
# netlist at a core height/width of 1.4
FLOORPLAN_DIE        := 0 0 152.388 211.680
FLOORPLAN_CORE       := 2.16 2.16 150.228 209.520
FLOORPLAN_ASPECT     := 1.4
REGION_WIDTHS        := 15 33 17 20 17 39 6
START_UTILIZATION    := 46
else
$(error FLOORPLAN is 770, c800 or rf800)
endif

# ============================================================================
# config.mk
# Flow settings of restharrow_ifu, by stage
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = restharrow_ifu
export DESIGN_NICKNAME     = restharrow_ifu
export PLATFORM            = asap7

export OPENROAD_EXE        = $(LAYOUT_EXE)
export NUM_CORES           = $(THREADS)

# The grade's build folder, from the Makefile
FLOW_BUILD                ?= build/flow

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(FLOW_BUILD)/synth/restharrow_ifu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR     = $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the platform's primary flavour. RVT also holds the wrapped clock
# gate, and SLVT is there for late paths.
export ASAP7_USE_VT        = LVT RVT SLVT

export MACROS              = fakeram_256x64 fakeram7_64x28 fakeregfile_128x64
export ADDITIONAL_LEFS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one view, taken for both corners
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list later with '='. Scan flops and clock gates
# stay barred for repair, with every flop that has no scan twin. The weak
# cells stay barred too, except the HBnxp67 delay cells, which pad the scan
# chains and the port inputs for hold with fewer cells than BUFx2.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
                          N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
                          SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, regions and starting utilization of the grade's floorplan (the
# Makefile's FLOORPLAN). The floorplan script reports the core that the
# starting utilization gives for the netlist at hand, so that a change of
# synthesis that moves it is seen.
include $(FLOW_DIR)/floorplans.mk

export DIE_AREA                = $(FLOORPLAN_DIE)
export CORE_AREA               = $(FLOORPLAN_CORE)
export CORE_UTILIZATION_TARGET = $(START_UTILIZATION)
export CORE_HEIGHT_TO_WIDTH    = $(FLOORPLAN_ASPECT)
export REGION_WIDTHS
export MACRO_HALO_UM           = 2.16

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/anchors.tcl
export RESET_SYNCHRONIZERS = $(PROJECT_DIR)/$(FLOW_BUILD)/synth/reset_synchronizers.txt
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl

# A grade that must keep the released pins names their abstract (the
# Makefile's PIN_LEF). Its pins are fixed there after the chains are
# stitched on the first placement, and the pin placer then has none left.
ifneq ($(PIN_LEF),)
export PIN_LEF
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_fixed.tcl
# The derivative spreads the pins of its short edges, north and south,
# over their whole width
else ifneq ($(filter c800 rf800,$(FLOORPLAN)),)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_spread.tcl
endif
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Rows stop at the keep-out around each macro
export MACRO_ROWS_HALO_X   = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO_UM)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains are stitched on the first placement, before the pins are placed
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl

# Spare clusters are put in after the global placement and fixed
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spares.tcl

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Cells swell until the global routes need 90% of the tracks, not 100%, so
# that the repair after placement, which widens the dense mux trees of the
# micro-TLB, leaves no edge over the derated capacity. The derivative's
# denser core aims at 85%, the share of M3 to M7 that global routing gives
# to signals.
ifneq ($(filter c800 rf800,$(FLOORPLAN)),)
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.85
else
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.9
endif
export SKIP_REPORT_METRICS           = 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Both corners are repaired after the tree and on global routes. The setup
# margin keeps slack in hand over the estimates, so that repair sizes and
# swaps the critical cones ahead of routing; with the released pins the
# 900 MHz database lost 13 ps of its placed slack by the end. The hold
# margin covers what extraction takes from the estimates, which reached
# 10.5 ps at a micro-TLB fill input.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Repair waits for the constraints that the hook reads again on the tree
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)

# The skew bound keeps port registers near the mean arrival
export CTS_ARGS               = -max_skew 30

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair on global routes runs at both corners with the margins above, and
# the antenna repair runs after it
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Fill follows the route, so it takes fill cells without metal and no
# decaps. The platform adds its list later, hence the override.
override FILL_CELLS           = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report.tcl

# The macros have no layout of their own and stay black boxes in the GDS
export GDS_ALLOW_EMPTY        = fake.*

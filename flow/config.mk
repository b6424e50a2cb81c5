# ============================================================================
# config.mk : OpenROAD-flow-scripts settings of gcdec on ASAP7
# ============================================================================

# GCDEC_ROOT and SYNTH_NETLIST come from the top Makefile.

# ---------------------------------------------------------------- design
export DESIGN_NAME     = gcdec
export DESIGN_NICKNAME = gcdec
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(GCDEC_ROOT)/constraints/gcdec_func.sdc

# The flow times the functional mode with scan_en free, so that repair also
# sees the shift paths (see the functional constraints).
export FLOW_SCAN_EN_FREE = 1

# ---------------------------------------------------------------- libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram_32x46
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------- floorplan
export PRE_FLOORPLAN_TCL  = $(GCDEC_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL      = $(GCDEC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(GCDEC_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL        = $(GCDEC_ROOT)/flow/taps.tcl
export PDN_TCL            = $(GCDEC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL       = $(GCDEC_ROOT)/flow/check_floorplan.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GCDEC_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(GCDEC_ROOT)/flow/report_place.tcl

# ---------------------------------------------------------------- repair
export HOLD_SLACK_MARGIN   = 20
export SETUP_SLACK_MARGIN  = 0
export SKIP_REPORT_METRICS = 1

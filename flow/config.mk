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

# The flow drops SDC_FILE before the clock tree stage, whose hook reads the
# constraints again under this name.
export GCDEC_SDC           = $(GCDEC_ROOT)/constraints/gcdec_func.sdc

# The flow times the functional mode with scan_en free, so that repair also
# sees the shift paths (see the functional constraints).
export FLOW_SCAN_EN_FREE = 1

# Setup slack kept on the paths into the C2V write registers, in ps, for the
# revision B threshold logic (see the functional constraints).
export FLOW_C2V_RESERVE = 350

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

# The list SRAM pairs' centres along the north edge, as fractions of the
# core's width, and the spare-cell grid, by outline. GCDEC_OUTLINE comes from
# the top Makefile (wide or square).
ifeq ($(GCDEC_OUTLINE),square)
export FLOOR_CANDIDATE_CENTRE = 0.20
export FLOOR_C2V_CENTRE       = 0.46
export SPARE_GRID             = 11 11
else
export FLOOR_CANDIDATE_CENTRE = 0.30
export FLOOR_C2V_CENTRE       = 0.52
export SPARE_GRID             = 14 7
endif

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GCDEC_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(GCDEC_ROOT)/flow/report_place.tcl

# ---------------------------------------------------------------- clock tree
# The SRAM clock pins leave the tree before it is built and join it after,
# where the constraints are read again against the built tree before repair.
export PRE_CTS_TCL            = $(GCDEC_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(GCDEC_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SLVT buffers and small leaf clusters (16 sinks within 8 um) keep the
# insertion delay under 350 ps from the southwest corner and the clock pin
# slew low. The skew and slew bounds of the tree builder are tool options
# and come in CTS_TOOL_ARGS from the tools include.
export CTS_BUF_LIST         = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 16
export CTS_CLUSTER_DIAMETER = 8
export CTS_ARGS             = -sink_clustering_enable -buf_list {$(CTS_BUF_LIST)} \
                              -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                              -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS)

# ---------------------------------------------------------------- routing
# The floorplan stores the layers and capacities for placement, and global
# routing reads them again.
export FASTROUTE_TCL        = $(GCDEC_ROOT)/flow/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(GCDEC_ROOT)/flow/route_layers.tcl

# ---------------------------------------------------------------- repair
export HOLD_SLACK_MARGIN   = 20
export SETUP_SLACK_MARGIN  = 0
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- speed grade
# The settings that differ between the speed grades, by stage. GCDEC_GRADE
# comes from the top Makefile (900 or 1ghz); the constraints read it too.
ifeq ($(GCDEC_GRADE),1ghz)
# Clock tree: leaf clusters of 24 sinks within 12 um. With 16 within 8 um,
# the 1 GHz placement gave the codeword buffer's tree a root buffer and one
# level more than in the 900 MHz grade, and its latest register came to
# 384 ps with the late derate (limit 350 ps). The larger clusters take that
# level out again.
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 12
endif

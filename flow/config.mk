# ============================================================================
# config.mk : flow settings of the ladyfish_dnc block
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = ladyfish_dnc
export DESIGN_NICKNAME = ladyfish_dnc
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Bounding box of the L in um; the north-east quarter is the notch. The
# height gives 62% utilization over the L with the placed design at RTL
# freeze (63.4% at 2680 um).
export DIE_WIDTH  = 5000
export DIE_HEIGHT = 2740.48

# Core inset by whole sites (0.48 um) and rows (3.78 um)
CORE_INSET_X = 9.60
CORE_INSET_Y = 7.56
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(DIE_WIDTH) - $(CORE_INSET_X), $(DIE_HEIGHT) - $(CORE_INSET_Y) }')

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_notch.tcl

# The read registers sit at the memories' pins, so no keep-out ring is kept
export MACRO_PLACE_HALO    = 0 0

# Signals route on Metal1 to Metal5
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/tools/resize.tcl

export PLACE_DENSITY                      = 0.65
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Scan flops, lockup latches and the clock gates come from the hooks and RTL
export DONT_USE_CELLS = sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                        sg13g2_dfrbp_2 sg13g2_dfrbpq_*

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The clock structure is the project's own (clock_trunk.tcl, before the tree
# stage): leaf gates copied to six flops within 60 um, levels of at most eight
# loads, trunks of repeaters routed on Metal3 to Metal5. The tree builder keeps it
# (tools/tools.mk) and only propagates the clocks; clock_balance.tcl pads
# the early branches.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export HOLD_SLACK_MARGIN      = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break Metal1 spacing next to some cells, so fill is plain
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

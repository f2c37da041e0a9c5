# ============================================================================
# config.mk  Flow settings of the channel-group partition
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GROUP_DIR           := $(PROJECT_ROOT)/flow/das_group
LIBRARY_DIR         := $(PROJECT_ROOT)/flow/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME  = das_group
export PLATFORM     = ihp-sg13g2
export NUM_CORES   ?= 8

include $(GROUP_DIR)/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(GROUP_SOURCES))
export SDC_FILE      = $(GROUP_DIR)/flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The macro's Liberty comes from a run-time copy, whose output load limit is
# stated in pF (see the Makefile).
MEMORY     = RM_IHPSG13_1P_512x64_c2_bm_bist
MEMORY_LIB = $(PROJECT_ROOT)/build/platform/lib

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_SLOW_LIBS = $(MEMORY_LIB)/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MEMORY_LIB)/$(MEMORY)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(MEMORY_LIB)/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(MEMORY).gds

# Synthesis maps against the slow corner, where the period is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8695

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 52% of the core holds the four macros (600,410 um2) and the placed cells
# with scan and repair (about 299,000 um2), so the core is 1.72 mm2. Every
# read word leaves the macro stack through the side channels beside it, so
# those set the width: about 300 nets (256 sample bits, address and control)
# pass the upper macros there, and at the global-routing adjustments they
# take 73 um a side of Metal2 and Metal4. The core is 931.2 um wide and
# 1,844.6 um tall (488 rows).

export DIE_AREA  = 0 0 940.80 1859.76
export CORE_AREA = 4.80 7.56 936.00 1852.20

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(LIBRARY_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(LIBRARY_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(GROUP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(GROUP_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(LIBRARY_DIR)/rows.tcl
export PDN_TCL             = $(GROUP_DIR)/pdn.tcl
# The rows stop 2.16 um short of a macro's sides, so that after snapping to
# the sites the cells' N-well keeps the kit's 1.8 um from the macro's own
# (NW.b1), which 1.92 um broke on the west side.
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 7.56

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(GROUP_DIR)/place.tcl
export POST_RESIZE_TCL         = $(GROUP_DIR)/resize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the clock nets too, so leaf clusters
# stay at 8 sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(GROUP_DIR)/clock.tcl
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.05

# Each stage writes its own timing report (see the Makefile).
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing reads flow/das_group/antenna.tcl, set in layout.mk.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Plain fill only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

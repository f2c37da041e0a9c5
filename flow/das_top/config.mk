# ============================================================================
# config.mk  Flow settings of the beamformer top
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR             := $(PROJECT_ROOT)/flow/das_top
LIBRARY_DIR         := $(PROJECT_ROOT)/flow/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME  = das_top
export PLATFORM     = ihp-sg13g2
export NUM_CORES   ?= 4

# The partition comes in as its abstract, so its own modules are not read.
TOP_MODULES = das_pkg das_top reset_sync sync_2ff sync_2ff_clear_first \
              clock_gate sram_512x64 \
              reg_port reg_handshake reg_file sync_agg delay_gen \
              exchange exchange_fifo word_queue tx_pipe
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE      = $(TOP_DIR)/flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The partition's views are written one corner per session by its own flow.
# The macro's Liberty comes from the same run-time copy as the partition's,
# whose output load limit is stated in pF.

MEMORY       = RM_IHPSG13_1P_512x64_c2_bm_bist
MEMORY_LIB   = $(PROJECT_ROOT)/build/platform/lib
GROUP_VIEWS ?= $(PROJECT_ROOT)/build/das_group/views
export GROUP_LEF = $(GROUP_VIEWS)/das_group.lef

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(MEMORY).lef $(GROUP_LEF)
export ADDITIONAL_SLOW_LIBS = $(MEMORY_LIB)/$(MEMORY)_slow_1p08V_125C.lib \
                              $(GROUP_VIEWS)/das_group_slow.lib
export ADDITIONAL_FAST_LIBS = $(MEMORY_LIB)/$(MEMORY)_fast_1p32V_m55C.lib \
                              $(GROUP_VIEWS)/das_group_fast.lib
export ADDITIONAL_TYP_LIBS  = $(MEMORY_LIB)/$(MEMORY)_typ_1p20V_25C.lib \
                              $(GROUP_VIEWS)/das_group_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(MEMORY).gds

# Synthesis maps against the slow corner, where the period is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top is synthesized flat, so that every register keeps its full path as
# one instance name, which the constraints and the scan flow match.

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  := $(shell GROUP_LEF=$(GROUP_LEF) tclsh $(TOP_DIR)/outline.tcl die)
export CORE_AREA := $(shell GROUP_LEF=$(GROUP_LEF) tclsh $(TOP_DIR)/outline.tcl core)

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(LIBRARY_DIR)/tracks.tcl
export LAYER_PARASITICS_FILE = $(LIBRARY_DIR)/layer_rc.tcl
export FASTROUTE_TCL       = $(LIBRARY_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(LIBRARY_DIR)/rows.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
# The rows stop 2.16 um short of a macro's sides, so that after snapping to
# the sites the cells' N-well keeps the kit's 1.8 um from the macro's own
# (NW.b1), which 1.92 um broke on the west side.
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 3.78

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The stock metrics reports are left out, since the top's own reports cover
# placement and timing, and each stage ends sooner.
export SKIP_REPORT_METRICS    = 1

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
# Buffers every 200 um rather than 100 um gave the placed trial 0.5 ns less
# insertion delay at the slow corner and 0.06 ns less register spread.
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.03

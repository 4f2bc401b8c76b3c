# -----------------------------------------------------------------------------
# config.mk  Layout flow settings for manakin_sqm
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export DESIGN_NAME     = manakin_sqm
export DESIGN_NICKNAME = manakin_sqm
export PLATFORM        = ihp-sg13g2

# =============================================================================
# Inputs
# =============================================================================

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(TYP_LIB_FILES)

# =============================================================================
# Floorplan
# =============================================================================

export CORE_MARGIN        = 10
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO   = 20 20
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/rows.tcl
export POST_TAPCELL_TCL   = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl

# The floorplan only strips synthesis buffers, so that the starting
# utilization stays that of the synthesized cells. Repair comes later.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS        = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# =============================================================================
# Pins
# =============================================================================

export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.62

# Global placement leaves the netlist as it is, so that the CI check still sees
# the starting utilization. Timing is repaired after placement.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl

# =============================================================================
# Repair
# =============================================================================

# Repair pads only the ends that miss hold: a margin just under zero ends the
# padding of ends that meet it narrowly. The SRAM inputs keep their margin of
# 0.1 ns as hold uncertainty on the macros' clock pins (sram_hold.tcl), which
# the hooks set after each reading of the constraints.
export HOLD_SLACK_MARGIN = -0.001

# Setup repair sizes cells and swaps pins only. Allowed to buffer, it rebuilt
# the placement's buffer trees for slack in hand whenever one end missed,
# which left about 500 cells more with over 1 ns of slack at sign-off.
export SETUP_MOVE_SEQUENCE = sizeup,swap

# The hooks read the mode constraints again once the trees are built.
export MODE_SDC  = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# =============================================================================
# Clock tree
# =============================================================================

# The roots are placed and held before the tree is built. The tree is built
# with leaves of at most 8 sinks, for the library's fanout limit, and up to
# 500 um between buffers. With the least distance that the builder takes
# (151.2 um) the trunks across the core were 20 to 33 cells deep. Timing repair
# runs in the hook, after the trees have been brought into one insertion
# window.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_roots.tcl
export CTS_ARGS               = -sink_clustering_size 8 -distance_between_buffers 500 \
                                -max_slew 0.075 -max_skew 0.25 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_balance.tcl

# =============================================================================
# Routing and finishing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl

# The decap cells go in before detailed routing, so the fill after it is
# plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

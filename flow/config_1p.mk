# -----------------------------------------------------------------------------
# config_1p.mk  Layout flow settings of the single-port derivative
# -----------------------------------------------------------------------------

# The derivative keeps the release layout's macro rows, grid scheme, pin
# sides, tree and repair settings, and has its own outline and decoupling.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# =============================================================================
# Floorplan
# =============================================================================

# Landscape core at 52% starting utilization: 4,230 sites by 357 rows,
# 2,030.40 x 1,349.46 um (specification, section 13.3)
export CORE_SITES = 4230
export CORE_ROWS  = 357

# =============================================================================
# Placement
# =============================================================================

# The capture banks' word registers stand at their output pins.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/1p/post_global_place.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The release trees, then a later clock at the capture banks
export POST_CTS_TCL = $(FLOW_SCRIPTS)/1p/clock_balance.tcl

# =============================================================================
# Decoupling
# =============================================================================

export DECAP_TARGET_PF = 1000

# =============================================================================
# Pins
# =============================================================================

# The derivative keeps its slot: before pin placement every pin is fixed at
# its shape in the derivative's own abstract (release 1.6), so the pin placer
# leaves them all.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slot_pins.tcl
export SLOT_LEF             = $(PROJECT_DIR)/views/1p/manakin_sqm.lef

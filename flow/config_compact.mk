# -----------------------------------------------------------------------------
# config_compact.mk  Layout flow settings of the compact derivative
# -----------------------------------------------------------------------------

# The derivative keeps the release layout's grid scheme, pin sides, tree and
# repair settings, and has its own outline, macro placement and decoupling.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# =============================================================================
# Floorplan
# =============================================================================

# Square core at 65% starting utilization: 3,233 sites by 410 rows,
# 1,551.84 x 1,549.80 um (specification, section 12)
export CORE_SITES = 3233
export CORE_ROWS  = 410

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/compact/macros.tcl

# =============================================================================
# Decoupling
# =============================================================================

export DECAP_TARGET_PF = 500

# =============================================================================
# Pins
# =============================================================================

# The derivative keeps its slot: before pin placement every pin is fixed at
# its shape in the derivative's own abstract (release 1.5), so the pin placer
# leaves them all.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slot_pins.tcl
export SLOT_LEF             = $(PROJECT_DIR)/views/compact/manakin_sqm.lef

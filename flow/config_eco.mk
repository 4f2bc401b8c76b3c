# -----------------------------------------------------------------------------
# config_eco.mk  Layout flow settings of the 117.6 MHz grade (release 1.8)
# -----------------------------------------------------------------------------

# The grade keeps every setting of the release layout (outline, macro
# placement, grid, tree and repair settings) and the slot of release 1.2.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Before pin placement every pin is fixed at its shape in release 1.3's
# abstract, whose pins are release 1.2's, so the pin placer leaves them all.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slot_pins.tcl
export SLOT_LEF             = $(PROJECT_DIR)/views/eco/manakin_sqm.lef

# The register of tap_i[1], held in the clk pin's row, was pushed 52 um into
# it by the clk root and ended 60.5 um of routed wire from its pin (bound
# 60). The two rows on either side of the clk pin's row stay free of chains.
export PORT_CLOCK_ROWS = 2

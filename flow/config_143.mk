# -----------------------------------------------------------------------------
# config_143.mk  Layout flow settings of the 143.22 MHz grade (release 1.4)
# -----------------------------------------------------------------------------

# The grade keeps every setting of the release layout (outline, pins, macro
# placement, grid, tree and repair settings) and reads its own functional
# constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_143.sdc
export MODE_SDC = $(PROJECT_DIR)/constraints/func_143.sdc

# The grade fills release 1.3's slot: before pin placement every pin is fixed
# at its shape in release 1.3's abstract, so the pin placer leaves them all.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slot_pins.tcl
export SLOT_LEF             = $(PROJECT_DIR)/views/eco/manakin_sqm.lef

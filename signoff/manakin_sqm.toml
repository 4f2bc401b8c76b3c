# -----------------------------------------------------------------------------
# manakin_sqm.toml  Sign-off configuration of the block
# -----------------------------------------------------------------------------

include = "signoff/manakin_sqm.limits.toml"
design  = "design.json"

# aclk comes from the chip's divider of the same source as clk
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/manakin_sqm.v"
def   = "build/final/manakin_sqm.def"
gds   = "build/final/manakin_sqm.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# =============================================================================
# Clocks and crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.core_ready*"]
reason = "the core-ready flag clears asynchronously with rst_n and crosses into aclk"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

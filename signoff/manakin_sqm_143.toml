# -----------------------------------------------------------------------------
# manakin_sqm_143.toml  Sign-off configuration of the 143.22 MHz grade
# -----------------------------------------------------------------------------

include = "signoff/manakin_sqm_143.limits.toml"
design  = "build/143/src/design.json"

# aclk comes from the chip's divider of the same source as clk
related_clocks = [["clk", "aclk"]]

# The grade's copy of the release 1.3 sources, its synthesis at the grade's
# periods and its own layout
[files]
synth = "build/143/synth/manakin_sqm.v"
def   = "build/143/final/manakin_sqm.def"
gds   = "build/143/final/manakin_sqm.gds"

# =============================================================================
# Slot of the chip
# =============================================================================

# The grade goes into release 1.3's slot: the top's routes to the block stay.
[frozen]
start  = "build/eco/final/manakin_sqm.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 143.22 MHz grade goes into the slot of release 1.3, so its outline, pins and pin order are those of release 1.3"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_143.sdc"]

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
reason = "asynchronous resets, released through two-stage synchronizers; the request and answer flops between aclk and clk, and the aclk flops that feed the request, clear only from the reset registered on their own clock, so an assertion changes them at clock edges alone"

# =============================================================================
# Port budgets beyond the specification's locked ones
# =============================================================================

# Clock and reset ports get the same driver as the data ports
[[timing.port]]
name   = ["clk", "aclk", "rst_n", "aresetn"]
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = ["scan_clk", "rst_n", "aresetn"]
modes  = ["shift"]
driver = "sg13g2_buf_4"

# Shift mode times every port against scan_clk at 10 ns
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = ["tap_*"]
modes    = ["shift"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = ["s_axi_*", "alarm"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup*"]
reason = "lockup latches join scan chain segments on different functional clock trees"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the interface ignores address bits 1 and 0 and the protection bits"

# =============================================================================
# Coverage exclusions
# =============================================================================

[[coverage.exclude]]
module = "sqm_axi"
text   = ["default: begin"]
reason = "the state register holds only the encodings of its named states, so the default arm is reached by no input"

[[coverage.exclude]]
module = "sqm_regs"
text   = ["default: begin"]
reason = "the state register holds only the encodings of its named states, so the default arm is reached by no input"

[[coverage.exclude]]
module = "sqm_fft"
text   = ["end else if (!snap_req) begin"]
reason = "a snapshot request comes only while the FFT is idle (a snapshot takes 10,240 clk cycles, its transform at most 9,504), and the capture drops it one clk cycle after the acknowledge, before the next clk_div2 edge, so no input holds the request high while the FFT is busy or has acknowledged"

# =============================================================================
# Hand-off views
# =============================================================================

# make views VARIANT=143 copies the grade's text views into views/143/
[[rebuilt]]
committed = "views/143/manakin_sqm.lef"
built     = "build/143/handoff/manakin_sqm.lef"

[[rebuilt]]
committed = "views/143/manakin_sqm_*.lib"
built     = "build/143/handoff/manakin_sqm_*.lib"

[[rebuilt]]
committed = "views/143/manakin_sqm_*.sdc"
built     = "build/143/handoff/manakin_sqm_*.sdc"

# =============================================================================
# Goals of the grade
# =============================================================================

# Power on the workload run at the typical corner, release 1.2's 29.0 mW goal
# scaled by the clock ratio 14/11.5, and placed standard cells without decap
# and fill. The starting utilization (52.0 +- 0.5% in the unchanged core) is
# judged by the project's floorplan check on the grade's global placement.
[[goal]]
figure = "power_mw"
max    = 35.3

[[goal]]
figure = "placed_cells"
max    = 42000

# The grade's RTL is release 1.3's (grade/series holds no RTL patch), so the
# release 1.3 configuration's faults judge the same bench and RTL; the grade
# has none of its own.

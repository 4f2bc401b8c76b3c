# -----------------------------------------------------------------------------
# manakin_sqm_1p.toml  Sign-off configuration of the single-port derivative
# -----------------------------------------------------------------------------

include = "signoff/manakin_sqm_1p.limits.toml"
design  = "build/1p/src/design.json"

# aclk comes from the chip's divider of the same source as clk
related_clocks = [["clk", "aclk"]]

# The derivative's copy of the release 1.3 sources with the single-port
# capture banks, its synthesis and its own layout in the 1.5:1 slot
[files]
synth = "build/1p/synth/manakin_sqm.v"
def   = "build/1p/final/manakin_sqm.def"
gds   = "build/1p/final/manakin_sqm.gds"

# =============================================================================
# Interface
# =============================================================================

# The derivative's slot and memory set are new, so only its ports are
# release 1.3's.
[frozen]
start  = "build/eco/final/manakin_sqm.def"
keep   = ["ports"]
reason = "the single-port derivative keeps the interface of release 1.3 port for port, in a new 1.5:1 slot with its own memory set, outline, pins and pin order"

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

# Two-port spectrum bank; single-port capture banks, working banks, twiddle,
# mask and average banks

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

# make views VARIANT=1p copies the derivative's text views into views/1p/
[[rebuilt]]
committed = "views/1p/manakin_sqm.lef"
built     = "build/1p/handoff/manakin_sqm.lef"

[[rebuilt]]
committed = "views/1p/manakin_sqm_*.lib"
built     = "build/1p/handoff/manakin_sqm_*.lib"

[[rebuilt]]
committed = "views/1p/manakin_sqm_*.sdc"
built     = "build/1p/handoff/manakin_sqm_*.sdc"

# =============================================================================
# Goals of the derivative
# =============================================================================

# Power on the workload run at the typical corner and placed standard cells
# without decap and fill, as in releases 1.2 and 1.3. The starting
# utilization (52.0 +- 0.5% of the 1.5:1 core) is judged by the project's
# floorplan check on the derivative's global placement.
[[goal]]
figure = "power_mw"
max    = 29.0

[[goal]]
figure = "placed_cells"
max    = 40000

# The deliberate faults of the derivative's capture port (a word register
# loaded at the shared edge, a forced write and read of one bank) show only in
# the netlists' sampling order or in an assertion, so they are judged by the
# project's port tests (make 1p-port-order-fails, 1p-port-conflict-fails) and
# not by sign-off's fault check, which runs the bench on the RTL.

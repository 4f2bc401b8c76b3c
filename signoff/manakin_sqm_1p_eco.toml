# -----------------------------------------------------------------------------
# manakin_sqm_1p_eco.toml  Sign-off configuration of the release 1.7 level
# -----------------------------------------------------------------------------

include = "signoff/manakin_sqm_1p_eco.limits.toml"
design  = "build/1p_eco/src/design.json"

# aclk comes from the chip's divider of the same source as clk
related_clocks = [["clk", "aclk"]]

# Release 1.8 carries the release 1.7 change in every level, so this level
# signs off the single-port derivative's layout: its own copy of the
# derivative's sources, the derivative's synthesis and layout
[files]
synth = "build/1p/synth/manakin_sqm.v"
def   = "build/1p/final/manakin_sqm.def"
gds   = "build/1p/final/manakin_sqm.gds"

# =============================================================================
# Slot of the chip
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

# make views VARIANT=1p_eco copies the ECO's text views into views/1p_eco/
[[rebuilt]]
committed = "views/1p_eco/manakin_sqm.lef"
built     = "build/1p_eco/handoff/manakin_sqm.lef"

[[rebuilt]]
committed = "views/1p_eco/manakin_sqm_*.lib"
built     = "build/1p_eco/handoff/manakin_sqm_*.lib"

[[rebuilt]]
committed = "views/1p_eco/manakin_sqm_*.sdc"
built     = "build/1p_eco/handoff/manakin_sqm_*.sdc"

# =============================================================================
# Goals of release 1.8
# =============================================================================

# The derivative's power and cell goals (release 1.6: 26.74 mW, 39,423 cells)
[[goal]]
figure = "power_mw"
max    = 29.0

[[goal]]
figure = "placed_cells"
max    = 40000

# =============================================================================
# Faults
# =============================================================================

# Each undoes one part of the release 1.7 change in the level's copy; the
# bench must fail on each.

# HELD reads HOLD again, as in release 1.6
[[fault]]
patch = "tests/cases/e17_held_reads_hold.patch"
fails = "bench"

# The capture stops only on HOLD, not once the correlator has stopped
[[fault]]
patch = "tests/cases/e17_capture_alone.patch"
fails = "bench"

# The correlator stops only on HOLD, not once the capture has stopped
[[fault]]
patch = "tests/cases/e17_corr_alone.patch"
fails = "bench"

# The deliberate faults of the derivative's capture port show only in the
# netlists' sampling order or in an assertion, so they are judged by the
# project's port tests on the copy and not by sign-off's fault check.

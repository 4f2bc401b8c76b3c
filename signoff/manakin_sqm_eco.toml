# -----------------------------------------------------------------------------
# manakin_sqm_eco.toml  Sign-off configuration of the 117.6 MHz grade
# -----------------------------------------------------------------------------

include = "signoff/manakin_sqm_eco.limits.toml"
design  = "build/eco/src/design.json"

# aclk comes from the chip's divider of the same source as clk
related_clocks = [["clk", "aclk"]]

# The release 1.3 copy with the release 1.8 patches, its synthesis and its
# own layout
[files]
synth = "build/eco/synth/manakin_sqm.v"
def   = "build/eco/final/manakin_sqm.def"
gds   = "build/eco/final/manakin_sqm.gds"

# =============================================================================
# Slot of the chip
# =============================================================================

[frozen]
start  = "build/final/manakin_sqm.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 is laid out afresh in the slot of releases 1.2 and 1.3, so its outline, pins and pin order are those of release 1.2"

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

# make views VARIANT=eco copies the ECO's text views into views/eco/
[[rebuilt]]
committed = "views/eco/manakin_sqm.lef"
built     = "build/eco/handoff/manakin_sqm.lef"

[[rebuilt]]
committed = "views/eco/manakin_sqm_*.lib"
built     = "build/eco/handoff/manakin_sqm_*.lib"

[[rebuilt]]
committed = "views/eco/manakin_sqm_*.sdc"
built     = "build/eco/handoff/manakin_sqm_*.sdc"

# =============================================================================
# Goals of release 1.8
# =============================================================================

# The power and cell goals of release 1.3 (27.09 mW, 39,721 cells)
[[goal]]
figure = "power_mw"
max    = 29.0

[[goal]]
figure = "placed_cells"
max    = 40000

# =============================================================================
# Faults
# =============================================================================

# The gate faults of release 1.2, planted in the patched copy
[[fault]]
patch = "tests/cases/eco_tap_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_spec_gate_late.patch"
fails = "bench"

# The tap job's words one place late, with the gate assertion removed: the
# release 1.3 bench must catch it from the tap results alone.
[[fault]]
patch = "tests/cases/eco_tap_word_late.patch"
fails = "bench"

# A clear of ALARM_LOG that wins over a set in the same cycle
[[fault]]
patch = "tests/cases/eco_log_clear_wins.patch"
fails = "bench"

# The chip line of releases 1.0 to 1.7, which selects the component at its
# entry: the CODE cases of the release 1.8 bench must fail.
[[fault]]
patch = "tests/cases/f18_code_at_entry.patch"
fails = "bench"

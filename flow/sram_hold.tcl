# -----------------------------------------------------------------------------
# sram_hold.tcl  Hold margin of the SRAM inputs
# -----------------------------------------------------------------------------

# The macros' inputs keep 0.1 ns of hold in hand at the fast corner, beyond
# the 50 ps hold uncertainty of the constraints, which is all that the other
# ends keep. The margin is set as hold uncertainty on the macros' clock pins,
# which takes the place of the clock's own there, so repair pads the paths
# into the macros alone. It is sourced after each reading of the constraints.
set sram_hold_uncertainty [expr {0.050 + 0.100}]
set_clock_uncertainty -hold $sram_hold_uncertainty \
    [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]

# -----------------------------------------------------------------------------
# rows.tcl  Placement rows cut around the SRAM halos
# -----------------------------------------------------------------------------

set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

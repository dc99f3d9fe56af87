# ==============================================================================
# tapcell.tcl  Row cutting around the SRAMs
# ==============================================================================

# The kit's cells need no taps. Rows stop a halo short of every macro, which
# keeps standard cells off its edges.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

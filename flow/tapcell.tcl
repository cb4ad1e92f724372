# ============================================================================
# tapcell.tcl
# Row cutting around the SRAMs
# ============================================================================

# The kit needs no well taps. Rows are cut back by the macro keep-out, and
# slivers narrower than 20 um in the gaps between macros are dropped, so
# no cell and no unconnected rail is left there.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y -row_min_width 20

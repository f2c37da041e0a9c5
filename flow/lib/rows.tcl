# ============================================================================
# rows.tcl  Rows cut around the macros and their halos
# ============================================================================

# IHP needs no well taps. Rows narrower than 14 um beside a macro are dropped,
# because cells legalized into them are stranded there.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) \
         -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
         -row_min_width 14

# The kit has no tap cells. Rows are cut around each macro by its halo, which is its keep-out.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

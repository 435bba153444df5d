# Rows are cut around each macro and its halo, and slivers between neighbours
# are dropped, since a rail there would have no way up to the grid.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20.0

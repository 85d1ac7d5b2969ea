# The kit has no tap or end cells: only cut the rows around the macros and
# their halo, so no cell lands against an SRAM edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

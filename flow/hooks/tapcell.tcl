# Rows stop at the macro halos. Slivers narrower than the TopMetal1 pitch would
# miss the grid and lie inside the halo blockages anyway, so they are dropped.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 100

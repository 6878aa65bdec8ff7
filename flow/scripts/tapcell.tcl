# Rows around the memories
# The kit has no tap or endcap cells. Rows are cut under each memory and its
# halo, and pieces narrower than 14 um are dropped because they get no tap.
cut_rows -halo_width_x 40 -halo_width_y 40 -row_min_width 14

# Row cutting of sea_spike

# Cut the rows around the macros' halos
# The kit has no tap or end cap cells, so the rows only need cutting.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10

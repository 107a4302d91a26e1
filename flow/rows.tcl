# ROWS

# Rows are cut around every macro, so no cell lands in its keep-out.
set macro_keep_out 10.0
cut_rows -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out

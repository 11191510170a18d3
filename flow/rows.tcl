# MACRO KEEP-OUTS
# Rows are cut a halo's width around every macro, which keeps cells and repair buffers off the macro pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10

# KEEP-OUTS
# Rows stop 6 um beside each macro and 3.78 um, one row, above and below it,
# which leaves pin access under the SRAMs.
cut_rows -halo_width_x 6.0 -halo_width_y 3.78 -row_min_width 10.0

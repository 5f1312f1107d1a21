# Rows around the partitions
# A small halo keeps rows in the 40 um channel for its repeaters.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

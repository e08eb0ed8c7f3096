# Row cutting

# Cut rows around macros and blockages
cut_rows -halo_width_x 4 -halo_width_y 4
